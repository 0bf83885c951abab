# Hold pads on the top's port paths, after the last stage that moves a clock
# arrival
#
# The port budgets count from the register nearest the mean clock arrival of
# the top's registers (constraints, "Port budgets"). The tap and sink balances
# move those arrivals after the ECO stage has repaired hold, and with them the
# reference and the capturing registers' clocks, so a path that starts at an
# input port or ends at an output port can come out of them within a few ps of
# a hold miss. A Vt swap of a launching register cannot reach such a path.
# Here each port path within PORT_HOLD_MARGIN (ps) at SS or FF, in either mode,
# gets a PORT_HOLD_PAD buffer ahead of the last cell input on it, where the
# worst functional setup path through that input keeps PORT_HOLD_SETUP_FLOOR
# (ps); up to three rounds, a pad a pin each round. The caller legalizes the
# pads and routes their nets.

# The pins to pad: for each endpoint whose worst hold path within the margin
# starts at an input port or ends at an output port, the last cell input on
# that path, as a dict of pin name and slack (ps), in the mode whose
# constraints are loaded
proc port_hold_pins {margin} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {![get_property $start is_port] && ![get_property $end is_port]} continue
    set pad ""
    foreach point [lreverse [get_property $path_end points]] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
        set pad [get_full_name $pin]
        break
      }
    }
    if {$pad eq ""} {
      error "port hold: no cell input on the path from [get_full_name $start] to [get_full_name $end]"
    }
    set slack [get_property $path_end slack]
    if {![dict exists $pins $pad] || $slack < [dict get $pins $pad]} {
      dict set pins $pad $slack
    }
  }
  return $pins
}

# The worst functional setup slack (ps) of the paths through a pin, or "" if
# none is constrained
proc setup_through {name} {
  set path_ends [find_timing_paths -path_delay max -through [get_pins $name] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    return ""
  }
  return [get_property [lindex $path_ends 0] slack]
}

# The port paths within the margin in both modes, as a dict of pin name and
# worst slack (ps); the functional constraints are loaded on entry and on return
proc port_hold_both_modes {margin} {
  set pins [port_hold_pins $margin]
  if {[info exists ::env(SHIFT_SDC)]} {
    read_mode shift
    dict for {pad slack} [port_hold_pins $margin] {
      if {![dict exists $pins $pad] || $slack < [dict get $pins $pad]} {
        dict set pins $pad $slack
      }
    }
    read_mode func
  }
  return $pins
}

# Pad the port paths; returns the number of pads
proc pad_port_hold {prefix} {
  set margin $::env(PORT_HOLD_MARGIN)
  set floor $::env(PORT_HOLD_SETUP_FLOOR)
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pads 0
  for {set round 1} {$round <= 3} {incr round} {
    set pins [port_hold_both_modes $margin]
    puts "$prefix: round $round, [dict size $pins] port paths within $margin ps of a hold miss"
    set padded 0
    dict for {name slack} $pins {
      set setup [setup_through $name]
      if {$setup ne "" && $setup < $floor} {
        puts [format "$prefix: hold %.1f ps at %s left: setup through it %.1f ps, under %s ps" $slack $name $setup $floor]
        continue
      }
      set iterm [lindex [sta::sta_to_db_pin [get_pins $name]] 0]
      if {![string match *dbITerm $iterm] || [[$iterm getNet] isDoNotTouch]} {
        puts [format "$prefix: hold %.1f ps at %s left: no net to pad" $slack $name]
        continue
      }
      set box [[$iterm getInst] getBBox]
      incr pads
      insert_buffer -buffer_cell $::env(PORT_HOLD_PAD) -load_pins [get_pins $name] \
        -buffer_name port_hold_pad_$pads -net_name port_hold_pad_$pads \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      puts [format "$prefix: port_hold_pad_%d at %s, hold %.1f ps, setup through it %s ps" $pads $name $slack \
        [expr {$setup eq "" ? "unconstrained" : [format %.1f $setup]}]]
      incr padded
    }
    if {!$padded} break
  }
  set left [port_hold_both_modes $margin]
  dict for {name slack} $left {
    puts [format "$prefix: port path at %s still at %.1f ps, within the %s ps margin" $name $slack $margin]
  }
  puts "$prefix: $pads pads on port paths, [dict size $left] port paths left within the margin"
  return $pads
}
