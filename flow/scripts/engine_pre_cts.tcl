# Engine scan chains and the clock trunk and H-tree of the core clock

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set script_dir [file dirname [info script]]

# scan chains
# The chains' port wires run up to 760 um, so the stitched nets get the placement's buffering.
source [file join $script_dir engine_scan_stitch.tcl]
estimate_parasitics -placement
repair_design_helper
detailed_placement

# The tree builder and the repair after it estimate clock wires as M5, where the platform's
# default (51 ohm/um) is nearly three times too high.
set_wire_rc -clock -layer M5

set ::trunk_buffer BUFx24_ASAP7_75t_SL
set ::clock_buffer BUFx16f_ASAP7_75t_SL
set ::delay_buffer BUFx4f_ASAP7_75t_SL
set ::clock_cells {}
set ::trunk_nets {}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A buffer at (x, y) in um, driven from net input, drives a new net of the given name.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  lappend ::clock_cells $inst
  return $output
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# sinks of the core clock
set clock_net [[$block findBTerm clk] getNet]
set tile_pins {}
set sram_pins {}
set gate_pins {}
set flop_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    error "engine_pre_cts: the core clock net has a driver, [[$iterm getInst] getName]"
  }
  set master [[$iterm getInst] getMaster]
  set master_name [$master getName]
  if {$master_name eq "ste_tile"} {
    lappend tile_pins $iterm
  } elseif {[string match fakeram* $master_name]} {
    lappend sram_pins $iterm
  } elseif {[string match ICG* $master_name]} {
    lappend gate_pins $iterm
  } elseif {[$master isSequential]} {
    lappend flop_pins $iterm
  } else {
    error "engine_pre_cts: $master_name [[$iterm getInst] getName] on the core clock"
  }
}
puts "engine_pre_cts: core clock has [llength $tile_pins] tile, [llength $sram_pins] SRAM,\
  [llength $gate_pins] clock gate and [llength $flop_pins] flop pins"
if {[llength $tile_pins] != 16} {
  error "engine_pre_cts: expected 16 tile clock pins"
}

# columns
# Tile t sits in column t / 2, even tiles north of the band and odd tiles south of it.
set columns {}
for {set column 0} {$column < 8} {incr column} {
  set north [$block findInst "g_tile\\\[[expr {2 * $column}]\\\].u_tile"]
  set south [$block findInst "g_tile\\\[[expr {2 * $column + 1}]\\\].u_tile"]
  if {$north eq "NULL" || $south eq "NULL"} {
    error "engine_pre_cts: tiles of column $column not found"
  }
  lappend columns [lindex [pin_centre [$north findITerm clk]] 0]
}

# The band lies between the tile rows, and the SRAM row fills its middle, so the H-tree runs in
# the logic strips above and below the SRAMs.
set band_south [expr {[[[$block findInst "g_tile\\\[1\\\].u_tile"] getBBox] yMax] / double($dbu)}]
set band_north [expr {[[[$block findInst "g_tile\\\[0\\\].u_tile"] getBBox] yMin] / double($dbu)}]
set sram_south 1e9
set sram_north 0
foreach iterm $sram_pins {
  set box [[$iterm getInst] getBBox]
  set sram_south [expr {min($sram_south, [$box yMin] / double($dbu))}]
  set sram_north [expr {max($sram_north, [$box yMax] / double($dbu))}]
}
set strip_y [dict create \
  south [expr {($band_south + $sram_south) / 2.0}] \
  north [expr {($sram_north + $band_north) / 2.0}]]
set band_middle [expr {($band_south + $band_north) / 2.0}]
set centre_x [expr {([lindex $columns 3] + [lindex $columns 4]) / 2.0}]
puts [format "engine_pre_cts: band %.2f to %.2f um, strips at %.2f and %.2f um, centre at %.2f um" \
  $band_south $band_north [dict get $strip_y south] [dict get $strip_y north] $centre_x]

