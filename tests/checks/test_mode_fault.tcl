# Shift-mode constraints on a layout in which test_mode also reaches a flop's D pin: read_sdc must
# stop with the constraints' own error on that pin.

set root [file normalize [file join [file dirname [info script]] ../..]]
set level $::env(FAULT_LEVEL)
set odb $::env(FAULT_ODB)
set ::env(CHECK_CORNER) slow
source $root/flow/checks/corner_libs.tcl
if {$level eq "engine"} {
  read_liberty $::env(FAULT_TILE_LIB)
  set sdc $root/flow/engine/engine.sdc
  set ::env(ENGINE_MODE) shift
} else {
  set sdc $root/flow/tile/tile.sdc
  set ::env(STE_MODE) shift
}
read_db $odb

# a flop of the kit fed from test_mode
make_instance test_mode_probe asap7sc7p5t_SEQ_LVT_SS_nldm_220123/DFFHQNx1_ASAP7_75t_L
connect_pin [get_nets test_mode] test_mode_probe/D
connect_pin [get_nets clk] test_mode_probe/CLK

if {[catch {read_sdc $sdc} message]} {
  if {[string match "*test_mode reaches test_mode_probe/D *" $message]} {
    puts "PASS $level shift constraints stop: $message"
    exit 0
  }
  puts "FAIL $level shift constraints stop for another reason: $message"
  exit 1
}
puts "FAIL $level shift constraints accepted test_mode on a flop's D pin"
exit 1
