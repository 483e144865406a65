# Engine ECO on the routed database, ahead of the fillers (PRE_FILLCELL_TCL)
#
# The fill stage has loaded the detailed router's database. This stage extracts its wires and
# reports timing, slew and capacitance against those parasitics, repairs them, legalizes only what
# the repairs added or resized, and routes the block again: the changed nets from a new global
# route, every other net from the guides of the first one. ENGINE_ECO_REPAIR = 0 stops the stage
# after its first report and leaves the routed database unchanged (it is not part of the stage's
# stamp, so a build with it set must be cleaned by hand).

set block [ord::get_db_block]

# The flow's pinned thread count (NUM_CORES)
set_thread_count $::env(NUM_CORES)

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
#
# Placement estimates go in first and the SPEF over them, so that the repairs estimate each net they
# change. With the SPEF alone the new nets had no parasitics (EST-0027), and in Engine R3e
# repair_design sized its repeaters for no wire at all.
set_wire_rc -clock -layer M5
proc eco_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

set ::eco_extract_script [file join [file dirname [file normalize [info script]]] tile_final_extract.tcl]
proc eco_extract {stem} {
  set odb $::env(OBJECTS_DIR)/$stem.odb
  set spef $::env(OBJECTS_DIR)/$stem.spef
  write_db $odb
  exec env TILE_EXTRACT_ODB=$odb TILE_EXTRACT_SPEF=$spef \
    openroad -exit -no_init $::eco_extract_script \
    >@ stdout 2>@ stderr
  file delete $odb
  eco_parasitics $spef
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

# Trials of this stage on Engine R3's route: in Engine R3e (repeaters sized without parasitics, from
# cells the flow excludes) setup read -365 ps after the second route, -94 ps before; in Engine R3f
# (a fresh global route for every net) -235 ps. Both causes are mended below.
if {[info exists ::env(ENGINE_ECO_REPAIR)] && $::env(ENGINE_ECO_REPAIR) == 0} {
  puts "engine_eco: repairs off (ENGINE_ECO_REPAIR is 0); the routed database is unchanged"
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

# Snapshot of every instance (footprint and location) and of every signal net's pins, to find what
# the repairs change. A threshold swap (LVT to SLVT, the repairs' VTSwapSpeed move) keeps the cell's
# footprint and pins, so it changes no net: the kit's cells of one function and drive share one
# layout outline and pin shapes across the thresholds, and the name differs only in its suffix. In
# Engine R6, nets of such cells were counted as changed and took a new global route; net21939 (153
# loads) was one of them and ended 24 pins over the slew limit at FF after the second route.
proc eco_footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {_ASAP7_75t} footprint
  return $footprint
}
proc eco_net_key {net} {
  set key {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend key "[$inst getName]/[[$iterm getMTerm] getName]/[eco_footprint [[$inst getMaster] getName]]/[$inst getLocation]/[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend key [$bterm getName]
  }
  return [lsort $key]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set net_keys [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set net_keys [$net getName] [eco_net_key $net]
  }
}

# Far clock leaves first, then the stream port registers that come early on the extracted clock,
# which get delay at their clock pins.
source [file join [file dirname $::eco_extract_script] engine_clock_leaves.tcl]
repeat_far_leaves clk_eco_leaf 55.0
source [file join [file dirname $::eco_extract_script] engine_port_registers.tcl]
balance_port_registers clk_eco_port 18.0

# Nets made in the database after the SPEF was read leave the estimator inconsistent (EST-0104 in
# repair_design), so the estimates and the SPEF are read again over the edited netlist.
eco_parasitics $::env(OBJECTS_DIR)/5_eco_before.spef

# Then the top's registers that come too early against the tiles' latest flops (skew across the
# hierarchy), on those arrivals, and the parasitics again over the result.
source [file join [file dirname $::eco_extract_script] engine_clock_floor.tcl]
if {[delay_early_registers clk_eco_floor 18.0 169.8 85.0]} {
  eco_parasitics $::env(OBJECTS_DIR)/5_eco_before.spef
}

# Repairs with the extracted parasitics. The engine's own trunk and H-tree stay untouched
# (do-not-touch since the clock tree stage). The fill stage does not apply the flow's list of
# excluded cells, and without it repair_design drove long new wires with HB1xp67 hold cells: in
# Engine R3e such a repeater had 579 ps of slew on the routed layout, and setup fell to -365 ps.
set_dont_use $::env(DONT_USE_CELLS)
# Margins for the second route, which moves wires the repairs cannot see: in Engine R4 setup read
# 47 ps and hold 17 ps worse after it than the repairs' own figures (margins 10 and 15 then), and
# 22 of repair_design's repeaters ended over the slew limit.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 40
# The setup repair sizes loads up (in Engine R6 five AO22x1 on net21939 became AO22x2) and adds no
# slew check of its own, so the slew repair runs again over its result.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 20 -sequence "buffer"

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
  if {[eco_footprint [[$inst getMaster] getName]] ne [eco_footprint $master]} {
    lappend changed_insts $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "engine_eco: [llength $changed_insts] instances added or resized by the repairs"

# A site of space either side of each new or resized cell keeps it off its neighbours' pins. In the
# Engine R2 trial the second route stopped with DRT-1231 on a pin of an untouched register beside a
# new buffer.
if {[llength $changed_insts]} {
  set padded [get_cells [lmap inst $changed_insts {$inst getName}]]
  set_placement_padding -instances $padded -left 1 -right 1
  if {[catch {detailed_placement} message]} {
    puts "engine_eco: legalization with padding failed ($message), again without"
    set_placement_padding -instances $padded -left 0 -right 0
    detailed_placement
  }
  set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets that the repairs changed: their pins, their cells' masters or places differ from the
# snapshot, or they carry one of the router's leftover violations.
set kept_guides [dict create]
set changed_nets 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_keys $name]} {
    incr new_nets
    incr changed_nets
  } elseif {[dict get $net_keys $name] ne [eco_net_key $net] || [lsearch -exact $violation_nets $name] >= 0} {
    incr changed_nets
  } else {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set kept_guides $name $guides
  }
}
puts "engine_eco: $changed_nets nets changed by the repairs ($new_nets new),\
  [dict size $kept_guides] nets unchanged"

