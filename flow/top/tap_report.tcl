# Top clock tap report

# Load one corner alone, since with several OpenSTA mixes their latencies
set corner $::env(CORNER)
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
suppress_message STA 1212
foreach lib [dict get [dict create ss $::env(SS_LIBS) ff $::env(FF_LIBS)] $corner] {
  read_liberty $lib
}
read_liberty $::env(TILE_LIB)
set_thread_count $::env(THREADS)

read_db $::env(TOP_IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set wires "extracted parasitics"

  # Time once, so that pin properties find a built graph (they crash without one)
  report_worst_slack -max -digits 1
} else {
  estimate_parasitics -placement
  set wires "placement parasitics"
}
set stage [expr {[info exists ::env(TAP_STAGE)] ? $::env(TAP_STAGE) : "4_cts"}]
set block [ord::get_db_block]

# The tile's insertion delay from its view, the midpoint of its clock tree
# paths, and the clock arrival at a pin, midway between early and late
source $::env(TOP_SCRIPTS)/clock_balance.tcl
set tile_latency [tile_view_latency $::env(TILE_LIB)]

# Register clock pins below a net, through buffers and gates, leaving out the tile taps and
# the east end's branch
proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clk_tap_* [$inst getName]] || [$inst getName] eq "clk_port_root"} continue
    set output [$inst getFirstOutput]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pins {*}[sink_pins [$output getNet]]
      }
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Arrival statistics of a group of clock pins: min, mean, max
proc latency {pins} {
  if {[llength $pins] == 0} {
    error "taps: a register group is empty"
  }
  set times [lmap pin $pins {arrival $pin}]
  return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "taps: no net $name, so the database has no scripted clock tree"
  }
  return $net
}

set failures {}
utl::teeFileBegin $::env(REPORTS)/${stage}_taps_$corner.txt
puts "Clock taps of $::env(TOP_IN), corner [string toupper $corner] alone, propagated clocks, $wires, times in ps"
puts [format "Tile insertion delay from the view: %.1f" $tile_latency]

# Tap arrivals at the tiles' clock pins
puts "\nTile  Tap      Registers (min / mean / max)   Mean - tap - tile delay"
set taps {}
set east_facing {}
for {set index 0} {$index < 8} {incr index} {
  set tap [arrival u_tile_$index/clk]
  lappend taps $tap
  lassign [latency [sink_pins [find_net clk_leaf_${index}_net]]] low mean high
  puts [format "%-4d  %6.1f   %6.1f / %6.1f / %6.1f         %+6.1f" $index $tap $low $mean $high \
    [expr {$mean - $tap - $tile_latency}]]
  set east_facing $mean
}
set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
puts [format "\nTap spread %.1f, limit 10.0" $spread]
if {$spread > 10.0} {
  lappend failures [format "tap spread %.1f ps over 10 ps" $spread]
}

# Port registers on the east leaf, one stage ahead of the tile-facing registers
lassign [latency [sink_pins [find_net clk_port_net]]] low mean high
set step [expr {$east_facing - $mean}]
puts [format "East end (port registers) %6.1f / %6.1f / %6.1f, %.1f ahead of tile 7's registers, limit 100.0" \
  $low $mean $high $step]
if {abs($step) >= 100.0} {
  lappend failures [format "port register step %.1f ps, not under 100 ps" $step]
}

# Register port tree
lassign [latency [sink_pins [[$block findBTerm mgmt_clk] getNet]]] low mean high
puts [format "mgmt_clk registers %6.1f / %6.1f / %6.1f" $low $mean $high]

# Insertion delay to the top's flops, against the specification's limit
set insertion 0.0
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] eq "pce_tile"} continue
  set insertion [expr {max($insertion, [arrival [sta::get_full_name $pin]])}]
}
puts [format "Largest insertion delay to a top flop %.1f, to a tile's registers %.1f, limit 595.0" \
  $insertion [expr {[tcl::mathfunc::max {*}$taps] + $tile_latency}]]

puts ""
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] == 0} {
  puts "PASS taps at [string toupper $corner]"
}
utl::teeFileEnd
if {[llength $failures] > 0} {
  exit 1
}
