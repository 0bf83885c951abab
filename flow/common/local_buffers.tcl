# Local clock buffers for far sinks
#
# The tree builder hangs registers that lie alone in a channel or band on a
# level of the tree high above them: in tile run D9 the bank's port registers
# at the bank channel's south end were clocked over 74 um of wire, with 136 ps
# of slew at TT and 66 ps of port skew, and in top run T11 one leaf buffer of
# a gated clock in the north band drove 10 registers over 58 um, with 69.3 ps
# of slew at TT. Each register clock pin farther than the reach from the
# buffer that drives it moves to a local buffer; sinks of one net within half
# the reach of each other share one at their centre. Clock gates stay where
# the builder balanced their subtrees. Nets named in skip keep their sinks.
# Returns the new buffers.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_local_buffers {reach_um master {skip {}}} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set groups {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in $skip} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [centre_of $driver] dx dy
    set seeds {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      # Clock gates stay where the builder balanced their subtrees
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [centre_of [$iterm getInst]] x y
      if {abs($x - $dx) + abs($y - $dy) <= $reach} continue
      set found -1
      for {set index 0} {$index < [llength $seeds]} {incr index} {
        lassign [lindex $seeds $index] sx sy
        if {abs($x - $sx) + abs($y - $sy) <= $reach / 2} { set found $index; break }
      }
      if {$found < 0} {
        lappend seeds [list $x $y]
        set found [expr {[llength $seeds] - 1}]
      }
      dict lappend groups "$net $found" $iterm
    }
  }
  set local_buffers {}
  set local_master [[ord::get_db] findMaster $master]
  dict for {key sinks} $groups {
    set net [lindex $key 0]
    set name clkbuf_local_[llength $local_buffers]
    set buffer [odb::dbInst_create $block $local_master $name]
    set local_net [odb::dbNet_create $block ${name}_net]
    $local_net setSigType CLOCK
    set sx 0
    set sy 0
    foreach iterm $sinks {
      lassign [centre_of [$iterm getInst]] x y
      incr sx $x
      incr sy $y
      $iterm disconnect
      $iterm connect $local_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local_net
    $buffer setLocation [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    lappend local_buffers $buffer
    puts [format "clock: %s for %d sinks of %s, first %s" $name [llength $sinks] [$net getName] \
      [[[lindex $sinks 0] getInst] getName]]
  }
  return $local_buffers
}
