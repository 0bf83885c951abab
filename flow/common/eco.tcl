# Post-route ECO of an opened, routed design
set reports $::env(REPORTS)
set stage $::env(ECO_STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
foreach {layer adjustment} [expr {[info exists ::env(LAYER_ADJUSTMENTS)] ? $::env(LAYER_ADJUSTMENTS) : ""}] {
  set_global_routing_layer_adjustment $layer $adjustment
}

source flow/common/eco_route.tcl

# Slack, TNS and design-rule violators at each corner
proc report_corners {title file} {
  set rows {}
  set lists {}
  foreach corner $::env(CORNERS) {
    utl::redirectStringBegin
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators -digits 1
    set checks [utl::redirectStringEnd]
    set counts {slew 0 capacitance 0 fanout 0}
    set kind ""
    foreach line [split $checks \n] {
      if {[regexp {^max (slew|capacitance|fanout)} $line -> found]} {
        set kind $found
      } elseif {$kind ne "" && [string match *VIOLATED* $line]} {
        dict incr counts $kind
      }
    }
    lappend rows [format "%-6s %10.1f %12.1f %10.1f %12.1f %8d %8d %8d" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner] \
      [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
    lappend lists "$corner violators" $checks
  }

  utl::teeFileBegin $file
  puts "$title, mode func, propagated clock, extracted parasitics"
  puts [format "%-6s %10s %12s %10s %12s %8s %8s %8s" corner setup_wns setup_tns hold_wns hold_tns slew cap fanout]
  foreach row $rows {
    puts $row
  }
  report_checks -path_delay max -group_path_count 3 -format end -digits 1
  report_checks -path_delay min -group_path_count 3 -format end -digits 1
  utl::teeFileEnd

  # Keep the violator lists out of the log
  set stream [open $file a]
  foreach {heading checks} $lists {
    puts $stream "\n$heading\n$checks"
  }
  close $stream
}

# Load parasitics, then the constraints, whose port budgets refer to the
# register nearest the mean clock arrival as the SDC is read
load_parasitics $eco_input
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
report_corners "$stage before repair" $reports/${stage}_before.txt

# Record the placement and the pin count of every net
eco_snapshot

# Repair with the fill taken out, the global router recording the edits
remove_fillers
global_route -start_incremental
repair_design
puts "eco: design rules repaired at [elapsed]"
repair_timing -setup -repair_tns 100 -max_passes $::env(SETUP_PASSES)
puts "eco: setup repaired at [elapsed]"
# Stop at the buffer budget (RSZ-0060) and go on with what was inserted
for {set round 0} {$round < 3} {incr round} {
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    if {$message ne "RSZ-0060"} {
      error $message
    }
    puts "eco: hold repair stopped at $::env(HOLD_BUFFER_PERCENT)% buffers"
    break
  }
  if {[sta::worst_slack_cmd min] >= 0} break
}

# Pad the hold endpoints that repair gave up on (RSZ-0064), a buffer at each load pin
set pad_cell [lindex $::env(BUFFER) 0]
set pads 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
  set pin [$path_end pin]
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {![string match *dbITerm $iterm] || [[$iterm getNet] isDoNotTouch]} continue
  set box [[$iterm getInst] getBBox]
  incr pads
  insert_buffer -buffer_cell $pad_cell -load_pins $pin -buffer_name eco_hold_pad_$pads -net_name eco_hold_pad_$pads \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts "eco: timing repaired at [elapsed], $pads hold pads"

# Give a stronger buffer to each driver whose load pin is still over its slew
# limit. repair_design left two in run T13, on nets that it neither buffered
# nor resized: 324.5 ps at wire8935/A after 132 um of wire from a BUFx6f, and
# 84.2 ps at tile 0's scan_en from another; run T14e, with a margin of 10% in
# repair_design, ended on the same two. Where the driver is already a BUFx12f
# or stronger, the wire itself sets the slew, and a BUFx12f goes in halfway
# between the driver and its loads instead, driving all of them: in run T15
# repair_design left net9396 running 125 um from a BUFx16f at the west end to
# 3 loads at x 140 um with 350.7 ps at SS, and a BUFx12f in the driver's place
# left it there.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set upsized 0
set halved 0
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
# The nets first, each once, since a buffer put in renames its loads' net
set slew_nets {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set iterm [lindex [sta::sta_to_db_pin [get_pins $pin_name]] 0]
  if {![string match *dbITerm $iterm]} continue
  if {![dict exists $slew_nets [[$iterm getNet] getName]]} {
    dict set slew_nets [[$iterm getNet] getName] [list [$iterm getNet] $pin_name]
  }
}
dict for {net_name entry} $slew_nets {
  lassign $entry net pin_name
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
  }
  if {$driver eq "" || ![regexp {^BUFx(\d+)} [[$driver getMaster] getName] -> drive]} continue
  if {$drive < 12} {
    puts "eco: [$driver getName] [[$driver getMaster] getName] to [$strong getName] for the slew at $pin_name"
    $driver swapMaster $strong
    incr upsized
    continue
  }
  set loads {}
  set sx 0
  set sy 0
  foreach candidate [$net getITerms] {
    if {![$candidate isInputSignal]} continue
    set box [[$candidate getInst] getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend loads [get_pins "[[$candidate getInst] getName]/[[$candidate getMTerm] getName]"]
  }
  set box [$driver getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2 + $sx / [llength $loads]) / 2.0 / $dbu}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2 + $sy / [llength $loads]) / 2.0 / $dbu}]
  incr halved
  insert_buffer -buffer_cell [$strong getName] -load_pins $loads -buffer_name eco_slew_$halved \
    -net_name eco_slew_$halved -location [list $x $y]
  puts [format "eco: eco_slew_%d at (%.1f, %.1f) um for the %d loads of %s, %s from %s" $halved $x $y \
    [llength $loads] [$net getName] $pin_name [[$driver getMaster] getName]]
}
puts "eco: $upsized drivers of slew misses upsized, $halved buffers halfway on their wires"

# Legalize the new and resized cells around the others, and collect the nets
# whose pins were added, removed, resized or moved
set touched [eco_touched_nets [eco_legalize]]

# Take in the nets that the route stage left with violations, so that the
# router lays them again from their guides rather than repairing round them
if {[info exists ::env(ROUTE_DRC)]} {
  set stream [open $::env(ROUTE_DRC)]
  set text [read $stream]
  close $stream
  set violated 0
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched $name]} continue
    dict set touched $name $net
    incr violated
  }
  puts "eco: $violated nets with route-stage violations added"
}

eco_route_edits $touched

# Repair antennas, then route again, while violations remain
for {set round 0} {$round < 3} {incr round} {
  set antennas [check_antennas]
  if {!$antennas} break
  if {![repair_antennas -iterations 1]} {
    puts "eco: $antennas antenna violations, no diode inserted"
    break
  }
  route_in_detail
}
check_antennas -report_file $reports/${stage}_antenna.txt

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_supply_pins

write_db $::env(OUTPUT)
puts "eco: $::env(OUTPUT) written at [elapsed]"

# Report on the wires as routed
load_parasitics $::env(OUTPUT)
report_corners "$stage after repair" $reports/${stage}_after.txt
utl::teeFileAppendBegin $reports/${stage}_after.txt
puts "router violations $::router_violations"
puts "run time [elapsed]"
utl::teeFileEnd
