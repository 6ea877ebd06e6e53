# Verilog netlist of a placed or routed database, for simulation
read_db $::env(NETSIM_ODB)
write_verilog -remove_cells {} $::env(NETSIM_VERILOG)
