read_db $::env(SCAN_ODB)

# taps, fill and decaps have no function and stay out of the netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
