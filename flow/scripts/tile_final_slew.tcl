# Slew margin on the routed tile

# A driver whose load comes within 5% of its slew limit moves to the SLVT twin of its cell.
# The twin has the same layout, so the routing stays as it is. A test enable net of 38 loads
# ended 1 ps over its limit at sign-off without this.

# The parasitics come from a copy of the database in a second session, because
# extract_parasitics drops the router's patches from the database that it runs on. Read back
# from a SPEF file as at sign-off, that net read 321 ps, against 94 ps annotated straight
# from the extractor.
set odb_copy [file join $::env(RESULTS_DIR) tile_final_slew.odb]
set spef [file join $::env(RESULTS_DIR) tile_final_slew.spef]
write_db $odb_copy
exec env TILE_EXTRACT_ODB=$odb_copy TILE_EXTRACT_SPEF=$spef \
  openroad -exit -no_init [file join [file dirname [info script]] tile_final_extract.tcl] >@ stdout
read_spef $spef
file delete $odb_copy $spef

set_max_transition 304 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set_max_transition 320 [current_design]

set block [ord::get_db_block]
set swapped {}
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [$block findInst [get_property [get_cells -of_objects $driver] full_name]]
    set master [[$inst getMaster] getName]
    set twin [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
    if {[string match *_L $master] && $twin ne "NULL" && [$inst getName] ni $swapped} {
      $inst swapMaster $twin
      lappend swapped [$inst getName]
      puts "tile_final_slew: $pin_name, [$inst getName] $master to [$twin getName]"
    }
  }
}
puts "tile_final_slew: [llength $swapped] drivers moved to SLVT"
