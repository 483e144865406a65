# Tile floorplan and scan targets for CHECK_ODB at CHECK_STAGE (floorplan, placed or routed), against CHECK_CONFIG

set odb_file $::env(CHECK_ODB)
set stage $::env(CHECK_STAGE)
set config_file $::env(CHECK_CONFIG)
set project_root [file normalize [file join [file dirname [info script]] ..]]

set misses 0
proc verdict {name ok detail} {
  global misses
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr misses
  }
}

# settings
set settings [dict create]
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle

set utilization_target 58.0
set utilization_tolerance 1.0
set routing_top M6
set routing_bottom M2
set pin_layers {M4 M5}
set supply_layer M6

verdict routing_layers \
  [expr {[dict get $settings MAX_ROUTING_LAYER] eq $routing_top && [dict get $settings MIN_ROUTING_LAYER] eq $routing_bottom}] \
  "MIN_ROUTING_LAYER [dict get $settings MIN_ROUTING_LAYER], MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER]"

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline against the settings
set die_um [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [expr {double($v) / $dbu}]}]
set core_um [lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.3f [expr {double($v) / $dbu}]}]
set die_set [lmap v [dict get $settings DIE_AREA] {format %.3f $v}]
set core_set [lmap v [dict get $settings CORE_AREA] {format %.3f $v}]
verdict outline [expr {$die_um eq $die_set && $core_um eq $core_set}] "die {$die_um} core {$core_um}"

# utilization of the core by cells and taps
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$stage eq "floorplan"} {
  verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.2f%% of the core (target %.0f%%)" $utilization $utilization_target]
} else {
  puts [format "INFO utilization: %.2f%% of the core" $utilization]
}

# keep-out: no cell in the margin between core and die edge
set outside 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
verdict keep_out [expr {$outside == 0}] "$outside cells outside the core"

# pins: signal pins on the south edge on M4 or M5, supply pins on M6
set wrong_side {}
set wrong_layer {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        incr supply_pins
        if {$layer ne $supply_layer} {
          lappend wrong_layer "$name on $layer"
        }
        continue
      }
      if {$layer ni $pin_layers} {
        lappend wrong_layer "$name on $layer"
      }
      if {[$box yMin] != [$die yMin]} {
        lappend wrong_side $name
      }
      set pin_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set signal_ports [expr {[llength [$block getBTerms]] - [llength [lsearch -all -regexp [lmap b [$block getBTerms] {$b getSigType}] {POWER|GROUND}]]}]
verdict pins_placed [expr {[array size pin_x] == $signal_ports}] "[array size pin_x] of $signal_ports signal ports have a pin"
verdict pin_side [expr {![llength $wrong_side]}] "[llength $wrong_side] signal pins off the south edge [lrange $wrong_side 0 4]"
verdict pin_layers [expr {![llength $wrong_layer] && $supply_pins > 0}] \
  "[llength $wrong_layer] pins on a wrong layer [lrange $wrong_layer 0 4], $supply_pins supply pin shapes"

# bit order: bit b of every byte of a bus lies in byte column b, and along the edge the pins
# of a bus run by bit, then by byte
set column_width [expr {double([$core dx]) / 8}]
set out_of_column {}
set out_of_order {}
foreach bus {bc_data wt_data ga_data} {
  set pins {}
  foreach name [array names pin_x "$bus\\\[*"] {
    regexp {\[(\d+)\]} $name -> index
    set bit [expr {$index % 8}]
    set left [expr {[$core xMin] + $bit * $column_width}]
    if {$pin_x($name) < $left || $pin_x($name) > $left + $column_width} {
      lappend out_of_column $name
    }
    lappend pins [list $pin_x($name) [expr {$bit * 1000 + $index / 8}] $name]
  }
  set previous -1
  foreach pin [lsort -integer -index 0 $pins] {
    if {[lindex $pin 1] < $previous} {
      lappend out_of_order [lindex $pin 2]
    }
    set previous [lindex $pin 1]
  }
}
verdict pin_columns [expr {![llength $out_of_column]}] "[llength $out_of_column] bus pins outside their bit column [lrange $out_of_column 0 4]"
verdict pin_order [expr {![llength $out_of_order]}] "[llength $out_of_order] bus pins out of bit order [lrange $out_of_order 0 4]"

# routing layers in the database: nothing drawn above the top layer
set top_level [[$tech findLayer $routing_top] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
verdict layers_drawn [expr {$above == 0}] "$above supply shapes above $routing_top"

# scan: every flop is a scan flop
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {![llength $plain] && [llength $scan_flops]}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 4]"

if {$stage in {placed routed}} {
  # sliced flops inside their columns
  source [file join $project_root flow scripts slice_columns.tcl]
  set sliced 0
  set strays {}
  foreach inst $scan_flops {
    set place [slice_column [$inst getName]]
    if {![llength $place]} {
      continue
    }
    incr sliced
    lassign [slice_bounds {*}$place] left right
    set box [$inst getBBox]
    if {[$box xMin] < $left || [$box xMax] > $right} {
      lappend strays [$inst getName]
    }
  }
  verdict slice_columns [expr {$sliced > 0 && ![llength $strays]}] \
    "$sliced sliced flops, [llength $strays] outside their column [lrange $strays 0 4]"

  # chains: scan_in to scan_out through SI and QN, over buffers and inverters
  # A QN can also feed functional logic through hold buffers, so each link is searched
  # breadth first over buffer trees until an SI pin or a port turns up.
  proc chain_link {net} {
    set queue [list $net]
    for {set i 0} {$i < [llength $queue] && $i < 64} {incr i} {
      set net [lindex $queue $i]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    return {}
  }

  set chained 0
  set chain_count [llength [array names pin_x "scan_in*"]]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {$length <= [llength $scan_flops]} {
      lassign [chain_link $net] kind item
      if {$kind ne "flop"} {
        set end $item
        break
      }
      incr length
      set net [[$item findITerm QN] getNet]
    }
    set ok [expr {$end eq "scan_out\[$chain\]" && $length > 0}]
    verdict chain_$chain $ok "$length flops from scan_in\[$chain\] to [expr {$end eq {} ? {no port} : $end}]"
    incr chained $length
  }
  verdict chains_cover [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops on a chain"
}

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
