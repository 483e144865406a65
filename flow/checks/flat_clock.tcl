# Clock insertion delay and skew across the engine and its tiles, from the corner entry

source [file join [file dirname [info script]] flat_load.tcl]

set insertion_limit 600.0
set skew_limit 100.0
set tile_skew_limit 80.0
set misses 0

proc verdict {ok text} {
  global misses
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr misses
  }
}

# {count earliest latest mean earliest_name latest_name} of a list of {arrival name}
proc spread {samples} {
  set sorted [lsort -real -index 0 $samples]
  set sum 0.0
  foreach sample $sorted {
    set sum [expr {$sum + [lindex $sample 0]}]
  }
  return [list [llength $sorted] [lindex $sorted 0 0] [lindex $sorted end 0] \
    [expr {$sum / [llength $sorted]}] [lindex $sorted 0 1] [lindex $sorted end 1]]
}

# Insertion is the late arrival of the rising edge at a clock pin, without the OCV derates,
# counted from the arrival at the clk port. The port driver that the SDC sets is included.
unset_timing_derate
set origin [get_property [[sta::top_instance] find_pin clk] arrival_max_rise]
puts "flat clock: insertion = late rising arrival at each flop's clock pin minus that at the clk port,\
  nominal delays at the $corner corner (5% derates removed), port driver of the SDC included"

# flop arrivals by clock, and by tile instance for clk
set unclocked {}
foreach clock {clk pclk} {
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    # The SRAMs are registers to the timer, but no flops: their clock pins are reported below.
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_256x256"} {
      continue
    }
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend unclocked $name
      continue
    }
    set sample [list [expr {$arrival - $origin}] $name]
    set part top
    regexp {^g_tile\[(\d+)\]\.u_tile/} $name -> part
    lappend flops($clock) $sample
    lappend flops($clock,$part) $sample
  }
}
foreach clock {clk pclk} {
  if {![info exists flops($clock)]} {
    puts "FAIL no flop is clocked by $clock"
    exit 1
  }
}

# SRAM clock pins
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  lappend srams [list [expr {[get_property $pin arrival_max_rise] - $origin}] [get_full_name $pin]]
}

# table by part of the hierarchy
puts [format "%-8s %7s %9s %9s %9s %7s" part flops earliest latest mean skew]
set parts [lsort -dictionary [lmap key [array names flops clk,*] {lindex [split $key ,] 1}]]
foreach part $parts {
  lassign [spread $flops(clk,$part)] count earliest latest mean
  set tile_skew($part) [expr {$latest - $earliest}]
  puts [format "%-8s %7d %9.1f %9.1f %9.1f %7.1f" $part $count $earliest $latest $mean $tile_skew($part)]
}
lassign [spread $flops(clk)] count earliest latest mean earliest_name latest_name
set skew [expr {$latest - $earliest}]
puts [format "%-8s %7d %9.1f %9.1f %9.1f %7.1f" all $count $earliest $latest $mean $skew]
puts "earliest flop: $earliest_name"
puts "latest flop: $latest_name"
if {[info exists srams]} {
  lassign [spread $srams] sram_count sram_earliest sram_latest sram_mean
  set advance [expr {$mean - $sram_mean}]
  puts [format "SRAM clock pins, reported only: %d, %.1f to %.1f ps, mean %.1f ps %s the mean flop" \
    $sram_count $sram_earliest $sram_latest [expr {abs($advance)}] [expr {$advance >= 0 ? "ahead of" : "after"}]]
}
lassign [spread $flops(pclk)] pclk_count pclk_earliest pclk_latest
puts [format "pclk, reported only: %d flops, %.1f to %.1f ps, skew %.1f ps" \
  $pclk_count $pclk_earliest $pclk_latest [expr {$pclk_latest - $pclk_earliest}]]

# limits
verdict [expr {![llength $unclocked]}] "[llength $unclocked] flops see no clock edge [lrange $unclocked 0 4]"
verdict [expr {$latest <= $insertion_limit}] \
  [format "insertion %.1f ps, limit %.0f ps" $latest $insertion_limit]
verdict [expr {$skew <= $skew_limit}] \
  [format "skew across the hierarchy %.1f ps, limit %.0f ps" $skew $skew_limit]
set worst_tile ""
foreach part $parts {
  if {$part ne "top" && ($worst_tile eq "" || $tile_skew($part) > $tile_skew($worst_tile))} {
    set worst_tile $part
  }
}
if {$worst_tile eq ""} {
  puts "FAIL no tile flop is clocked by clk"
  incr misses
} else {
  verdict [expr {$tile_skew($worst_tile) <= $tile_skew_limit}] \
    [format "skew within a tile %.1f ps (tile %s), limit %.0f ps" $tile_skew($worst_tile) $worst_tile $tile_skew_limit]
}

if {$misses} {
  puts "flat clock: $misses misses"
  exit 1
}
puts "flat clock: all limits met"
