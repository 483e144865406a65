# Placed timing of the tile at SS, functional mode, ideal clocks

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {LVT SLVT} {
  lappend libraries \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
source $platform/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}
read_db $::env(TILE_ODB)
read_sdc flow/tile/tile.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(TILE_REPORT)
set handle [open $report w]
puts $handle "mode $::env(STE_MODE), corner SS, placement parasitics"
puts $handle [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# threshold voltage mix, taps and fill aside
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts $handle [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# worst endpoints with their logic depth
puts $handle "\nslack_ps  depth  startpoint -> endpoint"
set ends [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $ends {
  set pins [[$path_end path] pins]
  set depth 0
  foreach pin $pins {
    if {[$pin is_driver]} {
      incr depth
    }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $handle [format "%8.1f  %5d  %s -> %s" [sta::time_sta_ui [$path_end slack]] [expr {$depth - 1}] $start $end]
}
close $handle

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $report.paths
puts [exec cat $report]
