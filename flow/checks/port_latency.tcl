# Clock latency of the engine's port registers and the slack of its port paths, at one corner

source [file join [file dirname [info script]] inputs.tcl]

set root [file normalize [file join [file dirname [info script]] ../..]]
set engine_results $root/build/engine/results/asap7/engine/base
set odb [require [setting CHECK_ENGINE_ODB $engine_results/6_final.odb]]
set spef [require [setting CHECK_ENGINE_SPEF $engine_results/6_final.spef]]
set tile_views [setting CHECK_TILE_VIEWS $root/build/tile/results/asap7/tile/base]
set sdc [require [setting CHECK_SDC $root/flow/engine/engine.sdc]]
set corner [setting CHECK_CORNER slow]
if {$corner ni {slow typical fast}} {
  puts "FAIL CHECK_CORNER must be slow, typical or fast, not $corner"
  exit 1
}
set process [dict get {slow SS typical TT fast FF} $corner]

# libraries of this corner
# The RVT buffer is the port driver that the SDC names, and the SRAM view is typical only.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty [require $tile_views/ste_tile_$corner.lib]

# layout and constraints, functional mode, as sign-off reads them
read_db $odb
read_spef $spef
set ::clock_tree_built 1
set ::env(ENGINE_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "port latency: $process corner, func mode, [file tail $odb], parasitics from $spef, tile view ste_tile_$corner.lib"

# Every driver with loads must have parasitics, or the latencies are those of bare wires.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set bare {}
foreach line [split $report "\n"] {
  if {[regexp {^Found \d+ (\w+)} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string first / $name] >= 0} {
    set driver [get_pins $name]
  } else {
    set driver [get_ports $name]
  }
  if {$section eq "partially" || [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  puts "FAIL [llength $bare] loaded nets without parasitics, for example [lrange $bare 0 4]"
  exit 1
}
report_wns > /dev/null

# The latency of a register is the midpoint of the early and late arrival of the rising edge at
# its clock pin, which is how the SDC's reference for the port budgets is measured.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    puts "FAIL no clock edge at [get_full_name $pin]"
    exit 1
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_register {cell} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $cell ref_name]]
}

# Clock pins of the registers that take the inputs or drive the outputs, directly or through logic
# Every other cell at the end of a port path (a clock gate, an SRAM or a tile) goes into
# ::other_ends, by master.
proc port_registers {inputs outputs} {
  set cells {}
  set ::other_ends {}
  set ends [get_fanout -from $inputs -flat -endpoints_only]
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {![$pin is_top_level_port]} {
      lappend ends $pin
    }
  }
  foreach pin $ends {
    set cell [get_cells -of_objects $pin]
    if {[is_register $cell]} {
      lappend cells [get_full_name $cell]
    } else {
      dict incr ::other_ends [get_property $cell ref_name]
    }
  }
  return [lmap cell [lsort -unique $cells] {get_pins $cell/CLK}]
}

proc worst_slack {side args} {
  set slacks [lmap end [find_timing_paths -path_delay $side {*}$args] {get_property $end slack}]
  if {![llength $slacks]} {
    return {}
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Latencies count from the clock pin. The arrival there is the delay of the port driver that
# the SDC sets, which the reference of the budgets includes.
foreach clock {clk pclk} {
  set pin_arrival($clock) [latency [[sta::top_instance] find_pin $clock]]
  set reference($clock) [expr {[mean_clock_arrival $clock] - $pin_arrival($clock)}]
  if {$reference($clock) <= 0.0} {
    puts "FAIL $clock has no propagated clock at the top's registers"
    exit 1
  }
  puts [format "port latency: %s %s reference %.1f ps from the pin (mean arrival at the top's registers), driver %.1f ps" \
    $process $clock $reference($clock) $pin_arrival($clock)]
}

# port groups
set groups {
  s_axis clk {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]} {s_axis_tready}
  m_axis clk {m_axis_tready} {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}
  apb pclk {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*]}
           {apb_prdata[*] apb_pready apb_pslverr apb_irq}
}
foreach {group clock input_names output_names} $groups {
  set inputs [get_ports $input_names]
  set outputs [get_ports $output_names]
  set pins [port_registers $inputs $outputs]
  if {![llength $pins]} {
    puts "FAIL no register found behind the $group ports"
    exit 1
  }
  set latencies [lsort -real [lmap pin $pins {expr {[latency $pin] - $pin_arrival($clock)}}]]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "port latency: %s %s %s %d registers, least %.1f mean %.1f greatest %.1f ps, mean %+.1f ps from the reference" \
    $process $group $clock [llength $pins] [lindex $latencies 0] $mean [lindex $latencies end] \
    [expr {$mean - $reference($clock)}]]
  puts "port latency: $process $group other cells at the ends of port paths: [expr {[dict size $::other_ends] ? $::other_ends : {none}}]"

  # A neighbour clocked late by d takes d from the input paths' setup and the output paths'
  # hold, and one clocked early takes it from the input hold and the output setup.
  set slack(input_setup) [worst_slack max -from $inputs]
  set slack(input_hold) [worst_slack min -from $inputs]
  set slack(output_setup) [worst_slack max -to $outputs]
  set slack(output_hold) [worst_slack min -to $outputs]
  foreach key [array names slack] {
    if {$slack($key) eq ""} {
      puts "FAIL no $key path at the $group ports"
      exit 1
    }
  }
  puts [format "port latency: %s %s slack, inputs setup %.1f hold %.1f, outputs setup %.1f hold %.1f ps" \
    $process $group $slack(input_setup) $slack(input_hold) $slack(output_setup) $slack(output_hold)]
  puts [format "port latency: %s %s neighbour clock at the reference, at most %.1f ps late and %.1f ps early" \
    $process $group [expr {min($slack(input_setup), $slack(output_hold))}] \
    [expr {min($slack(input_hold), $slack(output_setup))}]]
}
