# Netlist for gate-level simulation

read_db $::env(HERON_ODB)
write_verilog $::env(HERON_NETLIST)
