# Tile abstract views for the engine, one corner a session

set corner $::env(TILE_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

# cell libraries of this corner only
# With several corners loaded, write_timing_model gives every view the slow corner's
# clock-to-output, which would hide hold misses at the top.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_db $::env(TILE_ODB)

# constraints without port drivers
set ::clock_tree_built $::env(TILE_CLOCK_TREE)
set ::env(STE_VIEW) 1
read_sdc $::env(TILE_SDC)
set_clock_latency -source 0 [all_clocks]

# parasitics
if {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""} {
  read_spef $::env(TILE_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# views
write_timing_model -library_name ste_tile_$corner -cell_name ste_tile $::env(TILE_LIB)
if {[info exists ::env(TILE_LEF)] && $::env(TILE_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_LEF)
}
