# Netlist of a stage database for the gate-level simulations
read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
