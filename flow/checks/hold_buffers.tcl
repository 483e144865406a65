# Hold buffers of one level's final layout: the path each one fixes, its area and its power at TT

set root [file normalize [file join [file dirname [info script]] ../..]]

source [file join [file dirname [info script]] inputs.tcl]

set level [setting CHECK_LEVEL tile]
if {$level ni {tile engine}} {
  puts "FAIL CHECK_LEVEL must be tile or engine, not $level"
  exit 1
}
set results [dict get [list tile $root/build/tile/results/asap7/tile/base \
  engine $root/build/engine/results/asap7/engine/base] $level]
set odb [require [setting CHECK_ODB $results/6_final.odb]]
set spef [require [setting CHECK_SPEF $results/6_final.spef]]
set stages [setting CHECK_STAGES [file dirname $odb]]
set activity_file [require [setting CHECK_ACTIVITY $root/build/signoff/$level/activity/activity.tcl]]
set sdc [require [setting CHECK_SDC [dict get [list tile $root/flow/tile/tile.sdc \
  engine $root/flow/engine/engine.sdc] $level]]]
set work [setting CHECK_WORK $root/build/analysis]
file mkdir $work

# Hold repair (repair_timing) names each buffer it inserts hold<N>, inside a module with the
# module's path in front, and no other step of the flow uses that name.
proc hold_name {name} {
  return [regexp {^hold[0-9]+$} [lindex [split $name /] end]]
}

proc stage_holds {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [require $path]
  set names [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[hold_name [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  odb::dbDatabase_destroy $db
  return $names
}

# stage databases
set placed [stage_holds $stages/3_place.odb]
set clock_tree [stage_holds $stages/4_cts.odb]
set routed [stage_holds $stages/5_route.odb]
if {[dict size $placed]} {
  puts "FAIL [dict size $placed] instances named hold<N> already in 3_place.odb, so the name does not mark hold repair"
  exit 1
}

# typical corner, the SRAM's own view and at the engine the tile's typical view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
if {$level eq "engine"} {
  read_liberty $lib_dir/fakeram7_256x256.lib
  read_liberty [require [setting CHECK_TILE_VIEWS $root/build/tile/results/asap7/tile/base]/ste_tile_typical.lib]
}
read_db $odb
read_spef $spef

# functional mode of the level's constraints
set ::env(ENGINE_MODE) func
set ::env(STE_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# hold buffers of the final database
set holds {}
set stage_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![hold_name $name]} {
    continue
  }
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    puts "FAIL $name is a [[$inst getMaster] getName], not a buffer or delay cell"
    exit 1
  }
  lappend holds $inst
  if {[dict exists $clock_tree $name]} {
    dict set stage_of $name "clock tree"
  } elseif {[dict exists $routed $name]} {
    dict set stage_of $name "routing"
  } else {
    dict set stage_of $name "final"
  }
}
if {![llength $holds]} {
  puts "FAIL no hold buffer (no instance named hold<N>) in $odb"
  exit 1
}
set removed 0
foreach name [dict keys [dict merge $clock_tree $routed]] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts [format "hold buffers %s: 3_place 0, 4_cts %d, 5_route %d, 6_final %d; %d of the stage databases' are gone by 6_final" \
  $level [dict size $clock_tree] [dict size $routed] [llength $holds] $removed]

# buffers in series: a chain starts where the driver is no hold buffer
set chains 0
foreach inst $holds {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![hold_name [[$driver getInst] getName]]} {
    incr chains
  }
}
set masters [dict create]
foreach inst $holds {
  dict incr masters [[$inst getMaster] getName]
}
puts "hold buffers $level: [llength $holds] buffers in $chains chains; cells: $masters"

# cells of the level, counted as the SLVT check counts them
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} \
      || [string match ENDCAP* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
}

# Workload activity
# The activity file of sign-off's power check holds one Tcl assignment a pin or port, named with
# dots for the hierarchy. It is read here as data, line by line, and set with the public command.
set activity [dict create]
set stream [open $activity_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
    dict set activity [subst -nocommands -novariables $key] [list $density $duty]
  }
}
close $stream
if {![dict size $activity]} {
  puts "FAIL no activity in $activity_file"
  exit 1
}

