# ste_engine constraints (ps, fF), one file for every mode

# ENGINE_MODE is func or shift for sign-off. The flow uses "flow": func clocks with the test
# pins left free, so that shift paths get hold repair as well.
set mode func
if {[info exists ::env(ENGINE_MODE)]} {
  set mode $::env(ENGINE_MODE)
}
if {$mode ni {func shift flow}} {
  error "ENGINE_MODE must be func, shift or flow, not $mode"
}

# clocks
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros come with a typical view only, so their delays carry twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# test pins
# Case analysis holds the scan enable to its mode, and the clock gates' test enable in func mode.
# In shift mode test_mode stays free and is bounded as an asynchronous input (below): held at 1, it
# would let OpenSTA pass no usable clock edge through the kit's ICG, and every flop behind a gate
# would have its shift paths untimed.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# The hand-off views are written without the driver (ENGINE_VIEW), because write_timing_model
# would add the clock driver's delay to every arc.
if {![info exists ::env(ENGINE_VIEW)] || !$::env(ENGINE_VIEW)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# interface budgets
if {$mode eq "shift"} {
  set s_axis_budget 2000
  set m_axis_budget 2000
  set apb_budget 2000
} else {
  set s_axis_budget 450
  set m_axis_budget 400
  set apb_budget 4000
}
set scan_budget 2000

# input stream (west edge)
set s_axis_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core -max $s_axis_budget $s_axis_inputs
set_input_delay {*}$core -min 0 $s_axis_inputs
set_output_delay {*}$core -max $s_axis_budget [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# output stream (east edge)
set m_axis_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core -max $m_axis_budget $m_axis_outputs
set_output_delay {*}$core -min 0 $m_axis_outputs
set_input_delay {*}$core -max $m_axis_budget [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# APB (west edge, pclk)
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb -max $apb_budget $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $apb_budget $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan ports: chains 0 to 15 on clk, chain 16 on pclk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max $scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb -max $scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max $scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]
# test_mode has no input delay: it reaches the clock gates of both clocks (the APB block's gates
# are on pclk), and a delay against clk would put its path into the APB gates under the crossing
# bound. It is bounded as an asynchronous input below.
if {$mode ne "flow"} {
  set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# The chains are stitched after global placement. Until then scan_in drives nothing and
# scan_out is tied low, so the scan exceptions below are set only once a chain exists.
set registers [all_registers -cells]
set chains 0
foreach cell [get_fanin -to [get_ports {scan_out[*]}] -only_cells -flat] {
  if {[lsearch -exact $registers $cell] >= 0} {
    incr chains
  }
}

# In func mode scan_out shows the last register of a chain, which nothing outside samples
# until shift. Its path from a far tile is not a functional path.
if {$mode eq "func" && $chains} {
  set_false_path -to [get_ports {scan_out[*]}]
}

# In func mode case analysis holds scan_en at 0, so every scan flop's mux selects D and no
# register takes its SI pin. The timer still checks SI, so the path from a scan input to the
# first flop of its chain is false in this mode. tests/fourstate/fourstate_engine_tb.sv holds
# the scan inputs unknown in functional mode and fails on any unknown control output.
if {$mode eq "func" && $chains} {
  set_false_path -from [get_ports {scan_in[*]}]
}

# The flow times the shift paths at the func clock, so only the chains' own links are kept,
# with the hold of the scan inputs, which shift mode checks against the mean clock arrival.
# Setup from scan_en and the scan ports is timed in shift mode at sign-off. test_mode keeps its
# bound below, which does not depend on the clock period, so that the flow repairs its wires.
if {$mode eq "flow"} {
  set_false_path -from [get_ports scan_en]
  if {$chains} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
  }
}

# clock-domain crossings
# clk and pclk are asynchronous. Every crossing goes through a two-flop synchronizer or is
# data held stable by a four-phase handshake, so each direction keeps a setup bound of one
# core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous inputs
# rst_n and presetn feed only reset synchronizers, one in each clock domain, which take them at
# any time. test_mode feeds only the clock gates' test enables and holds its value through the
# whole shift; func mode holds it at 0 by case analysis, so it joins the list in the other modes.
# The bound keeps these wires short, and there is no hold check.
set async_inputs {rst_n presetn}
if {$mode ne "func"} {
  lappend async_inputs test_mode
}
set_max_delay 1000 -ignore_clock_latency -from [get_ports $async_inputs]
set_false_path -hold -from [get_ports $async_inputs]
