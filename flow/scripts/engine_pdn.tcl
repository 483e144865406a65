# Engine power grid: rails and M5/M6 straps for the cells, M7 to the tiles, M8/M9 mesh to the bumps

# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# upper grid
# M7 runs over the tiles to reach their M6 supply pins. M8 and M9 carry only supply and feed
# the grid from the bump pads.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# The M9 straps line up with the bump pads of engine_bumps.tcl, so that every pad lies over two
# straps of its own rail. pdngen lays VSS first at the offset and VDD 5 um east of it, and the
# VDD pads sit on the pad grid's origin with the VSS pads half a pitch away.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set pad_x0 [expr {($die_width - floor(($die_width - 16.0) / 50.0) * 50.0) / 2.0}]
set m9_offset [expr {fmod($pad_x0 - $core_left + 10.0, 10.0)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $m9_offset

# The default via arrays break the V6 and V8 spacing rules, so those cuts get a wider pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The macros have horizontal M4 supply pins across their width. M5 straps over each macro take
# them up to the band's M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# tile grid
define_pdn_grid -name tile -voltage_domains CORE -macro -cells ste_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