# densities in the file are per second
set_cmd_units -time ns
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set annotated 0
set bare {}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  } else {
    lappend bare $name
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && [dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
puts "hold buffers $level: activity from $activity_file on $annotated pins and ports, [llength $bare] pins without"
set bare_holds [lsearch -all -inline -regexp $bare {(^|\.)hold[0-9]+\.[AY]$}]
if {[llength $bare_holds]} {
  puts "FAIL [llength $bare_holds] hold buffer pins have no activity, for example [lrange $bare_holds 0 4]"
  exit 1
}

# power at TT, in watts
proc power_table {args} {
  sta::redirect_string_begin
  report_power {*}$args -digits 6
  return [sta::redirect_string_end]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

set sta_cells [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[catch {sta::sta_to_db_inst $cell} db_inst]} {
    continue
  }
  if {$db_inst ne "NULL"} {
    dict set sta_cells [plain [$db_inst getName]] $cell
  }
}

proc instance_power {insts} {
  set names [lmap inst $insts {plain [$inst getName]}]
  set powers [dict create]
  set text [power_table -instances [lmap name $names {dict get $::sta_cells $name}]]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)\s*$} $line -> \
        internal switching leakage total name]} {
      dict set powers [plain $name] $total
    }
  }
  foreach name $names {
    if {![dict exists $powers $name]} {
      puts "FAIL no power reported for $name"
      exit 1
    }
  }
  return $powers
}

set level_power ""
foreach line [split [power_table] "\n"] {
  regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> level_power
}
if {![string is double -strict $level_power]} {
  puts "FAIL no total in report_power"
  exit 1
}

# At the engine the tile instances carry no power of their own (their view has none), and the
# SRAMs come from their typical-only Liberty.
set sram_power 0.0
set tile_power_in_view 0.0
if {$level eq "engine"} {
  set srams {}
  set tiles {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeram7_256x256 { lappend srams $inst }
      ste_tile { lappend tiles $inst }
    }
  }
  dict for {name power} [instance_power $srams] {
    puts [format "hold buffers engine: SRAM %s %.3f mW (typical-only view, an estimate)" $name [expr {$power * 1e3}]]
    set sram_power [expr {$sram_power + $power}]
  }
  dict for {name power} [instance_power $tiles] {
    set tile_power_in_view [expr {$tile_power_in_view + $power}]
  }
}
puts [format "hold buffers %s: level power %.3f mW at TT (SRAMs %.3f mW, tile views %.3f mW), %d cells" \
  $level [expr {$level_power * 1e3}] [expr {$sram_power * 1e3}] [expr {$tile_power_in_view * 1e3}] $cells]
set buffer_power [instance_power $holds]

# Netlist walks
# Buffers and inverters are looked through, so a link counts as direct across repair buffers.
proc passes {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return [expr {[string match fakeram* $name] ? "sram" : "tile"}]
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(DHL|DLL)} $name]} {
    return latch
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

# first driver ahead of a cell's input A that is not a buffer: {kind iterm-or-port-name}
proc driver_of {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      break
    }
    set cell [$driver getInst]
    if {[passes $cell]} {
      set net [[$cell findITerm A] getNet]
      continue
    }
    return [list [kind $cell] $driver]
  }
  return {none {}}
}

# first loads behind a cell's output Y that are not buffers: {kind iterm-or-port-name} each
proc loads_of {inst} {
  set found {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[passes $cell]} {
        lappend nets [[$cell findITerm Y] getNet]
      } else {
        lappend found [list [kind $cell] $iterm]
      }
    }
  }
  return $found
}

proc scan_input {load} {
  lassign $load load_kind iterm
  set pin [expr {$load_kind in {register latch} ? [[$iterm getMTerm] getName] : ""}]
  return [expr {($load_kind eq "register" && $pin eq "SI") || ($load_kind eq "latch" && $pin eq "D")}]
}

# clock gate ahead of a register, or the root net for an ungated one
proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "root [$net getName]"
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    if {![passes $cell]} {
      return "root [$cell getName]"
    }
    set net [[$cell findITerm A] getNet]
  }
  return "none"
}

