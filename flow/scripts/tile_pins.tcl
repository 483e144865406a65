# Tile pins on the band-facing (south) edge, in slice-column bit order

# Pins keep off the M5 straps, so this runs after the power grid.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set byte_column [expr {$core_width / 8.0}]

# bit b of every byte in byte column b, under the flops it feeds
set bytes [expr {[llength [get_ports bc_data*]] / 8}]
set records [expr {[llength [get_ports wt_data*]] / 8}]
set lanes [expr {[llength [get_ports ga_data*]] / 8}]
for {set bit 0} {$bit < 8} {incr bit} {
  set column($bit) {}
  for {set k 0} {$k < $bytes} {incr k} {
    lappend column($bit) "bc_data\[[expr {8 * $k + $bit}]\]"
  }
  for {set j 0} {$j < $records} {incr j} {
    lappend column($bit) "wt_data\[[expr {8 * $j + $bit}]\]"
  }
  for {set l 0} {$l < $lanes} {incr l} {
    lappend column($bit) "ga_data\[[expr {8 * $l + $bit}]\]"
  }
}

# scan ports at the ends of the chain's quarter
for {set chain 0} {$chain < 4} {incr chain} {
  set column([expr {2 * $chain}]) [linsert $column([expr {2 * $chain}]) 0 "scan_in\[$chain\]"]
  lappend column([expr {2 * $chain + 1}]) "scan_out\[$chain\]"
}

# controls either side of the clock, in the middle of the edge
set west_controls {rst_n bc_valid bc_ctrl[0] bc_ctrl[1] bc_ctrl[2] bc_ctrl[3] bc_ctrl[4] wt_load wt_param}
set east_controls {ga_req ga_sel[0] ga_sel[1] ga_sel[2] ga_sel[3] ga_sel[4] ga_valid scan_en test_mode}
set column(3) [concat $column(3) $west_controls clk]
set column(4) [concat $east_controls $column(4)]

# free M5 tracks, clear of the straps by one spacing
set layer [$tech findLayer M5]
set spacing 0.072
set blocked {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        lappend blocked [list [expr {double([$box xMin]) / $dbu - $spacing}] [expr {double([$box xMax]) / $dbu + $spacing}]]
      }
    }
  }
}

set track_offset 0.012
set track_pitch 0.048
set pin_width 0.024
set pin_length 0.192

# each column's pins spread evenly over its free tracks
set placed 0
for {set bit 0} {$bit < 8} {incr bit} {
  set left [expr {$core_left + $bit * $byte_column}]
  set right [expr {$left + $byte_column}]
  set tracks {}
  set first [expr {int(ceil(($left + $track_pitch - $track_offset) / $track_pitch))}]
  set last [expr {int(floor(($right - $track_pitch - $track_offset) / $track_pitch))}]
  for {set n $first} {$n <= $last} {incr n} {
    set x [expr {$track_offset + $n * $track_pitch}]
    set free 1
    foreach range $blocked {
      if {$x + $pin_width / 2 > [lindex $range 0] && $x - $pin_width / 2 < [lindex $range 1]} {
        set free 0
      }
    }
    if {$free} {
      lappend tracks $x
    }
  }

  set count [llength $column($bit)]
  if {2 * $count > [llength $tracks]} {
    error "tile_pins: column $bit has $count pins for [llength $tracks] free tracks"
  }
  for {set i 0} {$i < $count} {incr i} {
    set x [lindex $tracks [expr {int(($i + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name [lindex $column($bit) $i] -layer M5 \
      -location [list $x [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length]
    incr placed
  }
}

set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  error "tile_pins: placed $placed of $ports ports"
}
puts "tile_pins: $placed pins on the south edge"
