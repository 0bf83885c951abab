# Tile clock tree and hold repair
source flow/common/open.tcl
source flow/common/checks.tcl
read_sdc_strict $::env(SDC)
set_routing_layers -signal M2-M5 -clock M2-M5

# Estimate clock wires on M5, not at the platform's average. The route stage
# keeps the clock nets on M4 and M5 (CLOCK_LAYERS in flow/tile/tile.mk), whose
# resistance per micron is near M5's, so that the estimate holds for long wires.
set_wire_rc -clock -layer M5

proc centre_of_box {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

# Split each clock gate into clones of at most CTS_GATE_CLUSTER registers, cut by
# place, each clone at the middle of its registers. A gate that clocks a whole
# bitmap (256 registers over 23 x 64 um) had a subtree of three levels below it
# in run D18, so that the builder clocked it about 120 ps before its registers
# and padded the free registers' tree with six delay buffers to match: the
# tile's registers came 283 ps after its clock pin at the tree stage's estimate,
# over the tile tree's 255 ps budget, and a register that feeds a gate's enable
# met it up to 183 ps early. A clone drives one cluster, so that the gate stands
# one stage above its registers. Clones share the gate's enable and test enable.
source flow/common/gate_collapse.tcl
set gate_cluster $::env(CTS_GATE_CLUSTER)
set clone_count 0
set split_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set loads {}
  foreach load [$gated_net getITerms] {
    if {[$load isInputSignal]} { lappend loads $load }
  }
  if {[llength $loads] <= $gate_cluster} continue
  incr split_gates
  set part 0
  foreach cluster [split_by_place $loads $gate_cluster] {
    if {$part > 0} {
      set inst [clone_gate $gate $part $cluster]
      incr clone_count
    } else {
      set inst $gate
    }
    set x 0
    set y 0
    foreach load $cluster {
      lassign [centre_of_box [[$load getInst] getBBox]] u v
      incr x $u
      incr y $v
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$x / [llength $cluster] - [$master getWidth] / 2}] \
      [expr {$y / [llength $cluster] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr part
  }
}
puts "clock: $split_gates gates split into clusters of at most $gate_cluster registers, $clone_count clones"
detailed_placement -max_displacement {60 30}

# Build the register tree. Its nets take no non-default rule: with overflow
# left, the global router reroutes the whole tile once for every such net that
# it gives up (GRT-0273), which ran the tile's global route past 25 minutes.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -apply_ndr none

# Hang each gate's registers straight on the gate, sized up to CTS_GATE_MASTER.
# The builder gave every clone's 24 registers a root buffer and two leaf
# buffers (about 38 ps at SS in trial G24), which made the gate that much
# earlier than its registers.
collapse_gates $gate_cluster $::env(CTS_GATE_MASTER)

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

# Bring the register tree's registers to the mean of all registers. The
# builder sets the register tree's insertion delay with a chain of delay
# buffers above its root, against the clock gates' tree, whose gated registers
# make up most of the mean. In trial X9, before this step, the register tree's
# 91 registers came 19.1 ps after the mean of all 2,978 at SS, and in trial X6,
# without it, the far registers' buffers below that tree ended 61 to 74 ps
# late at the estimate, over the port skew limit. Each delay buffer of the
# chain, from the port's end, is taken out while that brings the register
# tree's registers nearer the mean at SS on the placement's estimate.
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
# The register clock pins below a clock net, through buffers, and through clock
# gates too where through_gates is set
proc register_pins {net {through_gates 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pins {*}[register_pins $output $through_gates] }
    } elseif {[string match ICG* $master]} {
      if {!$through_gates} continue
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} { lappend pins {*}[register_pins $output $through_gates] }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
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
set register_root [$block findNet "[$clk_net getName]_regs"]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$register_root ne "NULL"} {
  set free_pins [register_pins $register_root]
  set late [expr {[pins_mean $free_pins] - [register_mean]}]
  puts [format "clock: the register tree's %d registers %+.1f ps from the registers' mean at SS" [llength $free_pins] $late]
  # The chain from the port buffer's net down to the register tree's root
  set chain {}
  set net $register_root
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [$driver getName] eq "clkbuf_port"} break
    if {[string match delaybuf_* [$driver getName]]} { set chain [linsert $chain 0 $driver] }
    set net [[$driver findITerm A] getNet]
  }
  foreach delay $chain {
    if {$late <= 0} break
    set input [[$delay findITerm A] getNet]
    set output [[$delay findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    foreach iterm $loads { $iterm disconnect; $iterm connect $input }
    [$delay findITerm A] disconnect
    estimate_parasitics -placement
    set moved [expr {[pins_mean $free_pins] - [register_mean]}]
    if {abs($moved) >= abs($late)} {
      foreach iterm $loads { $iterm disconnect; $iterm connect $output }
      [$delay findITerm A] connect $input
      estimate_parasitics -placement
      break
    }
    puts [format "clock: %s taken out of the register tree's delay chain, its registers %+.1f ps from the mean" [$delay getName] $moved]
    set late $moved
    [$delay findITerm Y] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
  }
}

# Give each clock wire that must go round an SRAM a buffer in the band that it
# crosses by. The SRAMs block M1 to M4 and M5 runs north-south only, so a wire
# between a driver and a load on either side of an SRAM column runs up to a
# band between the SRAMs, across, and down again, while the placement's
# estimate takes the straight distance. In run D14 the tree builder fed
# clkbuf_leaf_6_clk in the east channel from delaybuf_18_clk in the hop
# channel, 46 um apart: sign-off extracted 29.8 fF on that wire against 12.8
# estimated, and the east staging lanes and the bank's read registers behind it
# came 56 to 60 ps after the registers' mean, where the estimate had them at +2
# to +4 ps, for 96 of the 112 port skew misses. With a buffer in the band, each
# wire runs straight or as one bend, so the estimate holds, and the balancing
# below sees the delay.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}
# Whether a horizontal wire at y from x0 to x1 crosses an SRAM
proc crosses_macro {x0 x1 y boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$y > $by0 && $y < $by1 && max($x0, $bx0) < min($x1, $bx1)} { return 1 }
  }
  return 0
}
# The free y intervals of the core over x0 to x1
proc free_bands {x0 x1 boxes} {
  set core [[ord::get_db_block] getCoreArea]
  set bands [list [list [$core yMin] [$core yMax]]]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {max($x0, $bx0) >= min($x1, $bx1)} continue
    set kept {}
    foreach band $bands {
      lassign $band lo hi
      if {$by1 <= $lo || $by0 >= $hi} { lappend kept $band; continue }
      if {$by0 > $lo} { lappend kept [list $lo $by0] }
      if {$by1 < $hi} { lappend kept [list $by1 $hi] }
    }
    set bands $kept
  }
  set wide {}
  set least [[ord::get_db_block] getDbUnitsPerMicron]
  foreach band $bands {
    if {[lindex $band 1] - [lindex $band 0] >= $least} { lappend wide $band }
  }
  return $wide
}
# Bands under 1 um, the seams between abutted SRAMs, carry no clock wire; the
# strips of 1.5 um between the core's edges and the SRAMs do. The tree's
# buffers are legalized first, since the builder leaves some over the SRAMs.
detailed_placement -max_displacement {60 30}
# The band that costs a wire from y0 to y1 the least detour, and the point in
# it nearest y0, 1.5 um inside its edges, or its middle if it is narrower
proc best_band {x0 x1 y0 y1 boxes} {
  set best ""
  foreach band [free_bands $x0 $x1 $boxes] {
    lassign $band lo hi
    set y [expr {max($lo, min($hi, $y0))}]
    set cost [expr {abs($y - $y0) + abs($y - $y1)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $band
      set best_cost $cost
    }
  }
  return $best
}
proc point_in_band {band y0} {
  lassign $band lo hi
  set inset [expr {round(1.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$hi - $lo < 2 * $inset} {
    return [expr {($lo + $hi) / 2}]
  }
  return [expr {max($lo + $inset, min($hi - $inset, $y0))}]
}
proc band_point {x0 x1 y0 y1 boxes} {
  set band [best_band $x0 $x1 $y0 $y1 $boxes]
  if {$band eq ""} { return $y0 }
  return [point_in_band $band $y0]
}
set band_master [[ord::get_db] findMaster $::env(CTS_BAND_BUFFER)]
set band_buffers {}
set boxes [macro_boxes]

# Hang each register far from the buffer that drives it on the nearest leaf
# buffer of its own tree instead. The tree builder leaves registers that lie
# alone in a channel or band on a net high above them or at a cluster's far
# edge; a local buffer of their own then adds a stage and a long wire, and in
# trial X5 the 32 port registers still over 50 ps at the tree stage's estimate
# all sat behind such local buffers (+59 to +96 ps). A leaf of the same tree
# (below the same clock gate, or the free register tree) comes at that tree's
# leaf arrival. The leaf's buffer must stand within the sink reach of the
# register, on a wire that does not go round an SRAM.
proc tree_root {net} {
  # Climb through buffers to the net that a clock gate or the port's buffer drives
  while {1} {
    set driver [net_driver_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver getName] eq "clkbuf_port"} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc net_driver_inst {net} {
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { return [$candidate getInst] }
  }
  return ""
}
proc wire_clear {a b} {
  lassign [centre_of_box [$a getBBox]] ax ay
  lassign [centre_of_box [$b getBBox]] bx by
  set x0 [expr {min($ax, $bx)}]
  set x1 [expr {max($ax, $bx)}]
  return [expr {!([crosses_macro $x0 $x1 $ay $::boxes] && [crosses_macro $x0 $x1 $by $::boxes])}]
}
proc manhattan {a b} {
  lassign [centre_of_box [$a getBBox]] ax ay
  lassign [centre_of_box [$b getBBox]] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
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
# Leaves that clock registers, not only clock gates
proc register_leaf {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}
set reach [expr {round($::env(CTS_SINK_REACH) * [$block getDbUnitsPerMicron])}]
set leaves_of [dict create]
set rehomed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver_inst $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set sink [$iterm getInst]
    if {[string match ICG* [[$sink getMaster] getName]]} continue
    if {[manhattan $driver $sink] <= $reach && [wire_clear $driver $sink]} continue
    set root [tree_root $net]
    if {![dict exists $leaves_of [$root getName]]} {
      dict set leaves_of [$root getName] [leaf_buffers $root]
    }
    set best ""
    foreach leaf [dict get $leaves_of [$root getName]] {
      if {![register_leaf $leaf]} continue
      set distance [manhattan $leaf $sink]
      if {$distance > $reach || ![wire_clear $leaf $sink]} continue
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "" || [[$best findITerm Y] getNet] eq $net} continue
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr rehomed
    puts [format "clock: %s from %s to leaf %s, %.1f um" [$sink getName] [$net getName] [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}
puts "clock: $rehomed far registers moved to the nearest leaf of their tree"
set dbu_band [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  lassign [centre_of_box [$driver getBBox]] dx dy
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    # Leave the builder's dummy loads, whose outputs drive nothing
    set load [$iterm getInst]
    if {[string match BUF* [[$load getMaster] getName]] && [[$load findITerm Y] getNet] eq "NULL"} continue
    lassign [centre_of_box [$load getBBox]] lx ly
    set x0 [expr {min($dx, $lx)}]
    set x1 [expr {max($dx, $lx)}]
    if {![crosses_macro $x0 $x1 $dy $boxes] || ![crosses_macro $x0 $x1 $ly $boxes]} continue
    set best [best_band $x0 $x1 $dy $ly $boxes]
    if {$best eq ""} continue
    dict lappend groups $best $iterm
  }
  dict for {band iterms} $groups {
    set y [point_in_band $band $dy]
    # The buffer stands in the band at the mean x of its loads, so that the long
    # wire to it carries its one input pin and its own net stays short: at the
    # driver's x, in trial X9, the bank's 11 south registers hung 55 um along the
    # south strip from their band buffer and came 55 ps after the mean at SS.
    set sum 0
    foreach iterm $iterms { incr sum [lindex [centre_of_box [[$iterm getInst] getBBox]] 0] }
    set bx [expr {$sum / [llength $iterms]}]
    set name clkbuf_band_[llength $band_buffers]
    set buffer [odb::dbInst_create $block $band_master $name]
    set band_net [odb::dbNet_create $block ${name}_net]
    $band_net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $band_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $band_net
    $buffer setLocation [expr {$bx - [$band_master getWidth] / 2}] [expr {$y - [$band_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend band_buffers $buffer
    puts [format "clock: %s in the band at (%.1f, %.1f) um for %d loads of %s, driven from (%.1f, %.1f) um, first %s" \
      $name [expr {$bx / double($dbu_band)}] [expr {$y / double($dbu_band)}] [llength $iterms] [$net getName] \
      [expr {$dx / double($dbu_band)}] [expr {$dy / double($dbu_band)}] [[[lindex $iterms 0] getInst] getName]]
  }
}
puts "clock: [llength $band_buffers] band buffers"

# Give each SRAM clock pin a buffer of its own, fed from the net that feeds
# the nearest leaf buffer of the register tree and placed beside that leaf,
# so that the SRAM is clocked with the flops around it. Hung straight on a
# leaf net, the 25 fF pins slowed those leaves by up to 140 ps; with the
# buffer at the SRAM pin instead, its input wire loaded the net above the
# leaves, which then spread by 100 ps, and the SRAMs came 75 ps late. The
# tree builder splits the clock net into a tree for the clock gates, whose
# leaves come early by the gated subtrees' delay, and one for the registers
# (NET_regs).

set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]

# Each SRAM buffer goes on the leaf's row, centred on the nearest VSS strap at or
# west of the leaf. Beside the leaf it stood at the east end of a row that the
# SRAM cuts off, which the grid feeds from one side only: in run D14 walk level
# 1's SRAM buffer there read the tile's worst VSS drop (1.01%, 7.07 mV), 4.4 um
# from the last strap, and bitmap 1's the second (5.09 mV).
set vss_strap_x {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    set column [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[lsearch $vss_strap_x $column] < 0} { lappend vss_strap_x $column }
  }
}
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
  set x [$leaf_box xMin]
  set strap_x ""
  foreach column $vss_strap_x {
    if {$column <= [$leaf_box xMax] && ($strap_x eq "" || $column > $strap_x)} { set strap_x $column }
  }
  if {$strap_x ne ""} {
    set x [expr {$strap_x - [$sram_buffer getWidth] / 2}]
  }
  set y [$leaf_box yMin]
  # Where the wire to the SRAM's pin would go round an SRAM, the buffer goes
  # into the band that the wire crosses by, above or below the leaf
  set x0 [expr {min($x, ([$pin xMin] + [$pin xMax]) / 2)}]
  set x1 [expr {max($x, ([$pin xMin] + [$pin xMax]) / 2)}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set own [[$iterm getInst] getBBox]
  set others {}
  foreach box $boxes {
    if {$box ne [list [$own xMin] [$own yMin] [$own xMax] [$own yMax]]} { lappend others $box }
  }
  if {[crosses_macro $x0 $x1 $y $others] && [crosses_macro $x0 $x1 $pin_y $others]} {
    set y [band_point $x0 $x1 $y $pin_y $others]
    set y [expr {$y - [$sram_buffer getHeight] / 2}]
    puts [format "clock: %s in the band at y %.1f um" $name [expr {$y / double($dbu)}]]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s by %s from %s, %.1f um from the leaf, at x %.2f um" $sram $name \
    [[[$best findITerm A] getNet] getName] [expr {$best_distance / double($dbu)}] [expr {$x / double($dbu)}]]
}

# Give sinks far from the buffer that drives them a buffer of their own. A
# band buffer's sinks lie along its band and keep it: a local buffer below a
# band buffer added a stage, and in trial X5 the bank's registers behind two
# such pairs came 70 and 96 ps late at the estimate.
source flow/common/local_buffers.tcl
set band_nets {}
foreach buffer $band_buffers { lappend band_nets [[[$buffer findITerm Y] getNet] getName] }
set local_buffers [add_local_buffers $::env(CTS_SINK_REACH) $::env(CTS_LOCAL_BUFFER) $band_nets]

detailed_placement -max_displacement {60 30}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# An SRAM's clock pin (25 fF) at the end of its wire came 60 to 100 ps after
# the registers' mean when its buffer was fed beside a leaf. Move each SRAM
# buffer's input up the register tree, one level at a time, while that brings
# the SRAM closer to the mean arrival of the registers at SS. The local
# buffers of far sinks are moved in the same way, measured at their output.
# A move stops where the new net's driver would stand farther than the move reach
# from the moved cell. The placement's clock wire estimate (M5) holds for short
# wires only: in run D12 local buffers fed from the register tree's root over 60
# to 109 um of wire came 100 ps later on the global route than estimated here.
# A move's new wire may be long, up to the move reach, but must not go round an
# SRAM: the placement's estimate then held within 10 ps of sign-off's
# extraction in run D14, while the one wire of D14's tree that went round the
# SRAMs came 70 ps late (see the band buffers above).
proc within_reach {driver inst {allowed 0}} {
  lassign [centre_of $driver] dx dy
  lassign [centre_of $inst] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 [expr {min($dx, $x)}]
  set x1 [expr {max($dx, $x)}]
  if {[crosses_macro $x0 $x1 $dy $::boxes] && [crosses_macro $x0 $x1 $y $::boxes]} { return 0 }
  return [expr {abs($dx - $x) + abs($dy - $y) <= max($allowed, $::env(CTS_MOVE_REACH) * $dbu)}]
}
# The length of a cell's present clock wire, from its input net's driver
proc wire_length {cell input} {
  set driver [net_driver_inst [$input getNet]]
  lassign [centre_of $driver] dx dy
  lassign [centre_of $cell] x y
  return [expr {abs($dx - $x) + abs($dy - $y)}]
}
# Move a cell's clock input up the tree, measured by a script that gives the
# offset of its sinks from the registers' mean. Every net above the input is a
# candidate whose driver stands within the move reach, on a wire that does not
# go round an SRAM; a net out of reach is passed over and the walk goes on
# above it. In trial X4 the east staging lanes' band buffer stood 41 um above
# the delay buffer that fed it and 27 um above the tree's first buffer, and a
# walk that stopped at the first net out of reach left those lanes 46 to 90 ps
# late. The input ends on the candidate with the smallest offset; the walk
# stops once the offset has turned early by more than the best so far. With
# keep_length, a driver no farther than the present one also counts as within
# reach, since such a move makes no wire longer than the estimate already takes.
proc climb {cell input measure mean {keep_length 0}} {
  set allowed [expr {$keep_length ? [wire_length $cell $input] : 0}]
  set best_net [$input getNet]
  set best [expr {[uplevel #0 $measure] - $mean}]
  set net $best_net
  while {$best > 0} {
    set driver [net_driver_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver getName] eq "clkbuf_port"} break
    set net [[$driver findITerm A] getNet]
    set above [net_driver_inst $net]
    if {$above eq "" || ![within_reach $above $cell $allowed]} continue
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set offset [expr {[uplevel #0 $measure] - $mean}]
    if {abs($offset) < abs($best)} {
      set best $offset
      set best_net $net
    } elseif {$offset < 0} {
      break
    }
  }
  if {[$input getNet] ne $best_net} {
    $input disconnect
    $input connect $best_net
    estimate_parasitics -placement
  }
  return $best
}
set mean [register_mean]

foreach buffer $band_buffers {
  set pins [register_pins [[$buffer findITerm Y] getNet] 1]
  if {[llength $pins] == 0} continue
  set offset [climb $buffer [$buffer findITerm A] [list pins_mean $pins] $mean 1]
  puts [format "clock: %s fed from %s, its %d registers %+.1f ps from the registers' mean at SS" \
    [$buffer getName] [[[$buffer findITerm A] getNet] getName] [llength $pins] $offset]
}

# Bring an SRAM that the climb leaves late or early to the mean with delay
# buffers. The tree's nets within reach of an SRAM buffer are one or several
# stages apart: in run D17 the bank's SRAM stayed on its leaf's net at +77 ps at
# the estimate (+101 ps extracted), since the next net within reach gave about
# -75 ps, and the walk SRAMs of levels 0 and 1 took that net at -61 ps (-80 and
# -88 ps extracted). A late SRAM goes up to the first net within reach that
# clocks it early, and each delay buffer is kept while it brings the SRAM nearer
# the mean. The first stands at the driver of the net that it taps, so that the
# net takes one short branch: in trial X13, with the chain beside the SRAM
# buffer, three 32 um branches on the delay chain above the register tree made
# its registers 12 ps later against the mean.
proc first_early_net {cell input measure mean} {
  set net [$input getNet]
  while {1} {
    set driver [net_driver_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver getName] eq "clkbuf_port"} break
    set net [[$driver findITerm A] getNet]
    set above [net_driver_inst $net]
    if {$above eq "" || ![within_reach $above $cell]} continue
    set old [$input getNet]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set offset [expr {[uplevel #0 $measure] - $mean}]
    if {$offset < 0} { return $offset }
    $input disconnect
    $input connect $old
  }
  estimate_parasitics -placement
  return [expr {[uplevel #0 $measure] - $mean}]
}
proc add_delay_buffers {cell input measure mean offset} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_SRAM_DELAY_BUFFER)]
  set added 0
  while {$offset < 0} {
    set name "[$cell getName]_delay$added"
    set delay [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set feed [$input getNet]
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    $input disconnect
    $input connect $net
    set box [$cell getBBox]
    if {$added == 0} {
      set box [[net_driver_inst $feed] getBBox]
    }
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    set next [expr {[uplevel #0 $measure] - $mean}]
    if {abs($next) >= abs($offset)} {
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    set offset $next
    incr added
  }
  return [list $offset $added]
}
foreach {iterm root} $sram_pins {
  set sram [[$iterm getInst] getName]
  set buffer [net_driver_inst [$iterm getNet]]
  set input [$buffer findITerm A]
  set measure [list clock_arrival "$sram/clk"]
  set offset [climb $buffer $input $measure $mean]
  if {$offset > $::env(CTS_SRAM_TOLERANCE)} {
    set offset [first_early_net $buffer $input $measure $mean]
  }
  set added 0
  if {$offset < -$::env(CTS_SRAM_TOLERANCE)} {
    lassign [add_delay_buffers $buffer $input $measure $mean $offset] offset added
  }
  puts [format "clock: %s fed from %s through %d delay buffers, %+.1f ps from the registers' mean at SS" $sram \
    [[[$buffer findITerm A] getNet] getName] $added $offset]
}
foreach buffer $local_buffers {
  set offset [climb $buffer [$buffer findITerm A] [list clock_arrival "[$buffer getName]/Y"] $mean 1]
  puts [format "clock: %s fed from %s, %+.1f ps at its output from the registers' mean at SS" [$buffer getName] \
    [[[$buffer findITerm A] getNet] getName] $offset]
}

# Move a clock gate whose registers come late up the register tree in the same
# way, measured at the mean of its registers. The builder balances a gated subtree
# against the free registers only coarsely: in run D11 the east staging lanes'
# gates clocked their registers 41 to 57 ps after the mean at SS, and 32 of the
# tile's port registers missed the 50 ps port skew.
set gate_limit 5.0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set pins [register_pins $gated]
  if {[llength $pins] == 0} continue
  set offset [expr {[pins_mean $pins] - $mean}]
  set added 0
  if {$offset > $gate_limit} {
    set offset [climb $gate [$gate findITerm CLK] [list pins_mean $pins] $mean]
  } elseif {$offset < -$::env(CTS_SRAM_TOLERANCE)} {
    # A gate that drives its registers directly and comes early takes delay
    # buffers as an SRAM does: in trial G24c the builder left a fifth of the
    # clones 17 to 26 ps before the registers' mean at SS, and a register that
    # feeds such a gate's enable met its clock pin 98 ps early.
    lassign [add_delay_buffers $gate [$gate findITerm CLK] [list pins_mean $pins] $mean $offset] offset added
  } else {
    continue
  }
  puts [format "clock: gate %s fed from %s through %d delay buffers, its %d registers %+.1f ps from the registers' mean at SS" \
    [$gate getName] [[[$gate findITerm CLK] getNet] getName] $added [llength $pins] $offset]
}
puts [format "clock: registers' mean %.1f ps before the moves, %.1f ps after" $mean [register_mean]]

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

# Repair slew and capacitance with scan_en freed from case analysis, since the
# clones load the gates' enables and scan_en, and repair leaves constant nets
# alone. In trial G24d, without this step, 147 pins of those nets missed the
# slew limit at SS at sign-off (up to 515 ps). The margins cover what routing
# adds, as in the top's tree stage.
unset_case_analysis [get_ports scan_en]
set_max_fanout 24 [current_design]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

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
