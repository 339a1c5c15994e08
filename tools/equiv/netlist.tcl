read_db $::env(EQUIV_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
