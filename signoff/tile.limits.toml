# Antakya-STE tile: the specification's targets for the hardened tile
kind = "block"
kit = "asap7"

# planned size 26,000 cells; ceiling at twice that
cells = 52000

[limits]
# 3% static drop per rail, shared as 0.5% in the tile and 2.5% in the engine
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# core clock, 1.0 GHz at SS with 5% OCV
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 85.104 x 118.26 um, 58% of the core at the floorplan
[[goal]]
figure = "die_area_um2"
max = 10065
