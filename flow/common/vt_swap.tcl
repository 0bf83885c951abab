# Vt swaps on a routed database: the same layout in another flavor, so that
# no cell moves and no wire changes. The tile's ECO stage uses both
# directions; the top's hold stage uses the hold swaps alone.

# The master of another Vt with the same layout, or "": the first of the
# (from, to) suffix pairs that the master's name ends in, and whose other
# flavor exists with the same size
proc other_vt {master pairs} {
  set name [$master getName]
  foreach {from to} $pairs {
    if {[string match *$from $name]} {
      set other [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$other ne "NULL" && [$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight]} {
        return $other
      }
    }
  }
  return ""
}
# The next faster and the next slower Vt of a master
proc faster_master {master} {
  return [other_vt $master {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}]
}
proc slower_master {master} {
  return [other_vt $master {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}]
}

# The registers that launch the hold misses of the mode whose constraints are read
proc hold_launch_registers {} {
  set registers {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 200 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} continue
    set cell [get_cells -of_objects $start]
    set name [get_full_name $cell]
    if {$name ni $registers} { lappend registers $name }
  }
  return $registers
}

# Read one mode's constraints over the other's
proc read_mode {mode} {
  unset_case_analysis [get_ports scan_en]
  read_sdc_strict [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(SDC)}]
  set_propagated_clock [all_clocks]
}

# Swap one register to its next slower Vt, unless that takes the functional
# worst setup slack below FLOOR; the functional constraints must be loaded
proc try_hold_swap {prefix name floor} {
  set cell [get_cells $name]
  set inst [sta::sta_to_db_inst $cell]
  set old [[$inst getMaster] getName]
  set master [slower_master [$inst getMaster]]
  if {$master eq "" || ![replace_cell $cell [$master getName]]} {
    puts "$prefix: hold at $name left: $old has no slower Vt"
    return 0
  }
  if {[sta::worst_slack_cmd max] < $floor} {
    replace_cell $cell $old
    puts "$prefix: hold at $name left: [$master getName] would miss functional setup"
    return 0
  }
  puts "$prefix: hold from $name: $old -> [$master getName]"
  return 1
}

# Swap the launches of hold misses in the functional mode, then those of the
# shift mode. Every swap is judged by functional setup at 1 GHz, since the
# shift mode's 10 ns clock leaves setup nanoseconds of slack: a swap that takes
# the worst setup slack below 0 and below what it was is undone. The functional
# constraints must be loaded on entry, and are loaded on return.
# SHIFT_SDC, if set, names the shift mode's constraints, SDC the functional
# ones and ECO_HOLD_MARGIN the margin in ps; the prefix starts each line that
# the swaps print.
proc swap_hold_launches {prefix} {
  set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
  set hold_swaps 0
  puts [format "$prefix: func mode, hold %.1f ps, setup %.1f ps before the hold swaps" \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
  foreach name [hold_launch_registers] {
    incr hold_swaps [try_hold_swap $prefix $name $setup_floor]
  }

  # Shift-mode misses, collected in shift mode and swapped in the functional one
  if {[info exists ::env(SHIFT_SDC)]} {
    read_mode shift
    puts [format "$prefix: shift mode, hold %.1f ps before the hold swaps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
    set shift_launches [hold_launch_registers]
    read_mode func
    foreach name $shift_launches {
      incr hold_swaps [try_hold_swap $prefix $name $setup_floor]
    }
    read_mode shift
    puts [format "$prefix: shift mode, hold %.1f ps, setup %.1f ps after the hold swaps" \
      [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
    read_mode func
  }
  puts [format "$prefix: func mode, hold %.1f ps, setup %.1f ps after the hold swaps" \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts "$prefix: $hold_swaps registers swapped to a slower Vt for hold"
}

# The worst hold slack (s) in shift mode, with the functional constraints
# loaded on entry and on return; 1.0 where no SHIFT_SDC is given
proc shift_mode_hold {} {
  if {![info exists ::env(SHIFT_SDC)]} {
    return 1.0
  }
  read_mode shift
  set slack [sta::worst_slack_cmd min]
  read_mode func
  return $slack
}

# Setup swaps: on each path within MARGIN (ps) of a setup miss, the cells that
# drive it, the slowest stage first, take the next faster Vt of the same
# layout until the path has the margin. A swap stands only where the path
# gains and the worst hold, in the functional and in the shift mode, stays at
# or above the lower of ECO_HOLD_MARGIN and what it was. Clock cells are on
# no data path and are left. The functional constraints must be loaded on
# entry, and are loaded on return. Returns the number of swaps.
proc swap_setup_paths {prefix margin} {
  set hold_margin [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]
  set func_floor [expr {min($hold_margin, [sta::worst_slack_cmd min])}]
  set shift_floor [expr {min($hold_margin, [shift_mode_hold])}]
  puts [format "$prefix: func mode, setup %.1f ps, hold %.1f ps before the setup swaps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  # The paths first, each as its endpoint, its slack and its stages (driver
  # cell and delay), since reading the constraints again frees the path objects
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        lappend stages [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    lappend paths [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $stages]
  }
  set swaps 0
  set tried {}
  foreach path $paths {
    lassign $path end_name slack stages
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      if {$slack >= $margin} break
      set name [lindex $stage 0]
      if {$name in $tried} continue
      lappend tried $name
      set cell [get_cells $name]
      set inst [sta::sta_to_db_inst $cell]
      set old [[$inst getMaster] getName]
      set master [faster_master [$inst getMaster]]
      if {$master eq "" || ![replace_cell $cell [$master getName]]} continue
      set now [endpoint_setup $end_name]
      if {$now <= $slack || [sta::worst_slack_cmd min] < $func_floor || [shift_mode_hold] < $shift_floor} {
        replace_cell $cell $old
        continue
      }
      puts [format "$prefix: setup at %s %.1f -> %.1f ps: %s %s -> %s" $end_name $slack $now $name $old [$master getName]]
      set slack $now
      incr swaps
    }
    set slack [endpoint_setup $end_name]
    if {$slack < $margin} {
      puts [format "$prefix: setup at %s left at %.1f ps" $end_name $slack]
    }
  }
  puts [format "$prefix: func mode, setup %.1f ps, hold %.1f ps after %d setup swaps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $swaps]
  return $swaps
}

# The worst setup slack (ps) at an endpoint, a pin or a port, by name
proc endpoint_setup {name} {
  set end [get_pins -quiet $name]
  if {$end eq ""} {
    set end [get_ports $name]
  }
  return [get_property [lindex [find_timing_paths -path_delay max -to $end -group_path_count 1 -endpoint_path_count 1] 0] slack]
}
