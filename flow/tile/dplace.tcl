# Tile repair and detailed placement
source flow/common/open.tcl
source flow/common/checks.tcl
read_sdc_strict $::env(SDC)
set_routing_layers -signal M2-M5 -clock M2-M5

# Give each tie pin its own tie cell next to it
foreach tie [list $::env(TIE_LO) $::env(TIE_HI)] {
  repair_tie_fanout [join $tie /]
}

# Mark the nets of the ports whose names match, or do not match, a pattern
proc mark_port_nets {pattern match flag} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]] == $match && [$bterm getNet] ne "NULL"} {
      [$bterm getNet] setDoNotTouch $flag
    }
  }
}

# Drive each hop output from a strong buffer at its pin. The hop's 22 fF
# must switch within 80 ps, which no AND-OR cell reaches, and repair_design
# checks no limit on a port.
set hop_outputs {^(isect_out|color_out)}
mark_port_nets $hop_outputs 0 1
buffer_ports -outputs -buffer_cell BUFx6f_ASAP7_75t_L
mark_port_nets $hop_outputs 0 0

# Buffer the other ports, hop inputs too, so that every port sees one cell
mark_port_nets $hop_outputs 1 1
buffer_ports -inputs -outputs
mark_port_nets $hop_outputs 1 0

# Repair slew, capacitance and fanout. Functional mode holds scan_en at 0,
# so it is freed for the repair, to get its tree to every scan flop buffered.
# The fanout limit gives chain_start, scan_en and the bypass flags trees.
unset_case_analysis [get_ports scan_en]
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize the repair, then repair setup on the legal placement
detailed_placement -max_displacement {60 30}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes $::env(SETUP_PASSES)

# Legalize. The hop registers crowd the bitmap channel,
# so cells may move farther than the default search reaches.
detailed_placement -max_displacement {60 30}
optimize_mirroring
check_placement -verbose
write_def $::env(OUTPUT_DEF)

# Connect the new cells' supply pins
global_connect
check_supply_pins
check_macros
check_constraints

write_db $::env(OUTPUT)

# Report placed timing at SS with ideal clocks
estimate_parasitics -placement
utl::teeFileBegin $::env(REPORTS)/6_dplace_timing.txt
puts "6_dplace, mode func, SS, ideal clock, placement parasitics, 5% OCV, 30 ps setup uncertainty"
report_tile_utilization
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
utl::teeFileEnd

# Estimate congestion with a global route at the route stage's margin
set_global_routing_layer_adjustment M2-M5 $::env(ROUTE_ADJUSTMENT)
utl::teeFileBegin $::env(REPORTS)/6_dplace_congestion.txt
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $::env(REPORTS)/6_dplace_congestion.rpt
utl::teeFileEnd
