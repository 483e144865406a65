# Tile clock insertion delay and skew at one corner, against the tile's share of the budget

set corner $::env(TILE_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set insertion_limit 200.0
set skew_limit 80.0

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_db $::env(TILE_ODB)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
if {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""} {
  read_spef $::env(TILE_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Insertion is read without the 5% derates, from the clock pin to each flop's CLK. The port
# driver's own delay stays out, so the origin is the arrival at the first buffer.
unset_timing_derate
set origin {}
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach pin [get_pins -of_objects [get_nets [$clock_net getName]]] {
  lappend origin [get_property $pin arrival_max_rise]
}
set origin [tcl::mathfunc::min {*}$origin]
set latencies {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![string match SDF* [get_property $cell ref_name]]} {
    continue
  }
  lappend latencies [expr {[get_property $pin arrival_max_rise] - $origin}]
}
set latest [tcl::mathfunc::max {*}$latencies]
set earliest [tcl::mathfunc::min {*}$latencies]
set mean [expr ([join $latencies +]) / [llength $latencies]]
set skew [expr {$latest - $earliest}]

puts [format "tile_clock %s: %d flops, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
  $corner [llength $latencies] $earliest $latest $mean $skew]
set misses 0
if {$latest > $insertion_limit} {
  puts [format "FAIL insertion %.1f ps over %.0f ps" $latest $insertion_limit]
  incr misses
}
if {$skew > $skew_limit} {
  puts [format "FAIL skew %.1f ps over %.0f ps" $skew $skew_limit]
  incr misses
}
if {$misses} {
  exit 1
}
puts "PASS clock tree within $insertion_limit ps and $skew_limit ps"
