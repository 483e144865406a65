# Stream port registers of the core clock, balanced on their clock arrival
#
# Sign-off holds the stream ports' registers within 50 ps of their mean clock arrival. One that
# comes early gets delay buffers at its clock pin (in Engine R2 the m_axis_tlast register was 79 ps
# ahead on the extracted layout); a late one is only reported. The clock tree stage calls this on
# estimated wires, the ECO stage again on extracted ones.

proc port_registers {bterm} {
  set registers [dict create]
  set nets [list [$bterm getNet]]
  set seen [dict create]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $forward} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[$master isSequential]} {
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
          dict set registers "[$inst getName]/CLK" $clock
        }
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next getSigType] in {POWER GROUND} || [$next getNet] eq "NULL"} {
          continue
        }
        if {($forward && [$next isOutputSignal]) || (!$forward && [$next isInputSignal])} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $registers
}

proc balance_port_registers {prefix stage_delay} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  set port_iterms [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match s_axis_* $name] || [string match m_axis_* $name]} {
      set port_iterms [dict merge $port_iterms [port_registers $bterm]]
    }
  }
  set port_clock_pins [dict keys $port_iterms]
  set sum 0.0
  foreach pin $port_clock_pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  set port_mean [expr {$sum / [llength $port_clock_pins]}]
  set port_delays 0
  foreach pin $port_clock_pins {
    set early [expr {$port_mean - [get_property [get_pins $pin] arrival_max_rise]}]
    if {$early > 30.0} {
      set stages [expr {int(round(($early - 10.0) / $stage_delay))}]
      set iterm [dict get $port_iterms $pin]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set name "${prefix}[incr port_delays]"
        set inst [odb::dbInst_create $block $delay_master $name]
        set output [odb::dbNet_create $block "${name}_clk"]
        $output setSigType CLOCK
        set net [$iterm getNet]
        $iterm disconnect
        $iterm connect $output
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        set box [$iterm getBBox]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
      }
      puts [format "port registers: %s %.1f ps early, %d delay stages" $pin $early $stages]
    } elseif {$early < -30.0} {
      puts [format "port registers: %s %.1f ps late" $pin [expr {-$early}]]
    }
  }
  puts [format "port registers: %d stream port registers, mean clock arrival %.1f ps" \
    [llength $port_clock_pins] $port_mean]
  return $port_delays
}
