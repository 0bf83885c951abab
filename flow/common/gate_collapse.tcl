# Clock gates that drive their registers directly
#
# split_by_place LOADS SIZE: the input pins LOADS cut into clusters of at most
# SIZE by place, halving along the longer side of their extent each time, at
# a multiple of the cluster size.
#
# clone_gate GATE PART LOADS: a clone of a clock gate that takes the input
# pins LOADS off the gate onto a clock net of its own.
#
# collapse_gates MAX MASTER ?GATES?: every clock gate's registers, or those of
# the gates in the list GATES, go onto the gate's own
# output net, the tree builder's buffers below the gate and its dummy loads are
# removed, and the gate takes MASTER, a stronger clock gate of the same pins.
# The tree stages split the gates into clusters of at most MAX registers first,
# so that one gate can drive each cluster. A gate with more sinks, or an
# inverter below a gate, stops the stage.
proc collapse_gates {max master_name {gates ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock: no cell $master_name"
  }
  set collapsed 0
  set dropped 0
  if {$gates eq ""} {
    set gates [$block getInsts]
  }
  foreach gate $gates {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set sinks {}
    set buffers {}
    set pending [list $gated_net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set output [$inst getFirstOutput]
        set below [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        if {[string match BUF* $cell] || ([string match INV* $cell] && $below eq "NULL")} {
          lappend buffers $inst
          if {$below ne "NULL"} { lappend pending $below }
        } elseif {[string match INV* $cell]} {
          error "clock: inverter [$inst getName] below gate [$gate getName]"
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {[llength $sinks] > $max} {
      error "clock: gate [$gate getName] clocks [llength $sinks] sinks, over $max"
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $gated_net
    }
    foreach inst $buffers {
      set output [$inst getFirstOutput]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && $net ne $gated_net} { odb::dbNet_destroy $net }
      incr dropped
    }
    $gate swapMaster $master
    incr collapsed
  }
  puts "clock: $collapsed gates drive their registers directly as $master_name, $dropped buffers below them removed"
}

# clone_gate GATE PART LOADS: a clone of the clock gate GATE, named for PART,
# on the gate's clock, enables and supplies, with a clock net of its own to
# which the input pins LOADS move; returns the clone. The net takes a suffix,
# since a net and a cell of one name stop Yosys from reading the netlist.
proc clone_gate {gate part loads} {
  set block [ord::get_db_block]
  set gated_net [[$gate findITerm GCLK] getNet]
  set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$part"]
  foreach pin {CLK ENA SE VDD VSS} {
    set net [[$gate findITerm $pin] getNet]
    if {$net ne "NULL"} { [$clone findITerm $pin] connect $net }
  }
  set split_net [odb::dbNet_create $block "[$gated_net getName]_split_${part}_net"]
  $split_net setSigType CLOCK
  [$clone findITerm GCLK] connect $split_net
  foreach load $loads {
    $load disconnect
    $load connect $split_net
  }
  return $clone
}

proc gate_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_by_place {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set places [lmap load $loads {concat [gate_centre [$load getInst]] [list $load]}]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap place [lsort -integer -index $axis $places] {lindex $place 2}]
  # Cut at a multiple of the size nearest the middle, so that no cluster is small
  set parts [expr {int(ceil([llength $loads] / double($size)))}]
  set cut [expr {int(ceil($parts / 2.0)) * int(ceil([llength $loads] / double($parts)))}]
  set cut [expr {min($cut, [llength $loads] - 1)}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_by_place [lrange $sorted $cut end] $size]]
}
