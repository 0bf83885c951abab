# Final outputs of an opened, routed design: DEF, netlist and parasitics
check_placement -verbose
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells [list $::env(TAP_CELL) {FILLER*} {DECAP*}] $::env(OUTPUT_NETLIST)

# Write the database ahead of extraction, which drops the router's patches
# (12,221 M2 minimum-area markers at sign-off in run D5)
write_db $::env(OUTPUT)

# Extract with the platform's rules, for the views and the flat timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
