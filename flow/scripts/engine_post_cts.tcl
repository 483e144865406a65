# Engine after the clock tree: port budgets from the built tree, then timing repair

# The port delays count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again. SDC_FILE is unset in this stage, hence ENGINE_SDC.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