# The second route. Every wire is removed, the whole block is routed globally, and each unchanged
# net then gets back the guides of the first route, so that only the changed nets take new paths.
# In Engine R3f the fresh global route's guides were kept for every net, and setup fell from
# +5.3 ps before the second route to -235.4 ps after it. An incremental global route does not
# serve: started before the repairs it stops repair_timing (GRT-0703 under placement estimates,
# GRT-0013 where a buffer is removed), and started after them it sees no change, since it takes
# the nets' pins as it finds them. The detailed router then routes every net from the guides: an
# incremental detailed route of only the changed nets and their neighbours (6,062 nets in Engine
# R3e) stopped with DRT-1231 on a scan input of an untouched register and, on a second attempt,
# stalled at 1,401 violations from its tenth pass to its sixty-fourth.
set rerouted 0
if {$changed_nets} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  # Resistance-aware layer assignment keeps the changed nets' long runs off the thin lower metals
  # (on Engine R4's clock tree database it took the global route's setup estimate from -309.6 ps to
  # -28.4 ps).
  global_route -congestion_iterations 30 -resistance_aware -verbose
  set restored 0
  dict for {name guides} $kept_guides {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry $guides {
      lassign $entry layer via_layer x0 y0 x1 y1 congested jumper term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect x $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
      incr restored
    }
  }
  puts "engine_eco: $restored guides of the first route restored on [dict size $kept_guides] nets"
}
puts "engine_eco: $rerouted wires removed for the second route"

# A pin without an access point stops the router (DRT-1231). If its net still has a wire, that is
# removed too and the route starts again, at most three times.
proc eco_detailed_route {} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set route [list detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
      -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
    set failed [catch {tee -variable route_log $route} message]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {![llength $pins] || $attempt == 3} {
      error "engine_eco: detailed route failed on attempt $attempt: $message"
    }
    set removed 0
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "engine_eco: DRT-1231 names $pin, which is not in the design"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
      puts "engine_eco: attempt $attempt stopped at $pin, on net [$net getName]"
    }
    if {!$removed} {
      error "engine_eco: detailed route failed on attempt $attempt: $message"
    }
  }
}

if {$rerouted} {
  global_connect
  eco_detailed_route
  eco_extract 5_eco_after
  eco_report "after the repairs"
} else {
  puts "engine_eco: nothing to repair and no violation left; the routed database is unchanged"
}
