# Port slacks of a block's Liberty view against its final layout, at one corner and mode

set started [clock milliseconds]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
  return $default
}

proc require {path} {
  if {![file readable $path]} {
    puts "FAIL input missing: $path"
    exit 1
  }
  return $path
}

set side [setting VIEW_CHECK_SIDE]
set level [setting VIEW_CHECK_LEVEL]
set corner [setting VIEW_CHECK_CORNER]
set mode [setting VIEW_CHECK_MODE]
set work [setting VIEW_CHECK_WORK]/$level/${mode}_$corner
set tolerance 5.0
if {$side ni {layout view} || $level ni {ste_tile ste_engine} || $corner ni {SS TT FF} || $mode ni {func shift}} {
  puts "FAIL unknown side, level, corner or mode: $side $level $corner $mode"
  exit 1
}
set view_corner [dict get {SS slow TT typical FF fast} $corner]
set label "$level $mode $corner"
file mkdir $work

# The wrapper's constraints: the views' own SDC of the mode, or with "own" the one that the
# layout session writes
set wrapper_sdc [setting VIEW_CHECK_VIEW_SDC own]
if {$wrapper_sdc eq "own"} {
  set wrapper_sdc $work/${level}_$mode.sdc
} else {
  require $wrapper_sdc
}

# cell libraries of this corner
# RVT buffers are the engine's port drivers. The SRAM has a typical view only, and the engine
# SDC derates it.
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
set cell_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $cell_libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $cell_libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $cell_libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $cell_libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $cell_libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $cell_libs/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $cell_libs/fakeram7_256x256.lib

# Runs a reading step and stops on any warning it gives, such as a name that matches nothing
proc strictly {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    puts "FAIL $label: $message"
    exit 1
  }
  set warnings [regexp -all -line -inline {^Warning.*$} $output]
  if {[llength $warnings]} {
    puts "FAIL $label gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
    exit 1
  }
}

# {port direction setup hold} for every port but the clock sources, "-" where no path is timed
proc port_slacks {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $sources || $direction in {power ground}} {
      continue
    }
    if {$direction ni {input output}} {
      puts "FAIL port $name is $direction, which the check does not time"
      exit 1
    }
    set ends_at [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list $name $direction]
    foreach path_delay {max min} {
      set worst -
      foreach end [find_timing_paths $ends_at $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "-" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend row $worst
    }
    lappend rows $row
  }
  return $rows
}

proc write_rows {path rows} {
  set file [open $path w]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
}

proc read_rows {path} {
  set file [open [require $path]]
  set rows {}
  foreach line [split [string trim [read $file]] \n] {
    lappend rows [split $line \t]
  }
  close $file
  return $rows
}

proc session_end {} {
  global label side started
  set peak ?
  catch {
    set file [open /proc/self/status]
    regexp -line {^VmHWM:\s+(\d+) kB} [read $file] -> kilobytes
    close $file
    set peak [format %.2f [expr {$kilobytes / 1048576.0}]]
  }
  puts [format "view check: %s, %s session %.0f s, peak memory %s GB" $label $side \
    [expr {([clock milliseconds] - $started) / 1000.0}] $peak]
}

