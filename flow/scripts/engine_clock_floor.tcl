# Early registers of the core clock at the top, delayed to a floor set by the tiles' latest flops
#
# The requirements allow 100 ps of clock skew across the hierarchy. The latest flops are inside the
# tiles, and the tree builder can leave a few of the top's registers well ahead of the rest: on
# Engine R8's final layout the flat clock check read 123.5 ps at SS, from a tile flop at 585.2 ps to
# g_quarter[3].u_quarter.tile_bc_data[16] at 461.6 ps and g_quarter[2].u_quarter.tile_wt_data[7]
# at 474.1 ps, while every other top register came at 495.6 ps or later.
#
# The ECO stage sees the tiles through their timing views, so their latest flop is taken as the
# latest tile clock pin plus the tile's own insertion to its latest flop. That insertion is Tile R8's
# at SS, nominal: 169.8 ps in the flat clock check of Engine R8 (tile 11, clock pin at 415.4 ps, flop
# at 585.2 ps). A register ahead of the floor (that latest flop less the skew target) gets delay
# buffers at its clock pin, as the stream port registers do (engine_port_registers.tcl).
#
# Arrivals here carry the SDC's late derate of 1.05 on the clock path, and the flat check removes
# it, so each gap is divided by it.

proc delay_early_registers {prefix stage_delay tile_insertion skew_target} {
  set block [ord::get_db_block]
  set late_derate 1.05
  set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]

  set latest_tile_pin {}
  foreach pin [get_pins -quiet g_tile*/clk] {
    set arrival [get_property $pin arrival_max_rise]
    if {$latest_tile_pin eq "" || $arrival > $latest_tile_pin} {
      set latest_tile_pin $arrival
    }
  }
  if {$latest_tile_pin eq ""} {
    error "clock floor: no tile clock pin (g_tile*/clk) is timed"
  }
  set floor [expr {$latest_tile_pin + $late_derate * ($tile_insertion - $skew_target)}]

  set delays 0
  set delayed 0
  set earliest {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in {ste_tile fakeram7_256x256}} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      error "clock floor: [get_full_name $pin] sees no clock edge"
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    set early [expr {($floor - $arrival) / $late_derate}]
    if {$early <= 0.0} {
      continue
    }
    set stages [expr {int(ceil($early / $stage_delay))}]
    set iterm [sta::sta_to_db_pin $pin]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name "${prefix}[incr delays]"
      set buffer [odb::dbInst_create $block $delay_master $name]
      set output [odb::dbNet_create $block "${name}_clk"]
      $output setSigType CLOCK
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set box [$iterm getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
    }
    incr delayed
    puts [format "clock floor: %s %.1f ps ahead of the floor, %d delay stages" \
      [get_full_name $pin] $early $stages]
  }
  puts [format "clock floor: latest tile clock pin %.1f ps, floor %.1f ps, earliest top register %.1f ps\
    (derated); %d registers delayed with %d buffers" $latest_tile_pin $floor $earliest $delayed $delays]
  return $delays
}
