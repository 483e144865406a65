# Placed database against legality and supply connection
# Usage: openroad -exit -no_init scripts/check_placed.tcl, with PLACED_ODB set

set misses 0

proc verdict {name ok detail} {
  global misses
  if {$ok} {
    puts "check_placed: pass $name: $detail"
  } else {
    puts "check_placed: FAIL $name: $detail"
    incr misses
  }
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# legal placement
if {[catch {check_placement} message]} {
  verdict placement_legal 0 $message
} else {
  verdict placement_legal 1 "check_placement is clean"
}

# macros inside the core, on the manufacturing grid, not overlapping
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_faults {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend macro_faults "[$inst getName] off the grid"
  }
  if {![$inst isFixed]} {
    lappend macro_faults "[$inst getName] not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && \
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
verdict macros [expr {![llength $macro_faults]}] \
  "[llength $macros] macros, [llength $macro_faults] faults [lrange $macro_faults 0 4]"

# every supply pin on a supply net
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {![llength $open_supply]}] \
  "[llength $open_supply] supply pins off their net [lrange $open_supply 0 4]"

# each supply net in one piece
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[catch {check_power_grid -net $name} message]} {
    verdict grid_$name 0 $message
  } else {
    verdict grid_$name 1 "check_power_grid is clean"
  }
}

if {$misses} {
  puts "check_placed: $misses misses"
  exit 1
}
puts "check_placed: all checks met"
