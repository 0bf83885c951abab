# Hold on the routed top after the tap and sink balances
#
# The ECO stage repairs hold with buffers on its extracted wires to a 10 ps
# margin and then routes its edits, which moves a few paths again: in run T18
# its extraction after routing read -2.5 ps at FF from u_xbar.first_bucket[61]
# to probe_bucket[5], between leaf 0's east branch and leaf 1's west branch,
# which the tree matches at SS, and sign-off read -2.6 ps. The balances after
# it move the registers' clock arrivals, and with them the port budgets'
# reference. Here, on the ECO stage's extracted wires, as in the tile's ECO
# stage, the register that launches a path within the margin at FF takes the
# next slower Vt of the same layout where setup holds, so that no wire
# changes. A path from an input port or to an output port, which no register
# swap reaches, gets a pad buffer (flow/top/port_hold.tcl); the pads are
# legalized around the other cells, which stay in place, and their nets are
# routed globally and left without wires for the route repair stage.
source $::env(TOP_SCRIPTS)/read_views.tcl
read_db $::env(TOP_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/checks.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/vt_swap.tcl
swap_hold_launches hold

# Port pads, with the global router recording the edits
set start_time [clock seconds]
source flow/common/eco_route.tcl
source $::env(TOP_SCRIPTS)/port_hold.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[dict size [port_hold_both_modes $::env(PORT_HOLD_MARGIN)]]} {
  eco_snapshot
  remove_fillers
  global_route -start_incremental
  pad_port_hold hold
  set touched [eco_touched_nets [eco_legalize]]
  global_route -end_incremental
  set cleared 0
  dict for {name net} $touched {
    if {[$net isDoNotTouch] || [$net getWireType] eq "FIXED"} continue
    incr cleared [destroy_wire $net]
  }
  puts "hold: [dict size $touched] nets touched by the pads, $cleared wires cleared for the route repair at [elapsed]"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_supply_pins
} else {
  puts "hold: no port path within $::env(PORT_HOLD_MARGIN) ps, 0 pads"
}
puts [format "hold: func mode, hold %.1f ps, setup %.1f ps at the end of the stage" \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
write_db $::env(OUTPUT)
