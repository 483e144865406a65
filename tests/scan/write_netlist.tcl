# Verilog netlist of an OpenROAD database, for the project's own simulations
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