# The inputs of the core clock move from the port net to the trunk's first buffer.
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# trunk
# From the lower-left corner up the west margin to the middle of the band, then east along it
# to the centre. The trunk and H-tree nets go to M6 and M7 (see below), so a buffer drives about
# 200 um of wire. The buffer on the band's axis stands in the logic channel between the first
# pair of SRAMs.
set boxes {}
foreach iterm $sram_pins {
  set box [[$iterm getInst] getBBox]
  lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set boxes [lsort -real -index 0 $boxes]
set channel_x ""
foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
  if {[lindex $east 0] - [lindex $west 1] > 20.0} {
    set channel_x [expr {([lindex $west 1] + [lindex $east 0]) / 2.0}]
    break
  }
}
if {$channel_x eq ""} {
  error "engine_pre_cts: no logic channel between the SRAMs"
}

set net [clock_buffer clk_trunk_0 $::trunk_buffer 3.0 3.0 $clock_net]
lappend ::trunk_nets $net
set net [clock_buffer clk_trunk_1 $::trunk_buffer 3.0 $band_middle $net]
lappend ::trunk_nets $net
set net [clock_buffer clk_trunk_2 $::trunk_buffer $channel_x $band_middle $net]
lappend ::trunk_nets $net
set centre [clock_buffer clk_centre $::trunk_buffer $centre_x $band_middle $net]
lappend ::trunk_nets $centre

# H-tree
# The centre drives one tree in each strip, of a root, two halves and four quarters, so every
# quarter node is three buffers and the same wire from the centre. A quarter node feeds the two
# columns on either side of it.
set column_nodes [dict create]
foreach side {north south} {
  set y [dict get $strip_y $side]
  set root [clock_buffer clk_${side} $::trunk_buffer $centre_x $y $centre]
  lappend ::trunk_nets $root
  foreach half {0 1} {
    set half_columns [lrange $columns [expr {4 * $half}] [expr {4 * $half + 3}]]
    set half_x [expr {([lindex $half_columns 0] + [lindex $half_columns 3]) / 2.0}]
    set half_net [clock_buffer clk_${side}_h${half} $::trunk_buffer $half_x $y $root]
    lappend ::trunk_nets $half_net
    foreach quarter {0 1} {
      set pair [lrange $half_columns [expr {2 * $quarter}] [expr {2 * $quarter + 1}]]
      set quarter_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
      set quarter_net [clock_buffer clk_${side}_q[expr {2 * $half + $quarter}] $::trunk_buffer \
        $quarter_x $y $half_net]
      foreach member {0 1} {
        dict set column_nodes $side [expr {4 * $half + 2 * $quarter + $member}] $quarter_net
      }
    }
  }
}

# column branches
# Each quarter node drives its two tiles' clock pins directly, and the top's own sinks through a
# delay chain and a register node in each column. The chain makes up for the tile's own
# insertion, which the top's registers would otherwise miss, and engine_post_cts.tcl trims it
# on the built tree. The register node drives the clock gates, the SRAMs through one buffer, and
# one tap net on which the tree builder grows the ungated registers' tree. The gates' own trees
# are about as deep as the tap's, and the SRAMs come out ahead of the registers that drive them.
set initial_delay 2
set ::regions {}
foreach side {north south} {
  set y [dict get $strip_y $side]
  for {set column 0} {$column < 8} {incr column} {
    set x [lindex $columns $column]
    set region "${side}_$column"
    set node [dict get $column_nodes $side $column]

    set tile [expr {$side eq "north" ? 2 * $column : 2 * $column + 1}]
    set tile_inst [$block findInst "g_tile\\\[$tile\\\].u_tile"]

    # A buffer at the tile's clock pin keeps the pin's slew low. Driven straight from the quarter
    # node over about 100 um of narrow wire, the tile pins had 67 to 96 ps of slew at TT in Engine
    # R2, against 60.
    set tile_pin [$tile_inst findITerm clk]
    lassign [pin_centre $tile_pin] pin_x pin_y
    $tile_pin connect [clock_buffer clk_${region}_pin $::clock_buffer $pin_x $pin_y $node]

    set net $node
    for {set stage 0} {$stage < $initial_delay} {incr stage} {
      set net [clock_buffer clk_${region}_d$stage $::delay_buffer $x $y $net]
    }
    set register_node [clock_buffer clk_${region}_reg $::clock_buffer $x $y $net]
    set tap [clock_buffer clk_${region}_tap $::clock_buffer $x $y $register_node]
    dict set ::regions $region [dict create tile $tile_inst node $node register_node $register_node \
      tap $tap sram {} x $x y $y]
  }
}

