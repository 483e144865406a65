# Endpoints whose worst path starts or ends at an SRAM pin, setup and hold at one corner in one mode

set root [file normalize [file join [file dirname [info script]] ../..]]
set engine_results $root/build/engine/results/asap7/engine/base
set tile_results $root/build/tile/results/asap7/tile/base

source [file join [file dirname [info script]] inputs.tcl]

set engine_odb [require [setting CHECK_ENGINE_ODB $engine_results/6_final.odb]]
set engine_spef [require [setting CHECK_ENGINE_SPEF $engine_results/6_final.spef]]
set tile_views [setting CHECK_TILE_VIEWS $tile_results]
set sdc [require [setting CHECK_SDC $root/flow/engine/engine.sdc]]
set work [setting CHECK_WORK $root/build/analysis]
set mode [setting ENGINE_MODE func]
if {$mode ni {func shift}} {
  puts "FAIL ENGINE_MODE must be func or shift, not $mode"
  exit 1
}
set ::env(ENGINE_MODE) $mode
set sram_cell fakeram7_256x256

# engine as sign-off times it: final database and SPEF, tiles by their Liberty view
source $root/flow/checks/corner_libs.tcl
read_liberty [require $tile_views/ste_tile_$corner.lib]
read_db $engine_odb
read_spef $engine_spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set srams [get_cells -quiet -filter "ref_name == $sram_cell" *]
if {![llength $srams]} {
  puts "FAIL no $sram_cell instance in $engine_odb"
  exit 1
}
puts "sram paths: $corner corner, $mode mode, [llength $srams] SRAMs, parasitics from $engine_spef"

# flops that no clock edge reaches would drop out of the count
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr unclocked
  }
}
if {$unclocked} {
  puts "FAIL $unclocked flop clock pins see no clock edge"
  exit 1
}

proc on_sram {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram_cell}]
}

file mkdir $work
set listing [open $work/sram_paths_${mode}_$corner.tsv w]
puts $listing "check\tslack_ps\tsram_side\tendpoint\tstartpoint"

foreach side {max min} check {setup hold} {
  # worst path of every endpoint; an endpoint in two path groups keeps its worse one
  set worst [dict create]
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    set name [get_full_name $endpoint]
    set slack [get_property $end slack]
    if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} {
      continue
    }
    set startpoint [get_property $end startpoint]
    dict set worst $name [list $slack [get_full_name $startpoint] [on_sram $endpoint] [on_sram $startpoint] $endpoint]
  }
  if {![dict size $worst]} {
    puts "FAIL no $check endpoint found"
    exit 1
  }

  set least {}
  set least_other {}
  set least_sram {}
  set counts [dict create into 0 from 0 both 0]
  set least_side [dict create]
  dict for {name entry} $worst {
    lassign $entry slack startpoint into from endpoint
    if {$least eq "" || $slack < [lindex $least 0]} {
      set least [list $slack $name $startpoint]
    }
    if {!$into && !$from} {
      if {$least_other eq "" || $slack < [lindex $least_other 0]} {
        set least_other [list $slack $name $startpoint]
      }
      continue
    }
    set sram_side [expr {$into && $from ? "both" : ($into ? "into" : "from")}]
    dict incr counts $sram_side
    puts $listing [format "%s\t%.1f\t%s\t%s\t%s" $check $slack $sram_side $name $startpoint]
    if {$least_sram eq "" || $slack < [lindex $least_sram 0]} {
      set least_sram [list $slack $name $startpoint $endpoint]
    }
    if {![dict exists $least_side $sram_side] || $slack < [lindex [dict get $least_side $sram_side] 0]} {
      dict set least_side $sram_side [list $slack $name $startpoint]
    }
  }

  set sram_ends [expr {[dict get $counts into] + [dict get $counts from] + [dict get $counts both]}]
  puts [format "sram paths %s %s %s: %d endpoints, least slack %.1f ps at %s from %s" \
    $check $corner $mode [dict size $worst] {*}$least]
  if {$least_other ne ""} {
    puts [format "sram paths %s %s %s: %d endpoints off the SRAMs, least slack %.1f ps at %s from %s" \
      $check $corner $mode [expr {[dict size $worst] - $sram_ends}] {*}$least_other]
  }
  if {$sram_ends} {
    puts [format "sram paths %s %s %s: %d endpoints on an SRAM pin, least slack %.1f ps at %s from %s" \
      $check $corner $mode $sram_ends {*}[lrange $least_sram 0 2]]
    foreach sram_side {into from both} words {"ending at an SRAM input" "starting at an SRAM output" "SRAM to SRAM"} {
      if {[dict get $counts $sram_side]} {
        puts [format "sram paths %s %s %s: %d %s, least slack %.1f ps at %s from %s" $check $corner $mode \
          [dict get $counts $sram_side] $words {*}[dict get $least_side $sram_side]]
      }
    }
    report_checks -path_delay $side -to [lindex $least_sram 3] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
  } else {
    puts "sram paths $check $corner $mode: no endpoint on an SRAM pin"
  }
  set side_least [lmap sram_side {into from} {
    expr {[dict exists $least_side $sram_side] ? [format %.1f [lindex [dict get $least_side $sram_side] 0]] : "none"}
  }]
  puts [format "RESULT %s %s %s endpoints %d least %.1f other_least %s sram_endpoints %d sram_least %s into %d %s from %d %s" \
    $check $corner $mode [dict size $worst] [lindex $least 0] \
    [expr {$least_other ne "" ? [format %.1f [lindex $least_other 0]] : "none"}] $sram_ends \
    [expr {$sram_ends ? [format %.1f [lindex $least_sram 0]] : "none"}] \
    [dict get $counts into] [lindex $side_least 0] [dict get $counts from] [lindex $side_least 1]]
}
close $listing