# Kinds of pin in the fan-out or fan-in cone through logic, which stops at registers, latches,
# gates, macros and ports. A cone is cut after this many nets.
set cone_limit 20000
set cut_cones 0

proc cone_kinds {seeds direction} {
  set kinds [dict create]
  set seen [dict create]
  set queue $seeds
  while {[llength $queue]} {
    set item [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    lassign $item item_kind object
    if {$item_kind ne "logic"} {
      dict set kinds $item_kind 1
      continue
    }
    if {[dict size $seen] > $::cone_limit} {
      incr ::cut_cones
      break
    }
    set cell [$object getInst]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$direction eq "forward" && [$iterm isOutputSignal]} {
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
          lappend queue [list port [$bterm getName]]
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend queue [list [kind [$load getInst]] $load]
          }
        }
      } elseif {$direction eq "backward" && [$iterm isInputSignal]} {
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          lappend queue [list [kind [$driver getInst]] $driver]
        } elseif {[llength [$net getBTerms]]} {
          lappend queue [list port [[lindex [$net getBTerms] 0] getName]]
        }
      }
    }
  }
  return [dict keys $kinds]
}

# Classes, in order of precedence: a link from a register output straight into a scan input
# (SI, or a lockup latch's D) is a scan link; otherwise a port, tile pin or SRAM pin in the cones
# on either side names the class; the rest are functional paths between registers.
set classes [list "scan link inside one clock-gate branch" "scan link between branches" \
  "tile port" "engine port" "SRAM pin" "functional path"]
set table [dict create]
foreach class $classes {
  dict set table $class [dict create count 0 area 0.0 power 0.0 direct 0 "clock tree" 0 routing 0 final 0]
}

