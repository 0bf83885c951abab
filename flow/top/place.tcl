# Top detailed placement

source $::env(TOP_SCRIPTS)/read_views.tcl
read_db $::env(TOP_IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
# The hop takes about 73% of the M6 tracks over the tiles in straight runs, so M6 keeps all of them.
set_global_routing_layer_adjustment M6 0

# Repair slew, capacitance, fanout and long wires, including the stitched chains. scan_en
# and test_mode are released from case analysis meanwhile, or their nets are left unbuffered.
set_max_fanout 32 [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup at the slow corner
repair_timing -setup -verbose

# Legalize, letting the fixed synchronizers step off taps that they cover
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Report setup at the slow corner with ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS)/3_3_hold.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS)/3_3_setup.txt
report_checks -path_delay max -to [all_outputs] -digits 1 > $::env(REPORTS)/3_3_outputs.txt
report_checks -path_delay max -from [all_inputs] -digits 1 > $::env(REPORTS)/3_3_inputs.txt
check_setup -verbose > $::env(REPORTS)/3_3_check_setup.txt

write_db $::env(TOP_OUT)
write_def [file rootname $::env(TOP_OUT)].def
