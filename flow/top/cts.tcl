# Top clock trees

source $::env(TOP_SCRIPTS)/read_views.tcl
read_db $::env(TOP_IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M6-M7

# Estimate clock wires on M6 and M7, where the router lays every clock net
# that drives no register, not at the platform's average
set_wire_rc -clock -layers {M6 M7}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer BUFx12f_ASAP7_75t_L
set leaf_buffer BUFx16f_ASAP7_75t_L
set delay_buffer BUFx4f_ASAP7_75t_L

# Read the tile's insertion delay from its view
# The view gives the earliest and latest register of the tile, and the subtree is matched
# to the midpoint, as port budgets are. A view without clock tree paths counts as zero.
set channel [open $::env(TILE_LIB)]
set view [read $channel]
close $channel
set tree_paths [regexp -all -inline \
  {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} $view]
set tile_latency 0.0
if {[llength $tree_paths] == 6} {
  set tile_latency [expr {([lindex $tree_paths 2] + [lindex $tree_paths 5]) / 2.0}]
  puts [format "clock: tile view clk tree path %s %.1f ps, %s %.1f ps, matching %.1f ps" \
    [lindex $tree_paths 1] [lindex $tree_paths 2] [lindex $tree_paths 4] [lindex $tree_paths 5] $tile_latency]
} elseif {[llength $tree_paths] == 0} {
  puts "clock: the tile view has no clock tree path, matching 0 ps"
} else {
  error "clock: $::env(TILE_LIB) has [expr {[llength $tree_paths] / 3}] clock tree paths on clk, expected two"
}

# Find the tiles and their clock pins, west to east
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pce_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
if {[llength $tiles] != 8} {
  error "clock: found [llength $tiles] tiles, expected 8"
}
set tap_x {}
foreach tile $tiles {
  set box [[$tile findITerm clk] getBBox]
  lappend tap_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set tile_top [[[lindex $tiles 0] getBBox] yMax]
set die_top [[$block getDieArea] yMax]
set clock_pin [[$block findBTerm clk] getBBox]
set clock_net [[$block findBTerm clk] getNet]

# Sort a sink by place: the tile column it lies in, split at the midpoints between tiles
# with the west end on tile 0, or the east end (port), and the part of the column: the
# north band, the south band, or the side of the tile
set tile_bottom [[[lindex $tiles 0] getBBox] yMin]
set column_edges {}
for {set index 0} {$index < 7} {incr index} {
  lappend column_edges [expr {([[[lindex $tiles $index] getBBox] xMax] + [[[lindex $tiles [expr {$index + 1}]] getBBox] xMin]) / 2}]
}
set east_edge [[[lindex $tiles 7] getBBox] xMax]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_group {inst} {
  lassign [centre $inst] x y
  if {$x > $::east_edge} {
    set column port
  } else {
    set column 0
    while {$column < 7 && $x > [lindex $::column_edges $column]} {
      incr column
    }
  }
  if {$y > $::tile_top} {
    set region north
  } elseif {$y < $::tile_bottom} {
    set region south
  } elseif {$column eq "port"} {
    set region end
  } elseif {$x < [lindex $::tap_x $column]} {
    set region west
  } else {
    set region east
  }
  return [list $column $region]
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] u v
    set x [expr {$x + $u}]
    set y [expr {$y + $v}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

proc move_to {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Nets take a suffix, since a net and a cell of one name stop Yosys from reading
# the netlist
proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

# Split every clk gate by place group, and each group into clusters of at most
# CTS_GATE_CLUSTER registers by place, so that each gate drives one compact cluster
# directly once the tree is built (flow/common/gate_collapse.tcl). Clones share the
# gate's enable and test enable, and each gate moves to the middle of its cluster.
# In run T16, with clusters of up to 160 registers and the builder's subtrees
# below them, the south band's branch of 1,338 registers hung at the head of its
# spine with no delay left to give up, so that the top's registers could come no
# earlier than those subtrees allowed.
source flow/common/gate_collapse.tcl
set max_gated $::env(CTS_GATE_CLUSTER)

# A cluster also spans at most CTS_GATE_REACH um, halved along its longer side
# until it does. The top's registers lie in long bands, and in run T17 a clone's
# 24 registers spread over up to 186 um of one band, too far for the gate alone:
# 310 clock pins missed the TT slew limit at sign-off, up to 89.0 ps. Clusters
# of 12 alone (trial TC3) still spanned up to 93 um, at 59.7 ps by the estimate.
proc place_extent {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [gate_centre [$load getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}
proc split_by_reach {loads size reach} {
  set parts {}
  foreach part [split_by_place $loads $size] {
    if {[llength $part] > 1 && [place_extent $part] > $reach} {
      set parts [concat $parts [split_by_reach $part [expr {int(ceil([llength $part] / 2.0))}] $reach]]
    } else {
      lappend parts $part
    }
  }
  return $parts
}
set gate_reach [expr {round($::env(CTS_GATE_REACH) * [$block getDefUnits])}]
set gate_group [dict create]
set clone_count 0
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set groups [dict create]
  foreach load [$gated_net getITerms] {
    if {![$load isInputSignal]} continue
    dict lappend groups [place_group [$load getInst]] $load
  }
  set clusters {}
  dict for {group loads} $groups {
    foreach part [split_by_reach $loads $max_gated $gate_reach] {
      lappend clusters [list $group $part]
    }
  }
  set part 0
  foreach cluster $clusters {
    lassign $cluster group loads
    if {$part > 0} {
      set inst [clone_gate $gate $part $loads]
      incr clone_count
    } else {
      set inst $gate
    }
    move_to $inst {*}[centroid [lmap load $loads {$load getInst}]]
    dict set gate_group [$inst getName] $group
    incr part
  }
}
puts "clock: [dict size $gate_group] gates after splitting, $clone_count of them clones"

# Collect the top's clk sinks by group and kind: free registers, and gates
set sink_groups [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "pce_tile"} continue
  if {[dict exists $gate_group [$inst getName]]} {
    lassign [dict get $gate_group [$inst getName]] column region
    set kind gated
  } else {
    lassign [place_group $inst] column region
    set kind free
  }
  dict lappend sink_groups "${column}_${region}_$kind" $iterm
}
puts "clock: [dict size $sink_groups] sink groups"
dict for {key sinks} $sink_groups {
  puts "clock:   $key [llength $sinks]"
}

# Place a buffer centred at a point and tie it between two nets
proc add_buffer {name master_name x y input_net output_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $inst
}

# Lay out the trunk: the root at the middle of the tile array, under the pin, and a binary
# tree of branch buffers at the midpoints of their subtrees. Branches longer than
# max_segment get evenly spaced repeaters, so that every path sees the same wire.
set max_segment [expr {100 * $dbu}]
set trunk_y [expr {$die_top - 4 * $dbu}]
set leaf_y [expr {$tile_top + 2 * $dbu}]
set trunk_nets [list $clock_net]
set trunk_insts {}
set root_x [expr {([lindex $tap_x 0] + [lindex $tap_x 7]) / 2}]
puts [format "clock: root %.3f um from the clk pin" \
  [expr {($root_x - ([$clock_pin xMin] + [$clock_pin xMax]) / 2) / double($dbu)}]]
set root_net [add_clock_net clk_trunk_root]
lappend trunk_insts [add_buffer clk_trunk_root $trunk_buffer $root_x $trunk_y $clock_net $root_net]
lappend trunk_nets $root_net

set branches [list [list $root_x $root_net 0 7]]
for {set level 1} {$level <= 3} {incr level} {
  set next {}
  foreach branch $branches {
    lassign $branch from_x from_net first last
    set half [expr {($last - $first + 1) / 2}]
    foreach {low high} [list $first [expr {$first + $half - 1}] [expr {$first + $half}] $last] {
      set to_x [expr {([lindex $tap_x $low] + [lindex $tap_x $high]) / 2}]
      set name "clk_trunk_${level}_${low}"
      set repeaters [expr {int(ceil(abs($to_x - $from_x) / double($max_segment))) - 1}]
      set net $from_net
      for {set step 1} {$step <= $repeaters} {incr step} {
        set x [expr {$from_x + ($to_x - $from_x) * $step / ($repeaters + 1)}]
        set out [add_clock_net "${name}_repeat_$step"]
        lappend trunk_insts [add_buffer "${name}_repeat_$step" $trunk_buffer $x $trunk_y $net $out]
        lappend trunk_nets $out
        set net $out
      }
      if {$level < 3} {
        set out [add_clock_net $name]
        lappend trunk_insts [add_buffer $name $trunk_buffer $to_x $trunk_y $net $out]
        lappend trunk_nets $out
        lappend next [list $to_x $out $low $high]
      } else {
        lappend next [list $to_x $net $low $high]
      }
    }
  }
  set branches $next
}

# Put a leaf buffer above each tile's clock pin. It drives the pin through a tap buffer and
# the column's branches through a column buffer, so that every leaf sees the same load and
# the pin's load does not slow the registers.
set leaf_nets {}
set column_nets [dict create]
set column_feeds [dict create]
set column_x [dict create]
foreach branch $branches tile $tiles x $tap_x {
  lassign $branch - trunk_net index
  set leaf_net [add_clock_net clk_leaf_$index]
  lappend trunk_insts [add_buffer clk_leaf_$index $trunk_buffer $x $leaf_y $trunk_net $leaf_net]
  set tap_net [add_clock_net clk_tap_$index]
  lappend trunk_insts [add_buffer clk_tap_$index $leaf_buffer $x $leaf_y $leaf_net $tap_net]
  [$tile findITerm clk] disconnect
  [$tile findITerm clk] connect $tap_net
  set column_net [add_clock_net clk_column_$index]
  add_buffer clk_column_$index $trunk_buffer $x $leaf_y $leaf_net $column_net
  lappend leaf_nets $leaf_net
  dict set column_nets $index $column_net
  dict set column_feeds $index $leaf_net
  dict set column_x $index $x
}

# Hang the east end on its own branch of the east column
set port_net [add_clock_net clk_port]
add_buffer clk_port_root $trunk_buffer [lindex $tap_x 7] $leaf_y [dict get $column_nets 7] $port_net
dict set column_nets port $port_net
dict set column_feeds port [dict get $column_nets 7]
dict set column_x port [lindex $tap_x 7]
puts "clock: trunk of [llength $trunk_insts] buffers, [expr {[llength $trunk_nets] - 1}] nets"

# The trunk takes no non-default rule. Its nets overlap along the one buffer row,
# and at double width and spacing a global-routing cell of that row held three of
# them on M6, so the router laid the rest on M4 (run T20a: 287 um of the trunk).

# Route each sink group from its column buffer to the group's middle with repeaters at
# most max_route apart, and end it on a branch root that the tree builder grows the
# group's subtree from. Routes to the south band run down the nearer channel.
proc channel_x {column side} {
  if {$column eq "port" || ($column == 7 && $side eq "east")} {
    return [expr {$::east_edge + 2 * $::dbu}]
  }
  if {$side eq "east"} {
    return [lindex $::column_edges $column]
  }
  if {$column == 0} {
    return [expr {[[[lindex $::tiles 0] getBBox] xMin] - 2 * $::dbu}]
  }
  return [lindex $::column_edges [expr {$column - 1}]]
}

proc route_point {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set fraction [expr {$length == 0 ? 0.0 : $distance / double($length)}]
      return [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $points end]
}

set max_route [expr {100 * $dbu}]
set branch_info [dict create]
set route_count 0
dict for {key sinks} $sink_groups {
  lassign [split $key _] column region kind
  lassign [centroid [lmap sink $sinks {$sink getInst}]] x y
  set start_x [dict get $column_x $column]
  set points [list [list $start_x $leaf_y]]
  if {$region eq "south" && $column ne "port"} {
    set west [channel_x $column west]
    set east [channel_x $column east]
    set channel [expr {abs($x - $west) < abs($x - $east) ? $west : $east}]
    lappend points [list $channel $leaf_y] [list $channel $y]
  } else {
    lappend points [list $x $leaf_y]
  }
  lappend points [list $x $y]
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, int(ceil($length / double($max_route))))}]
  set net [dict get $column_nets $column]
  for {set step 0} {$step < $count} {incr step} {
    set name clk_route_${key}_$step
    set out [add_clock_net $name]
    set inst [add_buffer $name $trunk_buffer {*}[route_point $points [expr {$length * $step / double($count)}]] $net $out]
    if {$step == 0} {
      set head [$inst getName]
    }
    set net $out
    incr route_count
  }
  set branch_net [add_clock_net clk_branch_$key]
  add_buffer clk_branch_$key $trunk_buffer $x $y $net $branch_net
  foreach sink $sinks {
    $sink disconnect
    $sink connect $branch_net
  }
  dict set branch_info $key [list $column $kind $head $branch_net]
}
puts "clock: [dict size $branch_info] branches, $route_count route repeaters"

# Legalize the trunk, routes and gates, and hold the trunk in place
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}

