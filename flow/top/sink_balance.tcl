# Sink balance on the routed top
#
# The tree stage hangs each branch of the top's own registers on the spine node
# that brings it closest to the match (a tile's tap, plus the tile view's
# register midpoint, plus an offset) on the placement's wires, and pads clock
# gates that come early. Routing then moves the branches apart again: in run
# T21 the probe and result registers of columns 1 and 2 came up to 36 ps after
# the tiles' latest registers in flat timing at SS, and set both the flat
# insertion delay and the flat skew.
#
# Here, on the ECO stage's extracted wires at SS and after the tap balance,
# every clock cell of the top that drives no tile (branch heads and routes,
# spine buffers, the tree builder's buffers, clock gate clones and local
# buffers) takes the flavor, of its own and the faster ones, that brings the
# middle of the arrival range of the registers below it closest to the match.
# Cells are taken from the registers up: each group first takes what its own
# clone or buffer can give, and a parent then moves only what its subtree still
# has in common. Taken from the root down on T21, parents moved registers that
# were on the match early with the late ones, which lowered the top registers'
# mean arrival, and with it the port budgets' reference, by 9.1 ps against 5.4.
# A second pass takes what the first left. Every flavor of a cell shares one
# layout, so no cell or wire moves.
source $::env(TOP_SCRIPTS)/read_views.tcl
read_db $::env(TOP_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/checks.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
source $::env(TOP_SCRIPTS)/clock_balance.tcl
set block [ord::get_db_block]

# The match, as in the tree stage: the taps' mean arrival (the tap balance has
# just brought them together), the tile view's register midpoint, and the
# tree stage's offset, which centres the top's cell-delay branches on the match
# at both corners
set target_offset 8.0
set taps {}
for {set index 0} {$index < 8} {incr index} {
  lappend taps [arrival u_tile_$index/clk]
}
set tile_latency [tile_view_latency $::env(TILE_LIB)]
set target [expr {[tcl::mathop::+ {*}$taps] / 8.0 + $tile_latency + $target_offset}]
puts [format "sink balance: taps %.1f to %.1f ps, tile view %.1f ps, match %.1f ps at SS" \
  [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] $tile_latency $target]

# Walk the clk tree from its port. Each buffer, inverter and clock gate is kept
# in order from the root down, with the register clock pins below it; a cell
# with a tile below it is left alone, since it sets a tap.
set order {}
set below [dict create]
set feeds_tile [dict create]
proc walk {net} {
  set pins {}
  set tile 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set tile 1
      continue
    }
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      set name [$inst getName]
      lappend ::order $name
      set output [$inst getFirstOutput]
      lassign {{} 0} sinks sink_tile
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lassign [walk [$output getNet]] sinks sink_tile
      }
      dict set ::below $name $sinks
      dict set ::feeds_tile $name $sink_tile
      lappend pins {*}$sinks
      set tile [expr {$tile || $sink_tile}]
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [list $pins $tile]
}
set clock_net [[$block findBTerm clk] getNet]
lassign [walk $clock_net] registers
set cells {}
foreach name $order {
  if {[dict get $feeds_tile $name] || [llength [dict get $below $name]] == 0} continue
  set inst [$block findInst $name]
  if {[flavor_of [[$inst getMaster] getName]] eq ""} continue
  lappend cells $name
}
puts "sink balance: [llength $registers] top registers on clk, [llength $cells] clock cells of the top to balance"
if {[llength $registers] == 0 || [llength $cells] == 0} {
  error "sink balance: no top registers or clock cells found on clk"
}

proc times {pins} {
  return [lmap pin $pins {arrival $pin}]
}
proc centre {pins} {
  set values [times $pins]
  return [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
}
proc summary {label} {
  set values [times $::registers]
  set late 0
  foreach value $values {
    if {$value > $::target + 20.0} {
      incr late
    }
  }
  puts [format "sink balance: %s, top registers %.1f / %.1f / %.1f ps (min / mean / max), match %+.1f / %+.1f, %d over 20 ps late" \
    $label [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::min {*}$values] - $::target}] \
    [expr {[tcl::mathfunc::max {*}$values] - $::target}] $late]
}
summary "before"

# Give each cell the flavor, of its own and the faster ones, whose arrivals
# below centre closest on the match; within 0.5 ps of that, the flavor it has.
# No cell is made slower: on T21's routed top, a trial that also let cells
# take a slower flavor brought the early registers up to the match, among them
# the handle registers that capture the key inputs, and took 22 ps of hold
# from those at SS (handle[7]_reg from +21.8 to 0.0 ps).
proc balance_pass {} {
  set swaps 0
  foreach name [lreverse $::cells] {
    set cell [sta::find_instance $name]
    set master [get_property $cell ref_name]
    set pins [dict get $::below $name]
    set choices {}
    foreach flavor [lrange $::flavors 0 [lsearch -exact $::flavors [flavor_of $master]]] {
      replace_cell $cell [flavored $master $flavor]
      lappend choices [list [expr {abs([centre $pins] - $::target)}] $flavor]
    }
    set best [lindex [lsort -real -index 0 $choices] 0]
    foreach choice $choices {
      if {[lindex $choice 1] eq [flavor_of $master] && [lindex $choice 0] <= [lindex $best 0] + 0.5} {
        set best $choice
      }
    }
    set new [flavored $master [lindex $best 1]]
    replace_cell $cell $new
    if {$new ne $master} {
      puts [format "sink balance: %s %s -> %s, %d registers at %+.1f ps" $name $master $new \
        [llength $pins] [expr {[centre $pins] - $::target}]]
      incr swaps
    }
  }
  return $swaps
}
for {set pass 1} {$pass <= 2} {incr pass} {
  set swaps [balance_pass]
  summary "pass $pass, $swaps swaps"
  if {$swaps == 0} break
}

# Flavors of the top's clock cells
set counts [dict create]
foreach name $cells {
  dict incr counts [flavor_of [get_property [sta::find_instance $name] ref_name]]
}
puts "sink balance: clock cell flavors [lsort -stride 2 $counts]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(OUTPUT)
