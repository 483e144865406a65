# Tile constraints, in ps and fF; STE_MODE selects func, shift or flow

set mode func
if {[info exists ::env(STE_MODE)]} {
  set mode $::env(STE_MODE)
}
if {$mode ni {func shift flow}} {
  error "tile.sdc: unknown STE_MODE '$mode'"
}

# clk
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Functional mode holds the scan muxes on D and the clock gates on their enables.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Shift mode selects SI on every scan flop. test_mode stays free and is timed as an input: held at
# 1 by case analysis, it would let OpenSTA pass no usable clock edge through the kit's ICG, and every
# flop behind a gate would have its shift paths untimed.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}
# The flow mode leaves both free at the functional period, so that placement and repair see
# the shift paths (hold) and the scan enable tree as well as the functional paths.

# drivers and loads
# Every tile pin meets a repeater of the top within a short wire (Tile budgets, Port timing).
# The abstract views are written without the driver (STE_VIEW), because write_timing_model
# would add the clock driver's delay to every arc and hide hold at the top.
if {![info exists ::env(STE_VIEW)] || !$::env(STE_VIEW)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets against the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# broadcast, weight and gather inputs, reset and test inputs
set_input_delay {*}$outside -max 350 $inputs
set_input_delay {*}$outside -min 5 $inputs

# gather outputs and scan outputs
set_output_delay {*}$outside -max 300 $outputs
set_output_delay {*}$outside -min 0 $outputs
