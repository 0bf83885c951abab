# Flat timing session, one mode at one corner
suppress_msg 1212
set out $::env(FLAT_OUT)
set results [open $out/results.tsv w]

proc result {key value} {
  puts $::results "$key\t$value"
  puts [format "%-28s %s" $key $value]
}

proc ps {value} {
  if {abs($value) > 1e20} {
    return none
  }
  format %.1f $value
}

# Read the corner's libraries and both levels' netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(FLAT_TOP)
set tiles [get_cells -filter "ref_name == $::env(FLAT_TILE)"]
if {![llength $tiles]} {
  error "no $::env(FLAT_TILE) instance in $::env(TOP_NETLIST)"
}
result tile_copies [llength $tiles]

# Read a SPEF with its own divider. Extraction writes "|" when the flat
# names hold slashes, and those must not be read as hierarchy.
proc read_parasitics {file args} {
  set channel [open $file r]
  set divider /
  while {[gets $channel line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

# Read the top's parasitics, then the tile's into every copy
read_parasitics $::env(TOP_SPEF)
foreach tile $tiles {
  read_parasitics $::env(TILE_SPEF) -path [get_full_name $tile]
}
puts "parasitics: top and [llength $tiles] tile copies read"

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Repeat the tile's write data hold exception in every copy
foreach tile $tiles {
  set name [get_full_name $tile]
  set sources [get_cells [list $name/u_cfg.g_staging*lane_word* $name/u_cfg.g_east_staging*lane_word* \
    $name/u_cfg.wipe_reg]]
  if {[llength $sources] < 385} {
    error "the write data registers of $name are not found"
  }
  set_false_path -hold -from $sources -to [get_pins $name/*u_macro/wd_in*]
}

# Count loaded nets without parasitics. A driver with no net at all, such as a
# dummy load of the clock tree, or a net with no load, is counted apart.
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set channel [open $out/annotation.txt r]
set unannotated {}
set partial {}
set unconnected 0
set unloaded 0
set section ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[set name [string trim $line]] ne "" && $section ne ""} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      lappend $section $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} {
      incr unconnected
    } elseif {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
              && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      incr unloaded
    } else {
      lappend $section [get_full_name $net]
    }
  }
}
close $channel
result unannotated_nets [llength $unannotated]
result partial_nets [llength $partial]
result unconnected_drivers $unconnected
result unloaded_nets $unloaded
foreach net [lrange [concat $unannotated $partial] 0 9] {
  puts "  no parasitics: $net"
}

# Setup and hold slack
result setup_wns [ps [worst_slack -max]]
result setup_tns [ps [total_negative_slack -max]]
result hold_wns [ps [worst_slack -min]]
result hold_tns [ps [total_negative_slack -min]]
foreach {side check} {max setup min hold} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst ne ""} {
    result ${check}_worst_endpoint [get_full_name [$worst pin]]
  }
}

# Worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $out/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $out/hold_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/hold_paths.rpt

# Skew between launch and capture registers, without the uncertainty.
# The SDC's derates stay in. report_clock_skew subtracts the common-path
# pessimism (CRPR) from launch minus capture latency for both checks. For setup
# that is the credit that the setup check takes. For hold it is not: the hold
# check takes the credit off the capture latency, which adds it to launch minus
# capture, so the hold figure is larger than the hold check's own skew by twice
# the credit. On tile D18's pair u_walk.stage_active[2] -> cfg_ack at SS,
# report_clock_skew gave -111.4 ps, and the hold check's own latencies and
# credit (245.7, 317.3 and 39.7 ps) give -31.9 ps. The hold figure is kept as
# an upper bound: every pair whose capture comes later has a credited skew
# under it, and a pair whose launch comes later has one under the setup figure.
# The credited skew of the pair that it names is reported beside it.
set clock $::env(FLAT_CLOCK)
foreach check {setup hold} {
  set source ""
  set target ""
  set uncertainty 0.0
  set crpr ""
  set total ""
  set section ""
  report_clock_skew -$check -digits 3 > $out/${check}_skew.rpt
  set channel [open $out/${check}_skew.rpt r]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    regexp {^Clock (\S+)} $line -> section
    if {$section ne $clock} continue
    regexp {^\s*(\S+) source latency (\S+)} $line -> latency source
    regexp {^\s*(\S+) target latency (\S+)} $line -> latency target
    regexp {^\s*(\S+) clock uncertainty} $line -> uncertainty
    regexp {^\s*(\S+) CRPR} $line -> crpr
    regexp "^\\s*(\\S+) $check skew" $line -> total
  }
  if {$total eq ""} {
    error "report_clock_skew gave no $check skew for $clock"
  }
  result ${check}_skew [ps [expr {abs($total - $uncertainty)}]]
  result ${check}_skew_pins "$source -> $target"
  if {$check eq "hold"} {
    if {$crpr eq ""} {
      error "report_clock_skew gave no CRPR line for $clock"
    }
    result hold_skew_credited [ps [expr {abs($total - $uncertainty - 2.0 * $crpr)}]]
  }
}

# Insertion delay from the clock port to every flop and SRAM clock pin, the
# late arrival for the longest and the early one for the shortest
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e20} {
    lappend unclocked [get_full_name $pin]
  } elseif {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
    lappend arrivals [list [get_full_name $pin] $early $late]
  }
}
result unclocked_pins [llength $unclocked]
foreach pin [lrange $unclocked 0 9] {
  puts "  no clock edge: $pin"
}
if {![llength $arrivals]} {
  error "$clock reaches no register"
}
set by_late [lsort -real -decreasing -index 2 $arrivals]
set by_early [lsort -real -increasing -index 1 $arrivals]
result insertion_pins [llength $arrivals]
result insertion_max [ps [lindex $by_late 0 2]]
result insertion_max_pin [lindex $by_late 0 0]
result insertion_min [ps [lindex $by_early 0 1]]
result insertion_min_pin [lindex $by_early 0 0]

# Longest and shortest at each level
set tile_names [lmap tile $tiles {get_full_name $tile}]
foreach level {tile top} {
  set late {}
  set early {}
  foreach arrival $arrivals {
    set inside [expr {[lindex [split [lindex $arrival 0] /] 0] in $tile_names}]
    if {$inside == ($level eq "tile")} {
      lappend late [lindex $arrival 2]
      lappend early [lindex $arrival 1]
    }
  }
  if {[llength $late]} {
    result insertion_${level}_range "[ps [tcl::mathfunc::min {*}$early]] to [ps [tcl::mathfunc::max {*}$late]]"
  }
}

# List every pin, longest first
set channel [open $out/insertion.txt w]
puts $channel "# $clock clock pin, early and late arrival (ps)"
foreach arrival $by_late {
  puts $channel [format "%-70s %8.1f %8.1f" [lindex $arrival 0] [lindex $arrival 1] [lindex $arrival 2]]
}
close $channel

close $results
puts "session: done"