# Collect the nets to build: the branches and every gated net below them, then mgmt_clk
# with its own gates
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend found [$gated getName] {*}[gated_nets $gated]
    }
  }
  return $found
}

set build_nets {}
dict for {key info} $branch_info {
  set net [lindex $info 3]
  lappend build_nets [$net getName] {*}[gated_nets $net]
}
set mgmt_net [[$block findBTerm mgmt_clk] getNet]
lappend build_nets [$mgmt_net getName] {*}[gated_nets $mgmt_net]
puts "clock: building [llength $build_nets] nets"

# Build the subtrees. The builder's insertion delays stay off, because it takes the clock
# gates for macros and would delay every ungated register to the gated ones. Dummy loads
# stay off too, since the spines balance the branches.
clock_tree_synthesis -clk_nets [join $build_nets] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -apply_ndr none -no_insertion_delay -dont_use_dummy_load

# Hang each clk gate's registers straight on the gate
collapse_gates $max_gated $::env(CTS_GATE_MASTER) [lmap name [dict keys $gate_group] {$block findInst $name}]

# Give far sinks a local buffer, so that the branches are matched with them in place
source flow/common/local_buffers.tcl
set local_buffers [add_local_buffers $::env(CTS_SINK_REACH) $::env(CTS_LOCAL_BUFFER)]
puts "clock: [llength $local_buffers] local buffers for far sinks"

