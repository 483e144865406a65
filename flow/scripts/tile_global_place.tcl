# Tile after global placement: slice columns, placement around them, scan chains

set script_dir [file dirname [info script]]
source [file join $script_dir slice_place.tcl]

# Global placement again with the sliced flops held, so the multipliers and trees settle
# around their columns. The incremental mode would keep every cell where it is.
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

source [file join $script_dir scan_stitch.tcl]
