read_db $::env(RBC_ODB)
write_verilog -remove_cells {TAPCELL*} $::env(RBC_NETLIST)
