# Antakya-STE tile: the implementation's side of the sign-off configuration
include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/tile/results/asap7/tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/tile/base/6_final.odb"
gds = "build/tile/results/asap7/tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/tile/tile.sdc"]
vars = { STE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/tile/tile.sdc"]
vars = { STE_MODE = "shift" }

# Every tile pin faces a quarter register of the top across a channel wire (Tile budgets,
# Port timing).
[[timing.port]]
name = "*"
input_ns = [0.005, 0.35]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in the scan flops at the floorplan and stitches the chains after global placement"
