# Netlist of a placed database for scan simulation

read_db $::env(INPUT)

# Leave out taps and fill, which have no signal pins
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUTPUT)
