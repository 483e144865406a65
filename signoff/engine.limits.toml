# Antakya-STE engine: the specification's targets for the top level
kind = "block"
kit = "asap7"

# planned size of the top's own logic 14,000 cells; ceiling at twice that
cells = 28000

[limits]
# 3% static drop per rail, shared as 0.5% in the tile and 2.5% in the engine
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 4.0 }

[timing]
max_delay_ns = 1.0

# core clock, 1.0 GHz at SS with 5% OCV
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# input stream, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# output stream, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# APB, west edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# drivers and loads of the other ports (clocks, resets, test ports)
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# layer-tile cycles against the bound of 240,000 divided by the input channels per tile
[[goal]]
figure = "layer_bound_ratio"
value = "bench_cycles * bench_input_channels / 240000"
max = 1.0

# outline at RTL freeze: 768.96 x 384.48 um, a 2:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 295650
