# Slew ECO on the routed and filled engine, between the ECO stage and the final stage
#
# The ECO stage's repairs estimate the nets they make from placement, and its second route gives
# some of them more resistance than the estimate: in Engine R8, 21 pins ended over the slew limit
# after it, 18 of them loads of one new net (a BUFx6f with 52 loads, 58 ps at its output and up to
# 359 ps at its loads). Their drivers were SLVT already, so the final stage's threshold swap could
# not mend them, and sign-off failed its electrical check.
#
# This stage reads the ECO stage's last extraction. Drivers of pins over the limit that are LVT move
# to their SLVT twins first, and with no pin left over the limit the stage ends there, with no wire
# changed. Only if pins stay over the limit does it repair slew and capacitance against that
# extraction with a small margin, legalize what the repair added or resized, remove the wires of
# the nets whose pins changed, and route again. That route is not cheap: on Engine R8's database,
# with 4 nets changed, the detailed router assigned tracks for every net, its first pass took
# 85 minutes on three threads and left 650 violations, and its second pass 591 at 90%; that trial
# was stopped there. The stage then extracts the result for the final stage.
#
# Run by 'make run' in the flow's environment (engine.mk). Writes 5_4_eco_slew.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set out_odb $::env(RESULTS_DIR)/5_4_eco_slew.odb
# An extraction of an earlier run of this stage would stand for this one's in the final stage.
file delete $::env(OBJECTS_DIR)/5_eco_slew.spef

# The project's constraints in flow mode, as in the ECO stage.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

# Placement estimates first and the extraction over them, so that the repair estimates each net
# that it makes (as in the ECO stage).
set_wire_rc -clock -layer M5
set spef $::env(OBJECTS_DIR)/5_eco_after.spef
if {![file readable $spef]} {
  # The ECO stage changed nothing: its first extraction is the routed layout's.
  set spef $::env(OBJECTS_DIR)/5_eco_before.spef
}
if {![file readable $spef]} {
  error "engine_eco_slew: no extraction of the routed layout in $::env(OBJECTS_DIR)"
}
proc slew_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}
slew_parasitics $spef
puts "engine_eco_slew: parasitics from [file tail $spef]"

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc slew_report {label} {
  puts "engine_eco_slew: $label"
  report_check_types -max_slew -max_capacitance -violators
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "engine_eco_slew: [llength [slew_violators]] pins over the slew or capacitance limit,\
    setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
}

slew_report "before the repair"

# First the drivers of those pins that are LVT move to their SLVT twins, which keep the footprint
# and the pins, so that no wire changes and the extraction stays exact (as in the final stage's
# swaps). In Engine R9 the three pins over the limit after the ECO stage were outputs of LVT cells
# (BUFx2 and INVx3, each with one load).
proc slew_swap_drivers {} {
  set block [ord::get_db_block]
  set swapped 0
  foreach pin_name [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set drivers [list $pin]
    } else {
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    foreach driver $drivers {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        continue
      }
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      set inst [sta::sta_to_db_inst $cell]
      if {$twin eq "" || [$inst isDoNotTouch]} {
        continue
      }
      replace_cell $cell [lindex $twin 0]
      incr swapped
      puts "engine_eco_slew: [get_full_name $pin], driver [get_full_name $cell] $master to ${base}_ASAP7_75t_SL"
    }
  }
  return $swapped
}
if {[llength [slew_violators]] && [slew_swap_drivers]} {
  slew_report "after the threshold swaps"
}
if {![llength [slew_violators]]} {
  puts "engine_eco_slew: no pin over the limit; no cell moved and no wire changed"
  orfs_write_db $out_odb
  exit
}

# Snapshot of every instance and of every signal net's pins (as in the ECO stage: a threshold swap
# keeps the footprint and changes no net).
proc slew_footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {_ASAP7_75t} footprint
  return $footprint
}
proc slew_net_key {net} {
  set key {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend key "[$inst getName]/[[$iterm getMTerm] getName]/[slew_footprint [[$inst getMaster] getName]]/[$inst getLocation]/[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend key [$bterm getName]
  }
  return [lsort $key]
}

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set net_keys [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set net_keys [$net getName] [slew_net_key $net]
  }
}

# The repair, with the flow's excluded cells (the fill stage's session does not apply them) and a
# margin of 5%: the pins over the limit and those within 16 ps of it.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5

# Only new and resized instances move in legalization, with a site of space either side.
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed_insts $inst
    continue
  }
  lassign [dict get $before $name] master x y
  if {[slew_footprint [[$inst getMaster] getName]] ne [slew_footprint $master]} {
    lappend changed_insts $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "engine_eco_slew: [llength $changed_insts] instances added or resized by the repair"
if {[llength $changed_insts]} {
  set padded [get_cells [lmap inst $changed_insts {$inst getName}]]
  set_placement_padding -instances $padded -left 1 -right 1
  if {[catch {detailed_placement} message]} {
    puts "engine_eco_slew: legalization with padding failed ($message), again without"
    set_placement_padding -instances $padded -left 0 -right 0
    detailed_placement
  }
  set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of the nets whose pins changed or moved are removed, and only those nets are routed
# again.
set changed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_keys $name] || [dict get $net_keys $name] ne [slew_net_key $net]} {
    lappend changed_nets $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "engine_eco_slew: [llength $changed_nets] nets changed by the repair: $changed_nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_slew.rpt
global_connect

# A pin without an access point stops the router (DRT-1231). If its net still has a wire, that is
# removed too and the route starts again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  set route [list detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_slew_drc.rpt \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
  set failed [catch {tee -variable route_log $route} message]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {![llength $pins] || $attempt == 3} {
    error "engine_eco_slew: detailed route failed on attempt $attempt: $message"
  }
  set removed 0
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "engine_eco_slew: DRT-1231 names $pin, which is not in the design"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
    puts "engine_eco_slew: attempt $attempt stopped at $pin, on net [$net getName]"
  }
  if {!$removed} {
    error "engine_eco_slew: detailed route failed on attempt $attempt: $message"
  }
}

filler_placement $::env(FILL_CELLS)
check_placement

# Extraction of the result in a session of its own (extract_parasitics rewrites the wires it
# measures; see the ECO stage), for this report and for the final stage's threshold swaps.
set copy $::env(OBJECTS_DIR)/5_eco_slew.odb
set slew_spef $::env(OBJECTS_DIR)/5_eco_slew.spef
write_db $copy
exec env TILE_EXTRACT_ODB=$copy TILE_EXTRACT_SPEF=$slew_spef \
  openroad -exit -no_init [file join [file dirname [file normalize [info script]]] tile_final_extract.tcl] \
  >@ stdout 2>@ stderr
file delete $copy
slew_parasitics $slew_spef
slew_report "after the repair"
orfs_write_db $out_odb
