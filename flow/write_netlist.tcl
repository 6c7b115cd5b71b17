# Database and netlist paths come from the environment, so that any stage or a
# broken copy can be written.
read_db $::env(ULRX_ODB)
write_verilog $::env(ULRX_NETLIST)
