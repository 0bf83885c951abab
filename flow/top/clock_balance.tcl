# Procedures of the clock balance stages on the routed top (tap balance, sink balance)

# Clock arrival at a pin, midway between early and late
proc arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} {
    error "clock balance: no timing pin $name"
  }
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# The flavors of a cell. Every flavor of a cell shares one layout, so a swap
# moves no cell and no wire.
set flavors {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
proc flavor_of {master} {
  foreach flavor $::flavors {
    if {[string match *$flavor $master]} {
      return $flavor
    }
  }
  return ""
}
proc flavored {master flavor} {
  set from [flavor_of $master]
  if {$from eq ""} {
    error "clock balance: $master has no flavor suffix"
  }
  return [string range $master 0 end-[string length $from]]$flavor
}

# The tile's insertion delay from its view: the midpoint of its clock tree paths,
# zero for a view without them
proc tile_view_latency {lib} {
  set channel [open $lib]
  set view [read $channel]
  close $channel
  set tree_paths [regexp -all -inline \
    {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} $view]
  if {[llength $tree_paths] == 6} {
    return [expr {([lindex $tree_paths 2] + [lindex $tree_paths 5]) / 2.0}]
  } elseif {[llength $tree_paths] == 0} {
    return 0.0
  }
  error "clock balance: $lib has [expr {[llength $tree_paths] / 3}] clock tree paths on clk, expected two"
}
