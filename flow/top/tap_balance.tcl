# Tap balance on the routed top
source $::env(TOP_SCRIPTS)/read_views.tcl
read_db $::env(TOP_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/checks.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
set block [ord::get_db_block]

source $::env(TOP_SCRIPTS)/clock_balance.tcl

# Clock arrival at a tile's clock pin, midway between early and late
proc tap_arrival {index} {
  return [arrival u_tile_$index/clk]
}
proc tap_arrivals {} {
  set arrivals {}
  foreach index $::taps {
    lappend arrivals [tap_arrival $index]
  }
  return $arrivals
}
proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Each tap has a leaf buffer and a tap buffer of its own, so the flavor of the
# two sets its arrival alone. The tree stage balances the taps on the
# placement's wires; the routed wires then spread them (run T15: 2.9 ps at the
# tree stage, 21.7 ps extracted at SS).
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_tap_(\d+)$} [$inst getName] -> index]} {
    lappend taps $index
  }
}
set taps [lsort -integer $taps]
if {[llength $taps] != 8} {
  error "tap balance: [llength $taps] tap buffers, expected 8"
}

# Measure each tap under every pair of flavors
set before [tap_arrivals]
puts "tap balance: taps [lmap value $before {format %.1f $value}] ps, spread [format %.1f [spread $before]] ps at SS"
set options {}
foreach index $taps {
  set leaf [get_cells clk_leaf_$index]
  set tap [get_cells clk_tap_$index]
  set leaf_master [get_property $leaf ref_name]
  set tap_master [get_property $tap ref_name]
  foreach leaf_flavor $flavors {
    foreach tap_flavor $flavors {
      replace_cell $leaf [flavored $leaf_master $leaf_flavor]
      replace_cell $tap [flavored $tap_master $tap_flavor]
      dict lappend options $index [list [tap_arrival $index] $leaf_flavor $tap_flavor]
    }
  }
  replace_cell $leaf $leaf_master
  replace_cell $tap $tap_master
}

# Take the target arrival that leaves the least spread, each tap on its nearest
# pair, and of equal spreads the one with the fewest swaps
set best ""
dict for {index choices} $options {
  foreach choice $choices {
    set target [lindex $choice 0]
    set picks {}
    set swaps 0
    foreach tap_index $taps {
      set nearest ""
      foreach other [dict get $options $tap_index] {
        set distance [expr {abs([lindex $other 0] - $target)}]
        if {$nearest eq "" || $distance < $nearest_distance - 0.05} {
          set nearest $other
          set nearest_distance $distance
        }
      }
      lappend picks $nearest
      incr swaps [expr {([lindex $nearest 1] ne "_ASAP7_75t_L") + ([lindex $nearest 2] ne "_ASAP7_75t_L")}]
    }
    set value [spread [lmap pick $picks {lindex $pick 0}]]
    if {$best eq "" || $value < $best_spread - 0.05 || (abs($value - $best_spread) <= 0.05 && $swaps < $best_swaps)} {
      set best $picks
      set best_spread $value
      set best_swaps $swaps
    }
  }
}

# Swap the chosen pairs
foreach index $taps pick $best {
  lassign $pick arrival leaf_flavor tap_flavor
  foreach name [list clk_leaf_$index clk_tap_$index] flavor [list $leaf_flavor $tap_flavor] {
    set cell [get_cells $name]
    set old [get_property $cell ref_name]
    set new [flavored $old $flavor]
    if {$new ne $old} {
      replace_cell $cell $new
      puts "tap balance: $name $old -> $new"
    }
  }
}
set after [tap_arrivals]
puts "tap balance: taps [lmap value $after {format %.1f $value}] ps, spread [format %.1f [spread $after]] ps at SS"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(OUTPUT)
