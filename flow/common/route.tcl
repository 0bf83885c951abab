# Routing of an opened, clocked and placed design
set reports $::env(REPORTS)
set stage $::env(ROUTE_STAGE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
foreach {layer adjustment} [expr {[info exists ::env(LAYER_ADJUSTMENTS)] ? $::env(LAYER_ADJUSTMENTS) : ""}] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally. Where the level asks for it, repair design rules, setup
# and hold on the global route's wires, then route again. The top leaves hold
# to its ECO stage (GROUTE_HOLD=0), because there each inserted buffer costs an
# incremental global route of the whole top.
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -verbose -allow_congestion \
  -congestion_report_file $reports/${stage}_congestion.rpt
if {[info exists ::env(GROUTE_REPAIR)]} {
  estimate_parasitics -global_routing
  # Slew and capacitance take a margin for what detailed routing adds: with none,
  # tile run D11 and top run T11 each ended with a few slew misses at sign-off.
  repair_design -slew_margin 15 -cap_margin 15
  # A level may repair setup to a margin, for what detailed routing and extraction
  # take: tile run D10 held +14.1 ps here and -19.1 ps at sign-off.
  set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0}]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $::env(SETUP_PASSES)
  if {![info exists ::env(GROUTE_HOLD)] || $::env(GROUTE_HOLD)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    source flow/common/shift_hold.tcl
    repair_shift_hold
  }
  detailed_placement
  global_connect

  # Route the repaired design again from the start. The incremental global
  # route stops with GRT-0232 on any overflow that it is left with.
  global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -verbose -allow_congestion \
    -congestion_report_file $reports/${stage}_congestion_repaired.rpt
}

# A level's own edits of the guides, between global and detailed routing
if {[info exists ::env(GUIDE_SCRIPT)]} {
  source $::env(GUIDE_SCRIPT)
}

utl::teeFileBegin $reports/${stage}_groute_timing.txt
puts "$stage, mode func, corners $::env(CORNERS), propagated clock, global-route parasitics"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# Fill the rows, then route in detail
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS)
check_antennas -report_file $reports/${stage}_antenna.txt

# A level's routing obstructions (tile: the strips beside the SRAMs) stay
# out of the routed database
if {[info exists ::route_strips]} {
  remove_route_strips
}

write_db $::env(OUTPUT)