set ::columns $columns
set ::band_middle $band_middle
proc region_of {iterm} {
  lassign [pin_centre $iterm] x y
  set side [expr {$y >= $::band_middle ? "north" : "south"}]
  set best 0
  for {set column 1} {$column < 8} {incr column} {
    if {abs($x - [lindex $::columns $column]) < abs($x - [lindex $::columns $best])} {
      set best $column
    }
  }
  return "${side}_$best"
}

# clock gates split by region
# A gate whose registers lie in several regions gets a copy in each further region, at the centre
# of that region's registers and with the same enables. Each copy then drives a short local tree
# from its own register node. With one gate and a long tree, the weight root's data registers
# came 190 ps after their neighbours.
proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set copies 0
foreach gate_pin $gate_pins {
  set gate [$gate_pin getInst]
  set gated [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      dict lappend groups [region_of $iterm] $iterm
    }
  }
  set regions [lsort [dict keys $groups]]
  lassign [centre_of [dict get $groups [lindex $regions 0]]] x y
  $gate setLocation [um $x] [um $y]
  foreach region [lrange $regions 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$region"]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_$region"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm [dict get $groups $region] {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centre_of [dict get $groups $region]] x y
    $copy setLocation [um $x] [um $y]
    $copy setPlacementStatus PLACED
    lappend gate_pins [$copy findITerm CLK]
    incr copies
  }
}
puts "engine_pre_cts: $copies copies of clock gates in further regions"

# sinks onto the branches
foreach iterm $flop_pins {
  $iterm connect [dict get $::regions [region_of $iterm] tap]
}
foreach iterm $gate_pins {
  $iterm connect [dict get $::regions [region_of $iterm] register_node]
}
foreach iterm $sram_pins {
  set region [region_of $iterm]
  set sram_net [dict get $::regions $region sram]
  if {$sram_net eq ""} {
    lassign [pin_centre $iterm] x y
    set sram_net [clock_buffer clk_${region}_sram $::clock_buffer $x $y \
      [dict get $::regions $region register_node]]
    dict set ::regions $region sram $sram_net
  }
  $iterm connect $sram_net
}

# The trunk and the H-tree down to the halves keep two to three times the minimum spacing, which
# lowers their coupling, at minimum width. Extraction (one width a layer in the kit's rules) gives
# a wide wire the resistance of a narrow one, and the resistance-aware global route kept the wide
# nets on M4 and M5, where Engine R4's detailed route took them down to M2 under the M5 straps'
# via stacks (about 36 ohm/um). At minimum width the same global route puts all of them on M6
# and M7 (12 ohm/um).
create_ndr -name clock_trunk -spacing {M4:M5 0.072 M6:M7 0.064}
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Supplies first: global_connect skips a do-not-touch instance, which left the ten trunk buffers'
# supply pins on no net in Engine R2.
global_connect

# No repair may buffer these nets or resize their buffers. The estimates see them as M5 wire,
# and in Engine R1 the tree builder's net repair put five small repeaters on the trunk and the
# H-tree, about 100 ps of insertion. engine_post_cts.tcl checks that each net is as built.
foreach net $::trunk_nets {
  $net setDoNotTouch 1
  set driver [[$net getFirstOutput] getInst]
  $driver setDoNotTouch 1
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  set ::trunk_pair([$driver getName]) $loads
}

# The tree builder grows trees on the tap nets, behind every clock gate and on pclk only. Our
# trunk and branches stay as they are.
set tree_nets {}
foreach region [dict keys $::regions] {
  lappend tree_nets [[dict get $::regions $region tap] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
# The names go in braces as they stand, since the builder splits the string and looks each up.
# The builder's net repair is left out: it stops on the do-not-touch trunk nets (RSZ-3006), and
# the leaf nets that it builds are short.
set ::cts_arguments [string map {-repair_clock_nets ""} $::env(CTS_ARGS)]
set ::env(CTS_ARGS) "$::cts_arguments -clk_nets {[join $tree_nets]}"
puts "engine_pre_cts: [llength $::clock_cells] trunk and branch buffers, trees on [llength $tree_nets] nets"
