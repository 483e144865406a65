# Parasitics of the routed tile for tile_final_slew.tcl, in a session of its own

read_db $::env(TILE_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TILE_EXTRACT_SPEF)
