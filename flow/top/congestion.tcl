# Top placement congestion

source $::env(TOP_SCRIPTS)/read_views.tcl
read_db $::env(TOP_IN)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
# The hop takes about 73% of the M6 tracks over the tiles in straight runs, so M6 keeps all of them.
set_global_routing_layer_adjustment M6 0

# Route once without repair, so the overflow shows where the placement crowds. The clock
# nets are left out, because the scripted tree replaces them.
global_route -allow_congestion -congestion_iterations 5 -skip_large_fanout_nets 1000 -verbose \
  -congestion_report_file $::env(REPORTS)/3_4_congestion.rpt

# No report file means no overflow, so leave an empty one
set report $::env(REPORTS)/3_4_congestion.rpt
if {![file exists $report]} {
  close [open $report w]
}
