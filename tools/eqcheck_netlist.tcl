# Placed netlist for the equivalence check

read_db $::env(EQ_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQ_NETLIST)
