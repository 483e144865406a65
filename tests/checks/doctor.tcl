# Bad copies of a database for tests/checks/run.sh, one fault each (DOCTOR_CASE)

set root [file normalize [file join [file dirname [info script]] ../..]]
set case $::env(DOCTOR_CASE)
read_db $::env(DOCTOR_IN)
set block [ord::get_db_block]
set db [ord::get_db]

switch $case {
  slvt {
    # every LVT cell that has an SLVT twin becomes SLVT
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      set twin [$db findMaster [regsub {_L$} $name _SL]]
      if {[string match *_ASAP7_75t_L $name] && $twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
      }
    }
    puts "doctor: $swapped cells moved to SLVT"
  }
  slice {
    # the first sliced flop goes 2 um east of its column
    source $root/flow/scripts/slice_columns.tcl
    foreach inst [$block getInsts] {
      set place [slice_column [$inst getName]]
      if {[llength $place] && [string match SDF* [[$inst getMaster] getName]]} {
        break
      }
    }
    lassign [slice_bounds {*}$place] left right
    set x [expr {$right + 2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    if {$x + [[$inst getMaster] getWidth] > [[$block getCoreArea] xMax]} {
      set x [expr {$left - 2 * [[ord::get_db_tech] getDbUnitsPerMicron] - [[$inst getMaster] getWidth]}]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x [[$inst getBBox] yMin]
    puts "doctor: [$inst getName] moved out of column [lindex $place 0]"
  }
  channel {
    # tile 2 moves 4 um east, which widens the channel to tile 0
    set inst [$block findInst {g_tile\[2\].u_tile}]
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $location 0] + 4 * [[ord::get_db_tech] getDbUnitsPerMicron]}] [lindex $location 1]
    puts "doctor: [$inst getName] moved 4 um east"
  }
  utilization {
    # every tenth standard cell is removed
    set removed 0
    set index 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && [incr index] % 10 == 0} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "doctor: $removed cells removed"
  }
  clock {
    # The tree buffer with the most flops becomes a delay cell. Its pins and the parasitics stay.
    set leaf ""
    set most 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set flops 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          incr flops
        }
      }
      if {$flops > $most} {
        set leaf $inst
        set most $flops
      }
    }
    $leaf swapMaster [$db findMaster HB4xp67_ASAP7_75t_L]
    puts "doctor: [$leaf getName] drives $most flops through HB4xp67_ASAP7_75t_L"

    set physical {}
    foreach lib [$db getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $::env(DOCTOR_OUT)
    exit
  }
  test_enable {
    # the first clock gate's test enable is cut off from test_mode
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        break
      }
    }
    [$inst findITerm SE] disconnect
    puts "doctor: [$inst getName]/SE disconnected"
  }
  default {
    error "unknown DOCTOR_CASE $case"
  }
}
write_db $::env(DOCTOR_OUT)
