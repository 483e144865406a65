# Flat engine and tiles at one corner: both final netlists, their parasitics and the engine SDC

set root [file normalize [file join [file dirname [info script]] ../..]]
set engine_results $root/build/engine/results/asap7/engine/base
set tile_results $root/build/tile/results/asap7/tile/base

source [file join [file dirname [info script]] inputs.tcl]

set engine_netlist [setting CHECK_ENGINE_NETLIST $engine_results/6_final.v]
set engine_spef [setting CHECK_ENGINE_SPEF $engine_results/6_final.spef]
set engine_odb [setting CHECK_ENGINE_ODB $engine_results/6_final.odb]
set tile_netlist [require [setting CHECK_TILE_NETLIST $tile_results/6_final.v]]
set tile_spef [require [setting CHECK_TILE_SPEF $tile_results/6_final.spef]]
set sdc [require [setting CHECK_SDC $root/flow/engine/engine.sdc]]
set work [setting CHECK_WORK $root/build/checks]
set mode [setting ENGINE_MODE func]
set ::env(ENGINE_MODE) $mode

source $root/flow/checks/corner_libs.tcl

# Engine parasitics
# With CHECK_ENGINE_SPEF=estimate, an engine that has no SPEF yet is timed from its database:
# a second session writes its netlist and placement-estimated parasitics, which then stand in
# for the final netlist and the extracted SPEF.
if {$engine_spef eq "estimate"} {
  file mkdir $work
  set stem $work/engine_estimate_[pid]
  set engine_netlist $stem.v
  set engine_spef $stem.spef
  exec env ESTIMATE_ODB=[require $engine_odb] ESTIMATE_SPEF=$engine_spef ESTIMATE_NETLIST=$engine_netlist \
    CHECK_CORNER=$corner openroad -exit -no_init $root/flow/checks/engine_estimate.tcl >$stem.log 2>@1
  set parasitics_note "top parasitics ESTIMATED by estimate_parasitics -placement from $engine_odb (no SPEF given)"
} else {
  set stem {}
  set parasitics_note "top parasitics from $engine_spef"
}

# Netlists, linked flat
read_verilog [require $engine_netlist]
read_verilog $tile_netlist
link_design ste_engine

# Parasitics, the tile's SPEF once for each tile instance
read_spef [require $engine_spef]
set tile_instances [get_cells -filter "ref_name == ste_tile" *]
foreach instance $tile_instances {
  read_spef -path [get_full_name $instance] $tile_spef
}
if {$stem ne ""} {
  file delete $stem.v $stem.spef $stem.log
}
puts "flat load: $corner corner, $mode mode, [llength $tile_instances] tile instances"
puts "flat load: $parasitics_note"
puts "flat load: tile parasitics from $tile_spef"

# Drivers without parasitics must be ones that drive nothing, such as the tree's dummy loads,
# and no driver may have parasitics to only some of its loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated 0
set bare {}
foreach line [split $report "\n"] {
  if {[regexp {^Found \d+ (\w+)} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  incr unannotated
  if {[string first / $name] >= 0} {
    set driver [get_pins $name]
  } else {
    set driver [get_ports $name]
  }
  if {$section eq "partially" || [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
    lappend bare $name
  }
}
puts "flat load: $unannotated drivers without parasitics or with some missing, [llength $bare] of them with loads"
if {[llength $bare]} {
  puts "FAIL loaded nets without parasitics, for example [lrange $bare 0 4]"
  exit 1
}

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
