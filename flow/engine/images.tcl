# Instance, port and strap boxes of the engine database, for the layout pictures
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
proc um {v} { return [ord::dbu_to_microns $v] }
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set m [$inst getMaster]
  set bb [$inst getBBox]
  if {[$m isBlock]} {
    set kind [expr {[$m getName] eq "ste_tile" ? "tile" : "sram"}]
  } elseif {[$m isEndCap] || [string match TAPCELL* [$m getName]]} {
    set kind tap
  } else {
    set kind cell
  }
  puts $out "$kind [um [$bb xMin]] [um [$bb yMin]] [um [$bb xMax]] [um [$bb yMax]] [$inst getName]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$bterm getName]"
    }
  }
}
foreach net {VDD VSS} {
  set n [$block findNet $net]
  if {$n eq "NULL"} continue
  foreach sw [$n getSWires] {
    foreach box [$sw getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M7 M9}} {
        puts $out "$layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $net"
      }
    }
  }
}
close $out
exit
