# Sliced registers into their bit columns, after global placement

# Each flop goes to the free site nearest its global placement inside its column, and is made
# FIRM so that no later step (repair, legalization, clock tree) moves it out again.

source [file join [file dirname [info script]] slice_columns.tcl]

set block [ord::get_db_block]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]

# occupied sites of each row, from the fixed cells (taps)
foreach row $rows {
  set index [expr {([lindex [$row getOrigin] 1] - $core_bottom) / $row_height}]
  set row_of($index) $row
  set taken($index) {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    set index [expr {($y - $core_bottom) / $row_height}]
    if {[info exists taken($index)]} {
      lappend taken($index) [list [$box xMin] [$box xMax]]
    }
  }
}
set row_count [llength $rows]

# The free left edge nearest to want for a cell of width in [left, right), or "" if the
# row has no room there.
proc free_spot {occupied left right width want site_width} {
  set best ""
  set candidates [list $want]
  foreach interval $occupied {
    lappend candidates [lindex $interval 1] [expr {[lindex $interval 0] - $width}]
  }
  foreach x $candidates {
    set x [expr {$x < $left ? $left : $x}]
    set x [expr {$x + $width > $right ? $right - $width : $x}]
    set x [expr {$left + (($x - $left) / $site_width) * $site_width}]
    if {$x < $left} {
      continue
    }
    set clear 1
    foreach interval $occupied {
      if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($x - $want) < abs($best - $want))} {
      set best $x
    }
  }
  return $best
}

# sliced flops with their columns
set sliced {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
    continue
  }
  set place [slice_column [$inst getName]]
  if {![llength $place]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend sliced [list $inst {*}$place $x $y]
}

set moved 0
set total_shift 0
foreach item $sliced {
  lassign $item inst column columns want_x want_y
  lassign [slice_bounds $column $columns] left right
  set width [[$inst getMaster] getWidth]
  set home [expr {int(round(double($want_y - $core_bottom) / $row_height))}]
  set home [expr {max(0, min($row_count - 1, $home))}]

  set best_cost ""
  for {set step 0} {$step < $row_count} {incr step} {
    if {$best_cost ne "" && $step * $row_height >= $best_cost} {
      break
    }
    set indexes [list [expr {$home - $step}] [expr {$home + $step}]]
    if {$step == 0} {
      set indexes [list $home]
    }
    foreach index $indexes {
      if {$index < 0 || $index >= $row_count} {
        continue
      }
      set x [free_spot $taken($index) $left $right $width $want_x $site_width]
      if {$x eq ""} {
        continue
      }
      set cost [expr {abs($x - $want_x) + abs($index - $home) * $row_height}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best_x $x
        set best_row $index
      }
    }
  }
  if {$best_cost eq ""} {
    error "slice_place: no room in column $column of $columns for [$inst getName]"
  }

  set row $row_of($best_row)
  $inst setOrient [$row getOrient]
  $inst setLocation $best_x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  lappend taken($best_row) [list $best_x [expr {$best_x + $width}]]
  incr moved
  set total_shift [expr {$total_shift + $best_cost}]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "slice_place: %d flops fixed in their columns, mean move %.2f um" \
  $moved [expr {$moved ? double($total_shift) / $moved / $dbu : 0}]]
