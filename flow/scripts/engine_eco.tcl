# Engine ECO on the routed database, ahead of the fillers (PRE_FILLCELL_TCL)
#
# The fill stage has loaded the detailed router's database. This stage extracts its wires,
# repairs slew, capacitance, setup and hold against those parasitics, legalizes only what the
# repairs added or resized, and routes again just the nets that changed and the nets of the
# router's leftover violations. With nothing to repair and no violation left, the database passes
# through as it is.

set block [ord::get_db_block]
set eco_threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $eco_threads

# Supplies of the do-not-touch trunk and H-tree buffers, which global_connect skips. The clock
# tree stage connects them before they become do-not-touch; this repeats it for databases built
# before that (Engine R2).
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouchable $inst
  }
}
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
puts "engine_eco: supplies connected on [llength $untouchable] do-not-touch instances"

# The project's constraints in flow mode, as in the clock tree stage (SDC_FILE is unset here).
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

# Parasitics of the routed wires, for both corners (one set of extraction rules serves both).
# extract_parasitics rewrites the wires it measures (odb::orderWires), and the rewrite is not
# geometry-preserving: in Engine R2 it left 41,826 V1 enclosure misses, 4,769 corner-spacing misses
# and 4 lost M2 wires in the GDS. So the extraction runs in a session of its own, on a copy of the
# database as it stands, and this session only reads the SPEF.
set ::eco_extract_script [file join [file dirname [file normalize [info script]]] tile_final_extract.tcl]
proc eco_extract {stem} {
  set odb $::env(OBJECTS_DIR)/$stem.odb
  set spef $::env(OBJECTS_DIR)/$stem.spef
  write_db $odb
  exec env TILE_EXTRACT_ODB=$odb TILE_EXTRACT_SPEF=$spef \
    openroad -exit -no_init $::eco_extract_script \
    >@ stdout 2>@ stderr
  file delete $odb
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}
eco_extract 5_eco_before

proc eco_report {label} {
  puts "engine_eco: $label"
  report_check_types -max_slew -max_capacitance -violators
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "engine_eco: setup violations [sta::endpoint_violation_count max],\
    hold violations [sta::endpoint_violation_count min]"
}
eco_report "before the repairs"

# The repairs and the second route stay off unless ENGINE_ECO_REPAIR is 1. In Engine R2 the
# detailed router, given 908 nets to route again, reported 172,483 violations at 10% of its first
# pass, broke the connectivity of 4,317 nets and crashed (signal 11), so until the incremental
# route is mended this stage only reports what it would repair.
if {![info exists ::env(ENGINE_ECO_REPAIR)] || $::env(ENGINE_ECO_REPAIR) != 1} {
  puts "engine_eco: repairs off (ENGINE_ECO_REPAIR is not 1); the routed database is unchanged"
  return
}

# Nets of the router's leftover violations
set violation_nets {}
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file readable $drc_report]} {
  error "engine_eco: no detailed routing report at $drc_report"
}
set stream [open $drc_report]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && [lsearch -exact $violation_nets $name] < 0} {
        lappend violation_nets $name
      }
    }
  }
}
close $stream
puts "engine_eco: [llength $violation_nets] nets in the router's leftover violations: $violation_nets"

# Snapshot of every instance: master and location
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Stream port registers that come early on the extracted clock get delay at their clock pins.
source [file join [file dirname $::eco_extract_script] engine_port_registers.tcl]
balance_port_registers clk_eco_port 18.0

# Repairs with the extracted parasitics. The engine's own trunk and H-tree stay untouched
# (do-not-touch since the clock tree stage).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10 -sequence "buffer"

# Only new and resized instances move in legalization.
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed_insts $inst
    continue
  }
  lassign [dict get $before $name] master x y
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed_insts $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "engine_eco: [llength $changed_insts] instances added or resized by the repairs"
if {[llength $changed_insts]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets to route again: every net on a pin of an added, resized or moved instance, and the nets of
# the violations
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set touched [expr {![dict exists $before $name]}]
  if {!$touched} {
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] new_x new_y
    set touched [expr {[[$inst getMaster] getName] ne $master || $new_x != $x || $new_y != $y}]
  }
  if {$touched} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }
}
foreach name $violation_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "engine_eco: violation net $name is not in the design"
  }
  dict set reroute $name $net
}
set destroyed 0
dict for {name net} $reroute {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "engine_eco: [dict size $reroute] nets to route again, $destroyed wires removed"

global_route -end_incremental

if {[dict size $reroute]} {
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  eco_extract 5_eco_after
  eco_report "after the repairs"
} else {
  puts "engine_eco: nothing to repair and no violation left; the routed database is unchanged"
}
