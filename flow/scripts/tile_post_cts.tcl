# Tile after the clock tree: port budgets from the built tree, then timing repair

# The input and output delays count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again. SDC_FILE is unset in this stage.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# Hold repair may use the HB delay cells, which the platform's *xp* pattern bars. Most hold
# misses are scan links (QN straight into SI), and one delay cell there replaces two or three
# BUFx2.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing_helper
detailed_placement
estimate_parasitics -placement
