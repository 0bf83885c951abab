# Tile clock tree and hold repair
source flow/common/open.tcl
source flow/common/checks.tcl
read_sdc_strict $::env(SDC)
set_routing_layers -signal M2-M5 -clock M2-M5

# Estimate clock wires on M5, where the trunk runs, not at the platform's average
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net. The tree builder would put them
# on a macro tree of their own, clocked well before the flops.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_pins $iterm [$iterm getNet]
  $iterm disconnect
}
puts "clock: [expr {[llength $sram_pins] / 2}] SRAM clock pins held off the tree"

# Build the register tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# Drive the tree from a buffer at the clock pin. The port's own net otherwise
# runs from the pin to both roots of the tree (gates and registers), and the
# slew on that wire added 70 to 125 ps before the first buffer. The buffer
# adds the same delay to every sink, so the builder's balance holds.
set clk_bterm [$block findBTerm clk]
set clk_net [$clk_bterm getNet]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_PORT_BUFFER)] clkbuf_port]
set port_net [odb::dbNet_create $block clk_port]
$port_net setSigType CLOCK
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
  $iterm connect $port_net
}
[$port_buffer findITerm A] connect $clk_net
[$port_buffer findITerm Y] connect $port_net
set pin_box [$clk_bterm getBBox]
set core [$block getCoreArea]
set px [expr {max([$core xMin], min([$core xMax], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
set py [expr {max([$core yMin], min([$core yMax] - [[$port_buffer getMaster] getHeight], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
$port_buffer setLocation $px $py
$port_buffer setPlacementStatus PLACED
puts "clock: port buffer $::env(CTS_PORT_BUFFER) at ([expr {$px / 1000.0}], [expr {$py / 1000.0}])"

# Give each SRAM clock pin a buffer of its own, fed from the net that feeds
# the nearest leaf buffer of the register tree and placed beside that leaf,
# so that the SRAM is clocked with the flops around it. Hung straight on a
# leaf net, the 25 fF pins slowed those leaves by up to 140 ps; with the
# buffer at the SRAM pin instead, its input wire loaded the net above the
# leaves, which then spread by 100 ps, and the SRAMs came 75 ps late. The
# tree builder splits the clock net into a tree for the clock gates, whose
# leaves come early by the gated subtrees' delay, and one for the registers
# (NET_regs).
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    # Skip the builder's dummy loads, whose outputs drive nothing
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set below [leaf_buffers $output]
    if {[llength $below]} {
      lappend leaves {*}$below
    } else {
      lappend leaves $inst
    }
  }
  return $leaves
}

set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
foreach {iterm root} $sram_pins {
  set tree [$block findNet "[$root getName]_regs"]
  if {$tree eq "NULL"} {
    set tree $root
  }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  foreach inst [leaf_buffers $tree] {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no leaf buffer of [$tree getName] for [[$iterm getInst] getName]"
  }
  set sram [[$iterm getInst] getName]
  set name [string map {. _ [ _ ] _ \\ {}} $sram]_clkbuf
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set leaf_box [$best getBBox]
  $buffer setLocation [$leaf_box xMin] [$leaf_box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s by %s from %s, %.1f um from the leaf" $sram $name \
    [[[$best findITerm A] getNet] getName] [expr {$best_distance / double($dbu)}]]
}

# Give sinks far from the buffer that drives them a buffer of their own
source flow/common/local_buffers.tcl
set local_buffers [add_local_buffers $::env(CTS_SINK_REACH) $::env(CTS_LOCAL_BUFFER)]

detailed_placement -max_displacement {60 30}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# An SRAM's clock pin (25 fF) at the end of its wire came 60 to 100 ps after
# the registers' mean when its buffer was fed beside a leaf. Move each SRAM
# buffer's input up the register tree, one level at a time, while that brings
# the SRAM closer to the mean arrival of the registers at SS. The local
# buffers of far sinks are moved in the same way, measured at their output.
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
# A move stops where the new net's driver would stand farther than the move reach
# from the moved cell. The placement's clock wire estimate (M5) holds for short
# wires only: in run D12 local buffers fed from the register tree's root over 60
# to 109 um of wire came 100 ps later on the global route than estimated here.
proc net_driver_inst {net} {
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { return [$candidate getInst] }
  }
  return ""
}
proc within_reach {driver inst} {
  lassign [centre_of $driver] dx dy
  lassign [centre_of $inst] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {abs($dx - $x) + abs($dy - $y) <= $::env(CTS_MOVE_REACH) * $dbu}]
}
proc balance {buffer pin mean} {
  while {1} {
    set early [expr {[clock_arrival $pin] - $mean}]
    set source [[$buffer findITerm A] getNet]
    set driver [net_driver_inst $source]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver getName] eq "clkbuf_port"} break
    set parent [[$driver findITerm A] getNet]
    set above [net_driver_inst $parent]
    if {$above eq "" || ![within_reach $above $buffer]} break
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent
    estimate_parasitics -placement
    set moved [expr {[clock_arrival $pin] - $mean}]
    if {abs($moved) >= abs($early)} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $source
      estimate_parasitics -placement
      break
    }
  }
  return [expr {[clock_arrival $pin] - $mean}]
}
set mean [register_mean]
foreach {iterm root} $sram_pins {
  set sram [[$iterm getInst] getName]
  set buffer [[[$iterm getNet] get1stITerm] getInst]
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} { set buffer [$candidate getInst] }
  }
  set offset [balance $buffer "$sram/clk" $mean]
  puts [format "clock: %s fed from %s, %+.1f ps from the registers' mean at SS" $sram \
    [[[$buffer findITerm A] getNet] getName] $offset]
}
foreach buffer $local_buffers {
  set offset [balance $buffer "[$buffer getName]/Y" $mean]
  puts [format "clock: %s fed from %s, %+.1f ps at its output from the registers' mean at SS" [$buffer getName] \
    [[[$buffer findITerm A] getNet] getName] $offset]
}

