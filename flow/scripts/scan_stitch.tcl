# Scan chains stitched by location

# Chain i takes the i-th of four vertical strips, runs north through its west half and back
# south through its east half, so that it starts and ends near its scan pins on the south edge.

set block [ord::get_db_block]
set db [ord::get_db]
set chains 4

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set strips {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend strips [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
}

# registers known after a reset
# In functional mode the last register of a chain drives scan_out, which must be known in every
# cycle after a reset. An active-low reset (Yosys names them $_SDFF_PN and $_SDFFE_PN) is not
# enough on its own, because the gather output registers reset to 0 but load the unwritten x
# buffer (Tile R5). So we spread unknown values from the payload inputs and from the registers
# without a reset through the logic, and a chain ends only on a register that they never reach
# at D or CLK. A register without a reset is known too if its D comes from a control input
# through buffers only, as the reset port register does.
set control_inputs {clk rst_n bc_valid wt_load ga_req scan_en test_mode}

set unknown_nets {}
foreach bterm [$block getBTerms] {
  set port [regsub {\[.*} [$bterm getName] {}]
  if {[$bterm getIoType] eq "INPUT" && [lsearch -exact $control_inputs $port] < 0 && [$bterm getNet] ne "NULL"} {
    lappend unknown_nets [$bterm getNet]
  }
}

foreach item $flops {
  set inst [lindex $item 0]
  if {[regexp {\$_SDFFE?_PN} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [regsub {\[.*} [$bterm getName] {}]
    }
  }
  if {[lsearch -exact $control_inputs $port] < 0} {
    set unknown([$inst getName]) 1
    lappend unknown_nets [[$inst findITerm QN] getNet]
  }
}

while {[llength $unknown_nets]} {
  set net [lindex $unknown_nets end]
  set unknown_nets [lreplace $unknown_nets end end]
  if {$net eq "NULL" || [info exists reached([$net getId])]} {
    continue
  }
  set reached([$net getId]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend unknown_nets [$pin getNet]
        }
      }
    } elseif {[lsearch -exact {D CLK} [[$iterm getMTerm] getName]] >= 0 && ![info exists unknown([$inst getName])]} {
      set unknown([$inst getName]) 1
      lappend unknown_nets [[$inst findITerm QN] getNet]
    }
  }
}

# chain tails
# The known registers sit at the control pins in the middle of the south edge, so each chain
# takes the one nearest its south-east corner from any strip, before any chain is stitched.
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lindex $strips $chain]
  set end_x [lindex [lindex $strip end] 1]
  set end_y [tcl::mathfunc::min {*}[lmap item $strip {lindex $item 2}]]
  set best ""
  for {set source 0} {$source < $chains} {incr source} {
    set index 0
    foreach item [lindex $strips $source] {
      if {![info exists unknown([[lindex $item 0] getName])]} {
        set distance [expr {abs([lindex $item 1] - $end_x) + abs([lindex $item 2] - $end_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $source $index]
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "scan_stitch: no register known after a reset left for chain $chain to end on"
  }
  lassign $best distance source index
  lappend tails [lindex $strips $source $index]
  lset strips $source [lreplace [lindex $strips $source] $index $index]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lindex $strips $chain]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend south [lindex $tails $chain]
  set strip [concat $north $south]

  # scan_in gets the port buffer that buffer_ports gave the other inputs before the chain existed
  set first [lindex [lindex $north 0] 0]
  set input_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  [$input_buffer findITerm Y] connect $previous
  lassign [$first getLocation] x y
  $input_buffer setLocation $x $y
  $input_buffer setPlacementStatus PLACED

  # shift path through the strip
  foreach item [concat $north $south] {
    set inst [lindex $item 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low, so the tie goes and a buffer from the last flop drives the port
  # (or the port buffer that the tie fed).
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set port_net [[[$driver getInst] findITerm A] getNet]
    set driver [$port_net getFirstOutput]
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName], not by a tie"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set last [lindex [lindex $south end] 0]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "scan_stitch: chain $chain has [llength $strip] flops and ends on [$last getName]"
}