if {$side eq "layout"} {
  set odb [require [setting VIEW_CHECK_ODB]]
  set spef [require [setting VIEW_CHECK_SPEF]]
  set sdc [require [setting VIEW_CHECK_SDC]]

  # The engine is timed with its tiles as their Liberty views, as sign-off times it.
  if {$level eq "ste_engine"} {
    read_liberty [require [setting VIEW_CHECK_TILE_VIEW_DIR]/ste_tile_$view_corner.lib]
  }
  read_db $odb
  set blocks {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock] && [llength [get_cells -quiet -filter "ref_name == [$master getName]" *]]} {
        lappend blocks [$master getName]
      }
    }
  }
  foreach block $blocks {
    if {![llength [get_lib_cells -quiet */$block]]} {
      puts "FAIL $block has no Liberty view at the $corner corner"
      exit 1
    }
  }
  puts "view check: $label, layout $odb, macros timed by Liberty: [expr {[llength $blocks] ? [lsort $blocks] : "none"}]"

  # Drivers without parasitics must be ones that drive nothing, such as the tree's dummy loads.
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  set bare {}
  set section {}
  foreach line [split $listing \n] {
    if {[regexp {^Found \d+ (\w+)} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set driver [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    if {$section eq "partially" || [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    puts "FAIL [llength $bare] loaded nets without parasitics, for example [lrange $bare 0 4]"
    exit 1
  }

  # project constraints of the mode, against the built tree
  set ::clock_tree_built 1
  set ::env([dict get {ste_tile STE_MODE ste_engine ENGINE_MODE} $level]) $mode
  strictly "layout constraints" {
    read_sdc $sdc
  }
  write_sdc -no_timestamp $work/${level}_$mode.sdc

  # Budgets count from a register clock pin inside the block. Its arrivals at this corner let
  # the wrapper give the same budgets as plain numbers.
  set file [open [require $wrapper_sdc]]
  set text [read $file]
  close $file
  set rows {}
  foreach name [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} $text]] {
    regexp {\{([^\}]*)\}} $name -> name
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts "FAIL reference pin $name of $wrapper_sdc is not in the layout"
      exit 1
    }
    set row [list $name]
    foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
      set arrival [get_property $pin $property]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        puts "FAIL reference pin $name has no clock arrival ($property $arrival)"
        exit 1
      }
      lappend row $arrival
    }
    lappend rows $row
    puts [format "view check: reference pin %s arrives %.2f ps late, %.2f ps early" {*}[lrange $row 0 2]]
  }
  write_rows $work/reference.tsv $rows

  set ports {}
  foreach port [get_ports *] {
    lappend ports [list [get_full_name $port] [get_property $port direction]]
  }
  write_rows $work/ports.tsv $ports
  set rows [port_slacks]
  write_rows $work/layout.tsv $rows
  puts "view check: $label, [llength $rows] ports timed on the layout, written to $work/layout.tsv"
  session_end
  exit 0
}