# Legalize the subtrees before matching them
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Clock arrival at a pin, midway between early and late
proc arrival {name} {
  set pin [sta::find_pin $name]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Register clock pins below a net, through buffers and gates
proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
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

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Gates below a net, through buffers
proc gates_below {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[string match ICG* $master]} {
      if {[llength [sink_pins [$output getNet]]] > 0} {
        lappend gates $inst
      }
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend gates {*}[gates_below [$output getNet]]
    }
  }
  return $gates
}

proc gate_latency {gate} {
  return [mean_arrival [sink_pins [[$gate findITerm GCLK] getNet]]]
}

# Latency of a branch: the mean of its registers, or for gated branches the middle of a
# window of gate_window below the latest gate, since earlier gates are padded up to it
set gate_window 30.0
proc branch_latency {key} {
  lassign [dict get $::branch_info $key] column kind head net
  if {$kind eq "free"} {
    return [mean_arrival [sink_pins $net]]
  }
  set latencies [lmap gate [gates_below $net] {gate_latency $gate}]
  set latest [tcl::mathfunc::max {*}$latencies]
  set earliest [expr {max([tcl::mathfunc::min {*}$latencies], $latest - $::gate_window)}]
  return [expr {($latest + $earliest) / 2.0}]
}

# Aim target_offset above the match at SS. The top's branches are mostly cell delay and
# speed up more than the tile's tree at FF, so this centres both corners on the match.
set target_offset 8.0
proc target {column} {
  set tile [expr {$column eq "port" ? 7 : $column}]
  return [expr {[arrival u_tile_$tile/clk] + $::tile_latency + $::target_offset}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock: net [$net getName] has no driver"
}

proc node_time {net} {
  set driver [net_driver $net]
  return [arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

# Lay a spine of delay buffers beside each column buffer, long enough for the branch that
# needs the most delay. The spine's first node is the net that feeds the column buffer
# (the leaf's net, or column 7's net for the east end), one buffer earlier, for branches
# that come late even on the column buffer: with the tile tree of trial G24d (about
# 45 ps shallower than D18's) the south band's branches came 22 to 32 ps late there
# in trial T17a.
set spines [dict create]
dict for {column column_net} $column_nets {
  set need 0.0
  dict for {key info} $branch_info {
    if {[lindex $info 0] ne $column} continue
    set need [expr {max($need, [target $column] - [branch_latency $key])}]
  }
  set nodes [list [dict get $column_feeds $column] $column_net]
  set start [node_time $column_net]
  set x [dict get $column_x $column]
  while {[node_time [lindex $nodes end]] - $start < $need} {
    if {[llength $nodes] > 64} {
      error "clock: column $column needs more than 64 delay buffers"
    }
    set name clk_spine_${column}_[llength $nodes]
    set out [add_clock_net $name]
    add_buffer $name $delay_buffer $x $leaf_y [lindex $nodes end] $out
    lappend nodes $out
  }
  dict set spines $column $nodes
}

# Hang each branch at the spine node that brings it closest to the match, then move branches
# by a node at a time until none is off by more than half a node
proc hang_branch {key node} {
  lassign [dict get $::branch_info $key] column kind head net
  set pin [[$::block findInst $head] findITerm A]
  $pin disconnect
  $pin connect [lindex [dict get $::spines $column] $node]
  dict set ::branch_node $key $node
}

set branch_node [dict create]
dict for {key info} $branch_info {
  set column [lindex $info 0]
  set nodes [dict get $spines $column]
  set start [node_time [lindex $nodes 1]]
  set error [expr {[branch_latency $key] - [target $column]}]
  set best 1
  for {set node 0} {$node < [llength $nodes]} {incr node} {
    if {abs($error + [node_time [lindex $nodes $node]] - $start) < abs($error + [node_time [lindex $nodes $best]] - $start)} {
      set best $node
    }
  }
  hang_branch $key $best
}

proc settle_branches {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set moved 0
    dict for {key info} $::branch_info {
      set column [lindex $info 0]
      set nodes [dict get $::spines $column]
      set node [dict get $::branch_node $key]
      set error [expr {[branch_latency $key] - [target $column]}]
      set step [expr {$node + 1 < [llength $nodes] ? [node_time [lindex $nodes [expr {$node + 1}]]] - [node_time [lindex $nodes $node]] : 20.0}]
      if {$error > $step / 2 && $node > 0} {
        hang_branch $key [expr {$node - 1}]
        incr moved
      } elseif {$error < -$step / 2 && $node + 1 < [llength $nodes]} {
        hang_branch $key [expr {$node + 1}]
        incr moved
      }
    }
    if {$moved == 0} break
  }
  # A branch moved in the last round leaves parasitics that insert_buffer refuses
  # (EST-0104, seen when the fourth round still moved a branch)
  estimate_parasitics -placement
}
settle_branches 4

# Pad gates that come early against their branch with delay buffers at the gate
set pad_floor 12.0
set pad_count 0
dict for {key info} $branch_info {
  lassign $info column kind head net
  if {$kind ne "gated"} continue
  set floor [expr {[target $column] - $pad_floor}]
  foreach gate [gates_below $net] {
    set pads 0
    while {[gate_latency $gate] < $floor && $pads < 16} {
      set box [$gate getBBox]
      insert_buffer -buffer_cell $delay_buffer -load_pins [sta::find_pin [$gate getName]/CLK] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name clk_pad_[incr pad_count] -net_name clk_pad_$pad_count
      incr pads
    }
  }
}
puts "clock: $pad_count gate pads"

# Legalize, then settle the branches again on what the legal placement gives
detailed_placement
settle_branches 4

# Drop spine buffers below the last node in use
dict for {column nodes} $spines {
  set last 0
  dict for {key node} $branch_node {
    if {[lindex [dict get $branch_info $key] 0] eq $column} {
      set last [expr {max($last, $node)}]
    }
  }
  # The feed and the column buffer's net stay, since the tap and the east end hang on them
  set last [expr {max($last, 1)}]
  foreach net [lrange $nodes [expr {$last + 1}] end] {
    set inst [[net_driver $net] getInst]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  dict set spines $column [lrange $nodes 0 $last]
}
estimate_parasitics -placement
dict for {key info} $branch_info {
  set column [lindex $info 0]
  puts [format "clock: branch %-18s node %2d, %4d registers at match %+6.1f ps" $key [dict get $branch_node $key] \
    [llength [sink_pins [lindex $info 3]]] [expr {[branch_latency $key] - [target $column]}]]
}

# Repair slew and capacitance with scan_en and test_mode released from case analysis,
# since repair leaves constant nets alone and the clones hang on both enables. The
# margins cover the detours that routing adds to the placement's wires.
proc repair_electrical {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Buffer the enables, which now fan out to clones across the bands, then repair setup
# and hold on the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_max_fanout 32 [current_design]
repair_electrical
repair_timing -setup -max_passes 5 -repair_tns 100
repair_timing -hold -hold_margin 10

# Repair again where setup repair took buffers out or hold buffers added load
estimate_parasitics -placement
repair_electrical

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the trees
estimate_parasitics -placement
utl::teeFileBegin $::env(REPORTS)/4_cts_clock.txt
puts "4_cts, SS, propagated clocks, placement parasitics"
report_clock_skew -digits 1
report_clock_latency -digits 1
report_cell_usage -verbose
utl::teeFileEnd

# Report slew and capacitance misses
utl::teeFileBegin $::env(REPORTS)/4_cts_electrical.txt
puts "4_cts, SS, placement parasitics, slew and capacitance violators"
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

write_db $::env(TOP_OUT)
