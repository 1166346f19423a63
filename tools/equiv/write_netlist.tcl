read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST)