# One-instance wrapper with the block's own port names, so that its constraints apply unchanged
set view [require [setting VIEW_CHECK_VIEW_DIR]/${level}_$view_corner.lib]
read_liberty $view
set ports {}
set supplies {}
foreach row [read_rows $work/ports.tsv] {
  lassign $row name direction
  if {$direction in {power ground}} {
    lappend supplies $name
    continue
  }
  lappend ports $name
  set base $name
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  set directions($base) $direction
  if {$base ne $name} {
    lappend bits($base) $bit
  }
}
set declarations {}
set connections {}
foreach base [lsort [array names directions]] {
  if {[info exists bits($base)]} {
    set range [lsort -integer $bits($base)]
    lappend declarations "  $directions($base) \[[lindex $range end]:[lindex $range 0]\] $base"
  } else {
    lappend declarations "  $directions($base) $base"
  }
  lappend connections "    .$base\($base\)"
}
set wrapper ${level}_wrapper
set file [open $work/$wrapper.v w]
puts $file "// One instance of $level, written by flow/checks/view_check.tcl"
puts $file "module $wrapper (\n  [join [lsort [array names directions]] ",\n  "]\n);"
puts $file "[join $declarations ";\n"];\n"
puts $file "  $level u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $file
strictly "wrapper netlist" {
  read_verilog $work/$wrapper.v
  link_design $wrapper
}
# The view may list the supply ports as pins, which stay open.
set extra {}
foreach pin [get_pins u_block/*] {
  set name [get_property $pin lib_pin_name]
  if {$name ni $ports && $name ni $supplies} {
    lappend extra $name
  }
}
if {[llength $extra] || [llength [get_pins u_block/*]] < [llength $ports]} {
  puts "FAIL the view's pins and the layout's ports differ: [llength $extra] pins not in the layout [lrange $extra 0 4]"
  exit 1
}

# Each budget that counts from a register clock pin gets that pin's arrival at this corner in
# the layout, late for -max and early for -min, as the timer takes it there.
foreach row [read_rows $work/reference.tsv] {
  lassign $row name max_rise min_rise max_fall min_fall
  dict set arrivals $name [dict create max,rise $max_rise min,rise $min_rise max,fall $max_fall min,fall $min_fall]
}
set file [open [require $wrapper_sdc]]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set lines {}
set resolved 0
foreach line [split $text \n] {
  if {[regexp {^\s*current_design\M} $line]} {
    continue
  }
  if {![regexp -- {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line \
        -> command direction value before pin after]} {
    lappend lines $line
    continue
  }
  set edge [expr {[string match "*-clock_fall*" $before] ? "fall" : "rise"}]
  set options "$before $after"
  set sides {}
  foreach side_name {max min} {
    if {[regexp -- "-$side_name\\M" $options]} {
      lappend sides $side_name
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set options [string trim [regsub -all -- {-(max|min|add_delay)\M} $options ""]]
  foreach side_name $sides {
    set arrival [dict get $arrivals $pin $side_name,$edge]
    set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    lappend lines [format "%s %.4f -%s -add_delay %s" $command $delay $side_name $options]
  }
  incr resolved
}
set file [open $work/wrapper.sdc w]
puts $file "# $wrapper_sdc with numeric budgets at $corner, written by flow/checks/view_check.tcl"
puts $file [join $lines \n]
close $file
puts "view check: $label, wrapper constraints from $wrapper_sdc, $resolved budgets resolved at $corner"
strictly "wrapper constraints" {
  read_sdc $work/wrapper.sdc
}

# layout against view, port by port
foreach row [port_slacks] {
  dict set view_rows [lindex $row 0] $row
}
set layout_rows [read_rows $work/layout.tsv]
set agreed 0
set differ {}
set table {}
foreach row $layout_rows {
  lassign $row name direction layout_setup layout_hold
  if {![dict exists $view_rows $name]} {
    puts "FAIL port $name of the layout is not timed in the wrapper"
    exit 1
  }
  lassign [dict get $view_rows $name] - - view_setup view_hold
  set port_agrees 1
  foreach check {setup hold} layout_slack [list $layout_setup $layout_hold] view_slack [list $view_setup $view_hold] {
    if {$layout_slack eq "-" && $view_slack eq "-"} {
      set difference 0.0
    } elseif {$layout_slack eq "-" || $view_slack eq "-"} {
      set difference one_side
    } else {
      set difference [expr {$view_slack - $layout_slack}]
    }
    lappend table [list $name $direction $mode $corner $check $layout_slack $view_slack $difference]
    if {$difference eq "one_side" || abs($difference) > $tolerance} {
      set order [expr {$difference eq "one_side" ? 1e30 : abs($difference)}]
      lappend differ [list $name $check $layout_slack $view_slack $difference $order]
      set port_agrees 0
    }
  }
  incr agreed $port_agrees
}
write_rows $work/compare.tsv $table

proc slack_text {slack} {
  expr {$slack eq "-" ? "no path" : [format "%.2f ps" $slack]}
}
foreach item [lsort -real -decreasing -index 5 $differ] {
  lassign $item name check layout_slack view_slack difference
  set text [expr {$difference eq "one_side" ? "timed on one side only" : [format "view %+.2f ps" $difference]}]
  puts "DIFF $name $mode $corner $check: layout [slack_text $layout_slack], view [slack_text $view_slack], $text"
}
session_end
set compared [llength $layout_rows]
if {[llength $differ]} {
  puts "FAIL $label: [expr {$compared - $agreed}] of $compared ports differ by more than $tolerance ps, $agreed agree ($view)"
  exit 1
}
puts "PASS $label: all $compared ports agree within $tolerance ps ($view)"
