# Tile checks after global placement
source flow/common/open.tcl
source flow/common/checks.tcl

check_supply_pins
check_macros

# Check both modes' constraints, each in a session of its own
read_sdc_strict $::env(SDC)
check_constraints

# Estimate timing with the wires of the placement
estimate_parasitics -placement
set report $::env(REPORTS)/$::env(STAGE)_$::env(MODE).txt
utl::teeFileBegin $report
puts "$::env(STAGE), mode $::env(MODE), SS, ideal clock, placement parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
utl::teeFileEnd
