# Route repair on the routed top
source $::env(TOP_SCRIPTS)/read_views.tcl
read_db $::env(TOP_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set start_time [clock seconds]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Clear the wires of every signal net that the ECO stage's router left with a
# violation, so that the router lays them again from their guides
set stream [open $::env(ROUTE_DRC)]
set text [read $stream]
close $stream
set cleared {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWireType] eq "FIXED" || $name in $cleared} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend cleared $name
}
puts "route repair: [llength $cleared] nets cleared"

# Route in detail, as the ECO stage does (flow/common/eco_route.tcl)
set ::reports $::env(REPORTS)
set ::stage 5_repair
source flow/common/eco_route.tcl
route_in_detail $::reports/5_repair_drc.rpt $::env(ROUTE_ITERATIONS)
puts "route repair: $::router_violations violations after [expr {[clock seconds] - $start_time}] s"
write_db $::env(OUTPUT)
