# Layout netlist for the equivalence check

read_db $::env(EQUIV_DB)

# Write the logic alone, without taps and fill, which have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_OUT)