set listing [open $work/hold_buffers_$level.tsv w]
puts $listing "instance\tcell\tstage\tclass\tdriver\tfirst_load\tarea_um2\tpower_uw\tclock_branches"
foreach inst $holds {
  set name [$inst getName]
  lassign [driver_of $inst] driver_kind driver
  set loads [loads_of $inst]
  set scan_loads {}
  foreach load $loads {
    if {[scan_input $load]} {
      lappend scan_loads $load
    }
  }
  set direct 1
  set branches {}
  if {$driver_kind in {register latch} && [llength $scan_loads]} {
    set start_branch [branch_of [$driver getInst]]
    set class "scan link inside one clock-gate branch"
    set branches [list $start_branch]
    foreach load $scan_loads {
      set end_branch [branch_of [[lindex $load 1] getInst]]
      lappend branches $end_branch
      if {$end_branch ne $start_branch} {
        set class "scan link between branches"
      }
    }
  } else {
    set ends [cone_kinds $loads forward]
    set starts [cone_kinds [list [list $driver_kind $driver]] backward]
    set touched [concat $ends $starts]
    set direct [expr {$driver_kind ne "logic" && [lsearch -exact [lmap load $loads {lindex $load 0}] logic] < 0}]
    if {$level eq "tile" && "port" in $touched} {
      set class "tile port"
    } elseif {$level eq "engine" && "tile" in $touched} {
      set class "tile port"
    } elseif {$level eq "engine" && "port" in $touched} {
      set class "engine port"
    } elseif {"sram" in $touched} {
      set class "SRAM pin"
    } else {
      set class "functional path"
    }
  }

  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set power [dict get $buffer_power [plain $name]]
  set stage [dict get $stage_of $name]
  set entry [dict get $table $class]
  dict incr entry count
  dict set entry area [expr {[dict get $entry area] + $area}]
  dict set entry power [expr {[dict get $entry power] + $power}]
  dict incr entry direct $direct
  dict incr entry $stage
  dict set table $class $entry

  set driver_name [expr {$driver_kind eq "port" || $driver_kind eq "none" ? $driver : \
    "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
  lassign [lindex $loads 0] load_kind load
  set load_name [expr {$load_kind eq "port" ? $load : "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
  puts $listing [format "%s\t%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%s" $name [$master getName] $stage $class \
    $driver_name $load_name $area [expr {$power * 1e6}] [join [lsort -unique $branches] ", "]]
}
close $listing
if {$cut_cones} {
  puts "hold buffers $level: $cut_cones cones cut after $cone_limit nets"
}

# Tables
proc print_table {title rows total_power} {
  puts "\n$title"
  puts [format "%-52s %8s %10s %10s %8s" class buffers "area um2" "power uW" share]
  set sums {0 0.0 0.0}
  foreach {class count area power} $rows {
    puts [format "%-52s %8d %10.2f %10.2f %7.3f%%" $class $count $area [expr {$power * 1e6}] \
      [expr {100.0 * $power / $total_power}]]
    lset sums 0 [expr {[lindex $sums 0] + $count}]
    lset sums 1 [expr {[lindex $sums 1] + $area}]
    lset sums 2 [expr {[lindex $sums 2] + $power}]
  }
  puts [format "%-52s %8d %10.2f %10.2f %7.3f%%" "all hold buffers" {*}[lrange $sums 0 1] \
    [expr {[lindex $sums 2] * 1e6}] [expr {100.0 * [lindex $sums 2] / $total_power}]]
  return $sums
}

set rows {}
puts "\nclass by the stage that added the buffer, and by link (direct: driver and loads are the path's ends, through buffers only)"
puts [format "%-52s %10s %8s %6s %8s" class "clock tree" routing final direct]
foreach class $classes {
  set entry [dict get $table $class]
  lappend rows $class [dict get $entry count] [dict get $entry area] [dict get $entry power]
  puts [format "%-52s %10d %8d %6d %8d" $class [dict get $entry "clock tree"] [dict get $entry routing] \
    [dict get $entry final] [dict get $entry direct]]
}
set sums [print_table "$level: share of the level's power, [format %.3f [expr {$level_power * 1e3}]] mW" $rows $level_power]
puts [format "RESULT %s hold_buffers %d area_um2 %.2f power_uw %.2f level_power_mw %.3f cells %d" $level \
  {*}[lrange $sums 0 1] [expr {[lindex $sums 2] * 1e6}] [expr {$level_power * 1e3}] $cells]

set summary [open $work/hold_buffers_$level.summary w]
puts $summary [list level_power $level_power cells $cells rows $rows]
close $summary

# Both levels, the tile's buffers sixteen times over
if {$level eq "engine"} {
  set tile_summary [require [setting CHECK_TILE_SUMMARY $work/hold_buffers_tile.summary]]
  set stream [open $tile_summary]
  set tile [read $stream]
  close $stream
  set copies [llength $tiles]
  set tile_power [dict get $tile level_power]
  set flat_power [expr {$level_power - $tile_power_in_view + $copies * $tile_power}]
  set flat_cells [expr {$cells + $copies * [dict get $tile cells]}]
  set flat_rows {}
  foreach {class count area power} $rows {tile_class tile_count tile_area tile_buffer_power} [dict get $tile rows] {
    if {$class ne $tile_class} {
      puts "FAIL class order differs in $tile_summary"
      exit 1
    }
    lappend flat_rows "$class, tiles x$copies" [expr {$copies * $tile_count}] [expr {$copies * $tile_area}] \
      [expr {$copies * $tile_buffer_power}]
    lappend flat_rows "$class, engine" $count $area $power
  }
  set sums [print_table [format "engine and %d tiles: share of %.3f mW (engine level %.3f mW with SRAMs, tiles %d x %.3f mW), %d cells" \
    $copies [expr {$flat_power * 1e3}] [expr {($level_power - $tile_power_in_view) * 1e3}] $copies \
    [expr {$tile_power * 1e3}] $flat_cells] $flat_rows $flat_power]
  puts [format "RESULT flat hold_buffers %d area_um2 %.2f power_uw %.2f flat_power_mw %.3f cells %d cell_share %.2f%%" \
    {*}[lrange $sums 0 1] [expr {[lindex $sums 2] * 1e6}] [expr {$flat_power * 1e3}] $flat_cells \
    [expr {100.0 * [lindex $sums 0] / $flat_cells}]]
}
