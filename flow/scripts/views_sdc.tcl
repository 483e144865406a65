# One mode's constraints as read on a level's final database, at one corner (views_sdc.py merges them)

set level $::env(VIEWS_LEVEL)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set process [dict get {slow SS fast FF} $corner]
if {$level ni {tile engine} || $mode ni {func shift}} {
  error "views_sdc.tcl: VIEWS_LEVEL must be tile or engine and VIEWS_MODE func or shift"
}

# libraries of this corner only
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  read_liberty $libraries/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $libraries/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
if {$level eq "engine"} {
  read_liberty $libraries/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
  read_liberty $libraries/fakeram7_256x256.lib
  read_liberty $::env(VIEWS_TILE_LIBS)/ste_tile_$corner.lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# the mode's constraints, port drivers included
set root [file normalize [file dirname [info script]]/../..]
set ::clock_tree_built 1
if {$level eq "tile"} {
  set ::env(STE_MODE) $mode
  read_sdc $root/flow/tile/tile.sdc
} else {
  set ::env(ENGINE_MODE) $mode
  read_sdc $root/flow/engine/engine.sdc
}
write_sdc -no_timestamp $::env(VIEWS_RAW)

# Clock arrival at each reference pin that the port budgets count from. An input delay with
# -reference_pin starts from the pin's late arrival for -max and its early arrival for -min, and
# an output delay ends there in the same way.
set raw [open $::env(VIEWS_RAW)]
set references {}
foreach line [split [read $raw] \n] {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock name]} {
    dict set references $clock $name 1
  }
}
close $raw
set out [open $::env(VIEWS_LATENCY) w]
dict for {clock names} $references {
  foreach name [dict keys $names] {
    set pin [get_pins $name]
    puts $out [format "%s %s %s %.4f %.4f" $corner $clock $name \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
close $out
puts "views_sdc: $level $mode $corner, port budgets against [dict keys $references]"
