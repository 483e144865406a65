# Scan chains of the final tile and engine, traced pin by pin from each scan_in port

source [file join [file dirname [info script]] inputs.tcl]

set root [file normalize [file join [file dirname [info script]] ../..]]
set engine_odb [require [setting CHECK_ENGINE_ODB $root/build/engine/results/asap7/engine/base/6_final.odb]]
set tile_odb [require [setting CHECK_TILE_ODB $root/build/tile/results/asap7/tile/base/6_final.odb]]

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# Port behind a clock pin, through clock buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [master_of $driver]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKBUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "none ($master)"
    }
  }
  return none
}

# The next link of a chain on a net: a scan input, a lockup latch, a tile's scan input or a
# scan_out port, reached through buffers and inverters. Hold repair can put buffers on a link,
# and a flop's output also feeds its own logic, so every other load is passed over.
proc chain_links {net} {
  set links {}
  set nets [list $net]
  set inversions [list 0]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    set inverted [lindex $inversions $index]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend links [list port $bterm $inverted]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [master_of $iterm]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend links [list flop $iterm $inverted]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend links [list latch $iterm $inverted]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend links [list tile $iterm $inverted]
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend inversions [expr {$inverted + [string match INV* $master]}]
        }
      }
    }
  }
  return $links
}

# Traces the chain from a scan_in port to its scan_out port. Returns {flops latches clocks tiles
# end inversions}, where tiles lists {instance chain} for every tile chain passed through, and
# inversions counts the inverters on the links and the flops, whose only output is QN.
proc trace {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL no port $port_name with a net"
    exit 1
  }
  set net [$bterm getNet]
  set flops 0
  set latches 0
  set clocks {}
  set tiles {}
  set inversions 0
  while {1} {
    set links [chain_links $net]
    if {[llength $links] != 1} {
      puts "FAIL chain from $port_name: [llength $links] links after net [$net getName], expected one"
      exit 1
    }
    lassign [lindex $links 0] kind object inverted
    incr inversions $inverted
    switch $kind {
      port {
        return [list $flops $latches [lsort -unique $clocks] $tiles [$object getName] $inversions]
      }
      flop {
        incr flops
        incr inversions
        set inst [$object getInst]
        lappend clocks [clock_port [$inst findITerm CLK]]
        dict incr ::on_chain [$inst getName]
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        incr latches
        set inst [$object getInst]
        lappend clocks [clock_port [$inst findITerm CLK]]
        set net [[$inst findITerm Q] getNet]
      }
      tile {
        set inst [$object getInst]
        regexp {\[(\d+)\]$} [[$object getMTerm] getName] -> bit
        lappend tiles [list [string map {\\ {}} [$inst getName]] $bit]
        set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      }
    }
    if {$net eq "NULL"} {
      puts "FAIL chain from $port_name ends on an open output after $flops flops"
      exit 1
    }
  }
}

proc parity {inversions} {
  return [expr {$inversions % 2 ? "scan_out inverts scan_in" : "scan_out follows scan_in"}]
}

# Scan flops that no chain passed, by master
proc left_out {block} {
  set count 0
  set masters {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master] && ![dict exists $::on_chain [$inst getName]]} {
      incr count
      dict incr masters $master
    }
  }
  return [list $count $masters]
}

# Clock-gate test enables reached from the test_mode port through buffers and inverters, and the
# tile pins that it feeds. A clock gate whose SE pin hangs elsewhere would stay closed in shift.
proc test_enables {block} {
  set bterm [$block findBTerm test_mode]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL no port test_mode with a net"
    exit 1
  }
  set gates 0
  set tiles 0
  set nets [list [$bterm getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [master_of $iterm]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* $master] && $pin eq "SE"} {
        incr gates
      } elseif {[[$inst getMaster] isBlock] && $pin eq "test_mode"} {
        incr tiles
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set all 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr all
    }
  }
  if {$gates != $all} {
    puts "FAIL test_mode reaches $gates of $all clock gates' test enables"
    exit 1
  }
  return [list $gates $tiles]
}

# tile chains
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $tile_odb
set tile_block [[$tile_db getChip] getBlock]
set ::on_chain [dict create]
set tile_flops 0
for {set chain 0} {$chain < 4} {incr chain} {
  lassign [trace $tile_block "scan_in\[$chain\]"] flops latches clocks tiles end inversions
  if {$end ne "scan_out\[$chain\]" || $latches || [llength $tiles]} {
    puts "FAIL tile chain $chain ends at $end with $latches latches and [llength $tiles] tile chains"
    exit 1
  }
  set tile_chain($chain) $flops
  set tile_inversions($chain) $inversions
  incr tile_flops $flops
  puts "scan chains: tile chain $chain, clock $clocks, $flops flops, ends at $end, [parity $inversions]"
}
lassign [left_out $tile_block] count masters
puts "scan chains: tile, $tile_flops flops on the four chains, $count flops on none ($masters)"
lassign [test_enables $tile_block] tile_gates tiles
puts "scan chains: tile, test_mode reaches all $tile_gates clock gates' test enables"

# engine chains
read_db $engine_odb
set block [ord::get_db_block]
set ::on_chain [dict create]
set longest 0
for {set chain 0} {$chain < 17} {incr chain} {
  lassign [trace $block "scan_in\[$chain\]"] flops latches clocks tiles end inversions
  if {$end ne "scan_out\[$chain\]"} {
    puts "FAIL engine chain $chain ends at $end"
    exit 1
  }
  set total $flops
  set passed {}
  foreach item $tiles {
    lassign $item instance bit
    incr total $tile_chain($bit)
    incr inversions $tile_inversions($bit)
    lappend passed "$instance/$bit"
  }
  set longest [expr {max($longest, $total)}]
  puts "scan chains: engine chain $chain, clock $clocks, $flops top flops, $latches lockup latches,\
    tile chains [expr {[llength $passed] ? [join $passed {, }] : {none}}], $total flops in all,\
    [parity $inversions]"
}
lassign [left_out $block] count masters
puts "scan chains: engine, $count top flops on no chain ($masters)"
lassign [test_enables $block] gates tiles
puts "scan chains: engine, test_mode reaches all $gates clock gates' test enables and $tiles tile pins,\
  [expr {$gates + $tiles * $tile_gates}] clock gates in all"
puts [format "scan chains: longest chain %d flops, %.2f us a load at 100 MHz" $longest [expr {$longest * 0.01}]]
