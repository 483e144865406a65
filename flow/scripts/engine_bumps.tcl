# Supply feed points under the bump pads, for the [power] sources of signoff/engine.toml (make engine-bumps)

read_db $::env(ENGINE_ODB)
set block [ord::get_db_block]

# Pads of each rail are 16 um squares on a 50 um grid, centred on the die. The VSS grid is
# offset by half a pitch in both directions, so the two rails form a checkerboard.
set pad 16.0
set pitch 50.0
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set columns [expr {int(floor(($die_width - $pad) / $pitch))}]
set rows [expr {int(floor(($die_height - $pad) / $pitch))}]
set x0 [expr {($die_width - $columns * $pitch) / 2.0}]
set y0 [expr {($die_height - $rows * $pitch) / 2.0}]

set pads(VDD) {}
for {set i 0} {$i <= $columns} {incr i} {
  for {set j 0} {$j <= $rows} {incr j} {
    lappend pads(VDD) [list [expr {$x0 + $i * $pitch}] [expr {$y0 + $j * $pitch}]]
  }
}
set pads(VSS) {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    lappend pads(VSS) [list [expr {$x0 + ($i + 0.5) * $pitch}] [expr {$y0 + ($j + 0.5) * $pitch}]]
  }
}

# M9 straps of each net
proc m9_straps {block net} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                           [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $straps
}

# Five points 4 um apart along every strap centre line that lies under a pad.
set out [open $::env(ENGINE_BUMPS) w]
puts $out "# written by flow/scripts/engine_bumps.tcl from [file tail $::env(ENGINE_ODB)]"
foreach net {VDD VSS} {
  set points {}
  set straps [m9_straps $block $net]
  foreach centre $pads($net) {
    lassign $centre cx cy
    foreach strap $straps {
      lassign $strap xl yl xh yh
      set x [expr {($xl + $xh) / 2.0}]
      if {abs($x - $cx) > $pad / 2.0} {
        continue
      }
      foreach dy {-8.0 -4.0 0.0 4.0 8.0} {
        set y [expr {$cy + $dy}]
        if {$y >= $yl && $y <= $yh} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  puts "$net: [llength $pads($net)] pads, [llength $points] feed points"
  puts $out "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $out
