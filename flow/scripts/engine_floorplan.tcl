# Engine floorplan: tile rows, SRAM row in the band, and the ports

set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Round down to a grid in um, so that a macro keeps its tracks and rows.
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# die and masters
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set tile_master [$db findMaster ste_tile]
set sram_master [$db findMaster fakeram7_256x256]
if {$tile_master eq "NULL" || $sram_master eq "NULL"} {
  error "ste_tile or fakeram7_256x256 has no LEF"
}
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# instances by name
set tiles [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "ste_tile" && [regexp {g_tile\W*(\d+)} $name -> index]} {
    dict set tiles $index $name
  } elseif {$master eq "fakeram7_256x256" && [regexp {sram_([wab])(\d)} $name -> bank index]} {
    # Weight macros are W0 to W4. Input macros are I0 to I5, bank A then bank B.
    switch $bank {
      w {dict set srams W$index $name}
      a {dict set srams I$index $name}
      b {dict set srams I[expr {$index + 3}] $name}
    }
  }
}
if {[dict size $tiles] != 16 || [dict size $srams] != 11} {
  error "expected 16 tiles and 11 SRAMs, found [dict size $tiles] and [dict size $srams]"
}

# Tile columns
# Eight columns with plain channels between them. The outline was sized for this channel, and the
# rest of the width is the west and east margin, which must hold the clock trunk.
set channel 10.0
set margin [expr {($die_width - 8 * $tile_width - 7 * $channel) / 2.0}]
if {$margin < 4.0} {
  error "tiles do not fit: [format %.2f $margin] um margin at a $channel um channel"
}
set south_y [snap $margin 0.27]
set north_y [snap [expr {$die_height - $margin - $tile_height}] 0.27]
set band_low [expr {$south_y + $tile_height}]
set band_high $north_y
if {$band_high - $band_low < $sram_height + 20.0} {
  error "band of [format %.1f [expr {$band_high - $band_low}]] um is too low for the SRAM row"
}

# Tile t sits in column t/2, even tiles north (R0, pins south), odd tiles south (MX, pins north).
# The x origin is snapped to 0.432 um, the common multiple of the site and the M5 pitch.
dict for {index name} $tiles {
  set column [expr {$index / 2}]
  set x [snap [expr {$margin + $column * ($tile_width + $channel)}] 0.432]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX
  }
}

# SRAM row
# The macros stand upright with all pins on one long edge. Pairs face each other across a
# logic channel, back edges meet across a gap that only the row halos fill, and W4 and I0 face
# the centre cluster. MY turns the pin edge east.
set pin_channel 30.0
set back_gap 4.0
set centre_gap 60.0
set sram_y [snap [expr {($band_low + $band_high - $sram_height) / 2.0}] 2.16]
set centre_x [expr {$die_width / 2.0}]

# west of the centre, from the centre outwards
set x [expr {$centre_x - $centre_gap / 2.0}]
foreach {slot orientation gap} {W4 MY 4.0 W3 R0 30.0 W2 MY 4.0 W1 R0 30.0 W0 MY 0.0} {
  set x [expr {$x - $sram_width}]
  place_macro -macro_name [dict get $srams $slot] -location [list [snap $x 0.054] $sram_y] \
    -orientation $orientation
  set x [expr {$x - $gap}]
}
set west_end $x

# east of the centre, from the centre outwards
set x [expr {$centre_x + $centre_gap / 2.0}]
foreach {slot orientation gap} {I0 R0 4.0 I1 MY 30.0 I2 R0 4.0 I3 MY 30.0 I4 R0 4.0 I5 MY 0.0} {
  place_macro -macro_name [dict get $srams $slot] -location [list [snap $x 0.054] $sram_y] \
    -orientation $orientation
  set x [expr {$x + $sram_width + $gap}]
}
set east_end $x
puts "engine floorplan: margin [format %.2f $margin] um, band [format %.2f $band_low] to\
  [format %.2f $band_high] um, SRAM row [format %.1f $west_end] to [format %.1f $east_end] um"

# Ports
# Ports sit on M4 at the west and east edges. Bus bits are listed LSB first.
proc port_names {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc place_column {names edge y_start pitch} {
  set y $y_start
  foreach name $names {
    set y_track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list $edge $y_track] -pin_size {0.240 0.024} \
      -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  return $y
}

# core clock and reset at the lower-left corner, APB just above them
set west_low {clk rst_n pclk presetn}
foreach pattern {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* \
                 apb_prdata* apb_pready apb_pslverr apb_irq} {
  lappend west_low {*}[port_names $block $pattern]
}
place_column $west_low 0 1.0 0.48

# input stream on the west edge, centred in the band
set s_axis {}
foreach pattern {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser* s_axis_tdata*} {
  lappend s_axis {*}[port_names $block $pattern]
}
set pitch 0.576
set start [expr {($band_low + $band_high) / 2.0 - $pitch * [llength $s_axis] / 2.0}]
place_column $s_axis 0 $start $pitch

# output stream on the east edge, centred in the band
set m_axis {}
foreach pattern {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser* m_axis_tdata*} {
  lappend m_axis {*}[port_names $block $pattern]
}
set start [expr {($band_low + $band_high) / 2.0 - $pitch * [llength $m_axis] / 2.0}]
place_column $m_axis $die_width $start $pitch

# test ports on the west edge above the band
set test {scan_en test_mode}
lappend test {*}[port_names $block scan_in*] {*}[port_names $block scan_out*]
place_column $test 0 [expr {$band_high + 4.0}] 1.92

# Every port must be placed here, since the flow's own pin placer is skipped.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place in the floorplan"
  }
}
