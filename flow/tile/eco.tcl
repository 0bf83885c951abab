# Tile post-route ECO on the routed database: slew and hold repair by Vt swap,
# then a hold round with buffers for what the swaps leave, then setup repair
# by Vt swap on the final wires
#
# The route stage repairs slew on the global route's wires, and its hold
# repair in shift mode then loads the scan enable's tree with hold buffers
# (186 in run D13). D13's sign-off found 9 slew misses at SS, up to 330.4 ps
# against 320, 8 of them on one net of that tree driven by a BUFx2.
# Here the routed tile is extracted, and the driver of each net with a pin
# over the SS limit less a margin is swapped to the next faster Vt of the
# same cell (RVT to LVT, LVT to SLVT). The flavors share one layout, so no
# cell moves and no wire changes; the router's result stands as it was.
# Sizing up instead changes footprints, and the router, started again on a
# routed tile, did not converge: a trial on D13 went from the route stage's
# 17 violations to 1,571 after 13 iterations.
#
# Hold is repaired in the same way, the other way round: the register that
# launches a path within the hold margin at FF goes to the next slower Vt of
# the same layout, where that keeps setup at SS. Run D17's sign-off missed hold
# by 3.1 ps at FF on 2 scan paths, a register's QN straight into the next one's
# SI. The margin is for flat timing, where the tile's paths read a few ps worse
# than alone: D17's swaps left +0.3 ps at FF in the tile and the same in flat
# timing on run T15.
source flow/common/open.tcl
source flow/common/checks.tcl
set block [ord::get_db_block]
set start_time [clock seconds]

# Extract the input database in a session of its own (flow/common/eco_route.tcl)
source flow/common/eco_route.tcl
load_parasitics $::env(INPUT)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]

# The nets with a pin over the given limit (in the constraints' units), with
# that pin's slew. The limit is set on the design, so the lower of it and
# the Liberty's applies to each pin.
proc slew_miss_nets {limit} {
  set_max_transition $limit [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)} $line -> name pin_limit slew]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
      set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    }
    if {$net eq ""} {
      error "eco: no net found for the slew report's pin $name"
    }
    set key [get_full_name $net]
    if {![dict exists $nets $key] || [dict get $nets $key slew] < $slew} {
      dict set nets $key [dict create net $net pin $name slew $slew]
    }
  }
  return $nets
}

source flow/common/vt_swap.tcl

set limit [expr {$::env(ECO_SLEW_LIMIT) * (100 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
set before [slew_miss_nets $::env(ECO_SLEW_LIMIT)]
puts "eco: [dict size $before] nets over $::env(ECO_SLEW_LIMIT) ps on the extracted wires"
set swapped 0
set unswapped {}
for {set round 0} {$round < 2} {incr round} {
  set nets [slew_miss_nets $limit]
  if {![dict size $nets]} break
  dict for {name miss} $nets {
    set driver [get_pins -quiet -of_objects [dict get $miss net] -filter "direction == output"]
    if {[llength $driver] != 1} {
      dict set unswapped $name "driven by a port"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set master [faster_master [$inst getMaster]]
    set old [[$inst getMaster] getName]
    if {$master eq "" || ![replace_cell $cell [$master getName]]} {
      dict set unswapped $name "$old has no faster Vt"
      continue
    }
    puts [format "eco: %s at %s %.1f ps: %s %s -> %s" $name [dict get $miss pin] [dict get $miss slew] [$inst getName] $old [$master getName]]
    incr swapped
  }
}
set left [slew_miss_nets $limit]
set over [slew_miss_nets $::env(ECO_SLEW_LIMIT)]
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
dict for {name reason} $unswapped {
  if {[dict exists $left $name]} {
    puts "eco: $name left at [dict get $left $name slew] ps: $reason"
  }
}
puts [format "eco: %d drivers swapped to a faster Vt; %d nets over %.0f ps and %d over %s ps left" \
  $swapped [dict size $left] $limit [dict size $over] $::env(ECO_SLEW_LIMIT)]

# The registers that launch hold misses, to a slower Vt
swap_hold_launches eco

# Worst hold of both modes in ps, with the functional constraints loaded after
proc worst_hold_of_modes {} {
  read_mode shift
  set shift [expr {[sta::worst_slack_cmd min] * 1e12}]
  read_mode func
  set func [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco: hold %.1f ps in func mode and %.1f ps in shift mode, worst of SS and FF" $func $shift]
  return [expr {min($func, $shift)}]
}

# Hold that no swap reaches: a path from a port, or from a register that has
# no slower Vt. The route stage repairs hold on the global route's wires, and
# detailed routing can take a path below that: in the release run of commit
# 62be03a the tile's hold read -24.6 ps at the second global route and
# -16.5 ps on the routed wires, and the swaps left -13.4 ps, at the input
# chunk_valid to u_walk.stage_valid[0]_reg. Below the margin, hold buffers go
# in by repair on the extracted wires, in both modes, the other cells stay
# where they are, and only the nets that the buffers touch are routed again,
# with the route stage's layers and SRAM edge strips.
set ::reports $::env(REPORTS)
set ::stage 8_eco
if {[worst_hold_of_modes] < $::env(ECO_HOLD_MARGIN)} {
  source flow/common/shift_hold.tcl
  source flow/tile/route_strips.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
  eco_snapshot
  add_route_strips
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  # The shift mode's repair takes the same margin here as the functional one
  set ::env(HOLD_MARGIN) $::env(ECO_HOLD_MARGIN)
  repair_shift_hold
  # The tile's global route ends with overflow that detailed routing clears, as
  # in the route stage, which the incremental route would otherwise stop at
  # (GRT-0116)
  eco_route_edits [eco_touched_nets [eco_legalize]] -allow_congestion
  remove_route_strips
  check_antennas -report_file $::reports/8_eco_antenna.txt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_supply_pins
  write_db $::env(OUTPUT)
  # Hold on the routed buffers' wires
  load_parasitics $::env(OUTPUT)
  worst_hold_of_modes
} else {
  global_connect
  check_supply_pins
  write_db $::env(OUTPUT)
}

# Setup on the final wires. The route stage repairs setup on the global
# route's wires to a margin and then repairs hold in both modes, and nothing
# after it repairs setup: in run D25 setup repair ended at +26.4 ps, the
# global route after the hold repair read -10.2 ps, with a hold buffer at the
# rst_n input on the paths to the clock gates' enables, and the routed tile
# -5.8 ps there. Each path within ECO_SETUP_MARGIN (ps) now takes faster Vts
# of the same layout where hold keeps its floor in both modes, so that no
# wire changes.
if {[swap_setup_paths eco $::env(ECO_SETUP_MARGIN)]} {
  write_db $::env(OUTPUT)
}
puts "eco: $::env(OUTPUT) written in [expr {[clock seconds] - $start_time}] s"
