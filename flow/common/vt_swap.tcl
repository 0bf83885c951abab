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

# Swap in the functional mode, where setup binds, then in shift mode, checking
# setup in both; a swap that takes the worst setup slack below 0 and below what
# it was is undone.
# SHIFT_SDC, if set, names the shift mode's constraints, and ECO_HOLD_MARGIN the
# margin in ps; the prefix starts each line that the swaps print.
proc swap_hold_launches {prefix} {
  set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
  set hold_swaps 0
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      if {![info exists ::env(SHIFT_SDC)]} break
      unset_case_analysis [get_ports scan_en]
      read_sdc_strict $::env(SHIFT_SDC)
      set_propagated_clock [all_clocks]
    }
    puts [format "$prefix: %s mode, hold %.1f ps, setup %.1f ps before the hold swaps" $mode \
      [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
    foreach name [hold_launch_registers] {
      set cell [get_cells $name]
      set inst [sta::sta_to_db_inst $cell]
      set old [[$inst getMaster] getName]
      set master [slower_master [$inst getMaster]]
      if {$master eq "" || ![replace_cell $cell [$master getName]]} {
        puts "$prefix: hold at $name left: $old has no slower Vt"
        continue
      }
      if {[sta::worst_slack_cmd max] < $setup_floor} {
        replace_cell $cell $old
        puts "$prefix: hold at $name left: [$master getName] would miss setup"
        continue
      }
      puts "$prefix: hold from $name: $old -> [$master getName]"
      incr hold_swaps
    }
    puts [format "$prefix: %s mode, hold %.1f ps, setup %.1f ps after the hold swaps" $mode \
      [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
  puts "$prefix: $hold_swaps registers swapped to a slower Vt for hold"
}