# Move a clock gate whose registers come late up the register tree in the same
# way, measured at the mean of its registers. The builder balances a gated subtree
# against the free registers only coarsely: in run D11 the east staging lanes'
# gates clocked their registers 41 to 57 ps after the mean at SS, and 32 of the
# tile's port registers missed the 50 ps port skew.
proc gate_sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[gate_sink_pins $output]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}
proc pins_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}
set gate_limit 5.0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set pins [gate_sink_pins $gated]
  if {[llength $pins] == 0} continue
  set late [expr {[pins_mean $pins] - $mean}]
  if {$late <= $gate_limit} continue
  set input [$gate findITerm CLK]
  while {1} {
    set source [$input getNet]
    set driver [net_driver_inst $source]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver getName] eq "clkbuf_port"} break
    set above [net_driver_inst [[$driver findITerm A] getNet]]
    if {$above eq "" || ![within_reach $above $gate]} break
    $input disconnect
    $input connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    set moved [expr {[pins_mean $pins] - $mean}]
    if {abs($moved) >= abs($late)} {
      $input disconnect
      $input connect $source
      estimate_parasitics -placement
      break
    }
    set late $moved
  }
  puts [format "clock: gate %s fed from %s, its %d registers %+.1f ps from the registers' mean at SS" \
    [$gate getName] [[$input getNet] getName] [llength $pins] $late]
}

# Remove tree buffers that drive nothing once their sinks have moved. Run D10
# kept one a tile, whose net flat timing then found without parasitics.
set removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "clock: $removed tree buffers without loads removed"
estimate_parasitics -placement

# Read the constraints again, so that the port budgets count from the
# registers' mean arrival on the built tree. The parasitics come first,
# since the budgets refer to the register nearest the mean as the SDC is read.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]

# Report the tree before repair
utl::teeFileBegin $::env(REPORTS)/7_cts_clock.txt
puts "7_cts, tree before repair, placement parasitics"
report_clock_skew -digits 1
report_clock_min_period
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 40 -format end -digits 1
report_checks -path_delay min -group_path_count 2 -fields {slew cap} -digits 1
utl::teeFileEnd

# Repair hold at every loaded corner, then setup, then legalize
# One call leaves a few endpoints short (RSZ-0064); a second and third take
# them up where they can.
for {set round 0} {$round < 3} {incr round} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  if {[sta::worst_slack_cmd min] >= 0} break
}
source flow/common/shift_hold.tcl
repair_shift_hold
repair_timing -setup -repair_tns 100 -max_passes $::env(SETUP_PASSES)
detailed_placement -max_displacement {60 30}
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

write_db $::env(OUTPUT)

# Report timing after the tree at both corners
estimate_parasitics -placement
utl::teeFileBegin $::env(REPORTS)/7_cts_timing.txt
puts "7_cts, mode func, SS and FF, propagated clock, placement parasitics"
report_tile_utilization
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
utl::teeFileEnd
