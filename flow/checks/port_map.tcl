# Port map of the engine: edge, layer, pitch and bit order of every bus, from the final
# database, and the abstract LEF's pins compared with it shape by shape

source [file join [file dirname [info script]] inputs.tcl]

set root [file normalize [file join [file dirname [info script]] ../..]]
set odb [require [setting CHECK_ENGINE_ODB $root/build/engine/results/asap7/engine/base/6_final.odb]]
set lef [require [setting CHECK_ENGINE_LEF $root/build/views/engine/ste_engine.lef]]

read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# {layer xl yl xh yh} of each shape
proc shapes_of_bterm {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc shapes_of_mterm {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# The abstract goes into a library of its own, beside the block of the same name.
set library [odb::read_lef [ord::get_db] $lef]
if {$library eq "NULL"} {
  puts "FAIL $lef could not be read"
  exit 1
}
set master [$library findMaster ste_engine]
if {$master eq "NULL"} {
  puts "FAIL $lef has no macro ste_engine"
  exit 1
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  puts "FAIL the LEF's size [um [$master getWidth]] x [um [$master getHeight]] is not the die's [um $width] x [um $height]"
  exit 1
}

# signal pins, LEF against the database
set differences {}
set compared 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend differences "$name is not in the LEF"
    continue
  }
  incr compared
  if {[shapes_of_bterm $bterm] ne [shapes_of_mterm $mterm]} {
    lappend differences "$name: database [shapes_of_bterm $bterm], LEF [shapes_of_mterm $mterm]"
  }
  if {[string tolower [$bterm getIoType]] ne [string tolower [$mterm getIoType]]} {
    lappend differences "$name: database [$bterm getIoType], LEF [$mterm getIoType]"
  }
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && [$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend differences "[$mterm getName] is in the LEF only"
  }
}
if {[llength $differences]} {
  foreach line [lrange $differences 0 9] {
    puts "port map: $line"
  }
  puts "FAIL [llength $differences] pins differ between [file tail $lef] and [file tail $odb]"
  exit 1
}
puts "port map: all $compared signal pins of [file tail $lef] equal those of [file tail $odb]"

# edge, layer and position along the edge of each pin
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [lindex [shapes_of_bterm $bterm] 0] layer xl yl xh yh
  if {$xl == 0} {
    set edge west
    set place [expr {($yl + $yh) / 2}]
  } elseif {$xh == $width} {
    set edge east
    set place [expr {($yl + $yh) / 2}]
  } elseif {$yl == 0} {
    set edge south
    set place [expr {($xl + $xh) / 2}]
  } elseif {$yh == $height} {
    set edge north
    set place [expr {($xl + $xh) / 2}]
  } else {
    puts "FAIL [$bterm getName] is on no edge"
    exit 1
  }
  set name [$bterm getName]
  set bus $name
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> bus bit
  dict lappend buses $bus [list $bit $edge $layer $place]
}

# one line a bus, in the order of the pins along their edge
set lines {}
dict for {bus pins} $buses {
  set pins [lsort -integer -index 0 $pins]
  set edges [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
  set places [lmap pin $pins {lindex $pin 3}]
  set first [lindex $places 0]
  set last [lindex $places end]
  set axis [expr {$edges in {west east} ? "y" : "x"}]
  if {[llength $pins] == 1} {
    set text [format "%s %s, %s %s um" [join $edges /] [join $layers /] $axis [um $first]]
  } else {
    set steps [lsort -unique -integer [lmap a [lrange $places 0 end-1] b [lrange $places 1 end] {expr {abs($b - $a)}}]]
    set sorted [lsort -integer $places]
    if {$places eq $sorted} {
      set order "bit 0 at the lowest $axis"
    } elseif {$places eq [lreverse $sorted]} {
      set order "bit 0 at the highest $axis"
    } else {
      set order "bits out of order"
    }
    set text [format "%s %s, %s %s to %s um, pitch %s um, %s" [join $edges /] [join $layers /] $axis \
      [um [tcl::mathfunc::min {*}$places]] [um [tcl::mathfunc::max {*}$places]] \
      [join [lmap step $steps {um $step}] /] $order]
  }
  set width_bits [expr {[llength $pins] > 1 ? "\[[lindex $pins end 0]:[lindex $pins 0 0]\]" : ""}]
  lappend lines [list [lsearch {west east south north} [lindex $edges 0]] [ord::dbu_to_microns $first] \
    "port map: $bus$width_bits $text"]
}
foreach line [lsort -integer -index 0 [lsort -real -index 1 $lines]] {
  puts [lindex $line 2]
}

# supply straps of the LEF's VDD and VSS pins, on each layer that they use
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    puts "FAIL $lef has no supply pin $net"
    exit 1
  }
  set layers [lsort -unique [lmap shape [shapes_of_mterm $mterm] {lindex $shape 0}]]
  if {![llength $layers]} {
    puts "FAIL $net has no shape in the LEF"
    exit 1
  }
  foreach layer $layers {
    set boxes [lmap shape [shapes_of_mterm $mterm] {
      if {[lindex $shape 0] ne $layer} continue
      set shape
    }]
    lassign [lindex $boxes 0] name xl yl xh yh
    set vertical [expr {($yh - $yl) > ($xh - $xl)}]
    set centres [lsort -integer -unique [lmap box $boxes {
      expr {$vertical ? ([lindex $box 1] + [lindex $box 3]) / 2 : ([lindex $box 2] + [lindex $box 4]) / 2}
    }]]
    set pitches [lsort -unique -integer [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {expr {$b - $a}}]]
    puts [format "port map: %s %s, %d %s straps %s um wide, pitch %s um, centres %s to %s um" $net $layer \
      [llength $boxes] [expr {$vertical ? "vertical" : "horizontal"}] \
      [um [expr {$vertical ? $xh - $xl : $yh - $yl}]] [join [lmap pitch $pitches {um $pitch}] /] \
      [um [lindex $centres 0]] [um [lindex $centres end]]]
  }
}

# layers that the abstract obstructs
set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    dict set obstructed [$layer getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
dict for {layer box} $obstructed {
  puts "port map: obstruction $layer [join $box { }]"
}
