# Cell outlines of the placed tile for the pictures, one line a cell

read_db $::env(TILE_ODB)
source [file join [pwd] flow scripts slice_columns.tcl]

set block [ord::get_db_block]
set handle [open $::env(TILE_CELLS) w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $handle "die 0 [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $handle "core 0 [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set kind logic
  if {[string match SDFH* $master]} {
    set kind flop
    set place [slice_column [$inst getName]]
    if {[llength $place]} {
      set kind [expr {[lindex $place 1] == 32 ? "grid" : "byte"}]
    }
  } elseif {[string match TAPCELL* $master]} {
    set kind tap
  }
  set box [$inst getBBox]
  puts $handle "$kind 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        puts $handle "pin 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $handle
