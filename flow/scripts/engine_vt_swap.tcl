# Threshold swaps on the routed engine, in the final stage ahead of the final database
#
# The ECO stage's second route gives back part of what its repairs win (Engine R5: 45 to 85 ps on
# three paths; Engine R6: from +41.0 ps on the repairs' estimate to -33.0 ps). A cell swapped from
# LVT to the SLVT cell of the same name keeps its footprint and its pins, so no wire changes and
# the ECO stage's last extraction stays exact. This step times the block on that extraction at
# both corners, swaps the LVT cells of every path that ends under the margin at the slow corner
# until none is left or nothing can be swapped, then swaps the drivers of pins over the slew limit,
# and undoes the swaps on any path that then misses hold. Do-not-touch instances are never swapped.
#
# Trials in scratch runs of the final stage:
# - Engine R5's routed database, path swaps only and every excluded cell left out: 183 cells,
#   setup at SS -43.3 ps -> +20.3 ps (+20.3 ps in the final report's own extraction), hold +3.7 ps.
# - Engine R6's routed database with that version (commit 3c5b43a): 162 cells, -33.0 ps -> -6.2 ps;
#   on the last path the LVT cell left was its launch register (u_act_root.read_bank, an SDFHx1,
#   excluded as SDF*).
# - Engine R6's routed database with this version (swaps within the SDF* and ICG* families allowed,
#   slew drivers added): 161 cells, -33.0 ps -> +8.9 ps, hold +18.4 ps, 26 -> 24 pins over the
#   slew limit. The swaps are listed in 6_vt_swap.txt among the reports.

# The margin covers the flat timing check as well as sign-off. On Engine R9 with a margin of 20 ps,
# the last path swapped (m_axis_tready into u_output_stream.u_gate_head.u_icg/ENA) read +20.1 ps
# here and -5.4 ps in the own flat timing check at SS, while sign-off's slack passed at +19.3 ps.
set vt_margin 35.0
set vt_rounds 20

set ::vt_block [ord::get_db_block]
# The last extraction of the routed layout: the slew ECO stage's if it routed again, else the ECO
# stage's after its second route, else (the ECO stage changed nothing) its first.
set vt_spef {}
foreach stem {5_eco_slew 5_eco_after 5_eco_before} {
  if {[file readable $::env(OBJECTS_DIR)/$stem.spef]} {
    set vt_spef $::env(OBJECTS_DIR)/$stem.spef
    break
  }
}
if {![file readable $vt_spef]} {
  error "engine_vt_swap: no extraction of the routed layout in $::env(OBJECTS_DIR)"
}

# The project's constraints in flow mode, as in the ECO stage, and the extracted parasitics.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
foreach corner [sta::scenes] {
  read_spef -corner $corner $vt_spef
}
puts "engine_vt_swap: parasitics from [file tail $vt_spef]"
puts "engine_vt_swap: before the swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# A twin is excluded if a pattern of DONT_USE_CELLS names it and not the cell it replaces: the scan
# flops and clock gates (SDF*, ICG*) are kept out of the flow's own choices, but a swap within
# those families changes nothing but the threshold.
proc vt_excluded {name cell} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name] && ![string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# Swaps one instance from LVT to SLVT if it can; returns 1 if it did.
proc vt_swap_inst {name} {
  if {[dict exists $::vt_swapped $name]} {
    return 0
  }
  set inst [get_cells -quiet $name]
  if {$inst eq ""} {
    return 0
  }
  set cell [get_property $inst ref_name]
  if {![regexp {^(.*)_ASAP7_75t_L$} $cell -> base]} {
    return 0
  }
  set twin_name ${base}_ASAP7_75t_SL
  if {[vt_excluded $twin_name $cell]} {
    return 0
  }
  set twin [get_lib_cells -quiet */$twin_name]
  set db_inst [$::vt_block findInst $name]
  if {$twin eq "" || $db_inst eq "NULL" || [$db_inst isDoNotTouch]} {
    return 0
  }
  replace_cell $inst [lindex $twin 0]
  dict set ::vt_swapped $name $cell
  return 1
}

# Pins over the slew limit, from the checks report
proc vt_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Instances on the paths of the given path ends
proc vt_path_insts {ends} {
  set names {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst ne ""} {
        lappend names [get_full_name $inst]
      }
    }
  }
  return [lsort -unique $names]
}

set ::vt_swapped [dict create]
for {set round 1} {$round <= $vt_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $vt_margin -group_path_count 1000 \
    -endpoint_path_count 1]
  if {![llength $ends]} {
    break
  }
  set count 0
  foreach name [vt_path_insts $ends] {
    incr count [vt_swap_inst $name]
  }
  puts "engine_vt_swap: round $round, [llength $ends] endpoints under $vt_margin ps, $count cells swapped"
  if {!$count} {
    break
  }
}

# The drivers of pins over the slew limit: an SLVT driver has the same input pin and a faster edge.
for {set round 1} {$round <= $vt_rounds} {incr round} {
  set pins [vt_slew_pins]
  if {![llength $pins]} {
    break
  }
  set count 0
  foreach pin_name $pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set drivers {}
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    } else {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
      }
    }
    foreach driver $drivers {
      set inst [get_cells -quiet -of_objects $driver]
      if {$inst ne ""} {
        incr count [vt_swap_inst [get_full_name $inst]]
      }
    }
  }
  puts "engine_vt_swap: slew round $round, [llength $pins] pins over the limit, $count drivers swapped"
  if {!$count} {
    break
  }
}

# Undo the swaps on paths that miss hold at either corner.
for {set round 1} {$round <= $vt_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} {
    break
  }
  set count 0
  foreach name [vt_path_insts $ends] {
    if {[dict exists $::vt_swapped $name]} {
      set cell [dict get $::vt_swapped $name]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
      dict unset ::vt_swapped $name
      incr count
    }
  }
  puts "engine_vt_swap: hold round $round, [llength $ends] endpoints under 0 ps, $count swaps undone"
  if {!$count} {
    break
  }
}

puts "engine_vt_swap: [dict size $::vt_swapped] cells swapped from LVT to SLVT"
puts "engine_vt_swap: after the swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
puts "engine_vt_swap: [llength [vt_slew_pins]] pins over the slew limit after the swaps"
set stream [open $::env(REPORTS_DIR)/6_vt_swap.txt w]
dict for {name cell} $::vt_swapped {
  puts $stream "$name $cell [get_property [get_cells $name] ref_name]"
}
close $stream
