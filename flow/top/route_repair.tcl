# Route repair on the routed top
source $::env(TOP_SCRIPTS)/read_views.tcl
read_db $::env(TOP_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set start_time [clock seconds]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Clear the wires of every signal net that the ECO stage's router left with a
# violation, so that the router lays them again from their guides
set stream [open $::env(ROUTE_DRC)]
set text [read $stream]
close $stream
set cleared {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWireType] eq "FIXED" || $name in $cleared} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend cleared $name
}
puts "route repair: [llength $cleared] nets cleared"

# Route in detail; a pin without access (DRT-1231) gets its net cleared too
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS)/5_repair_drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins] || $attempt >= 3} {
    error "route repair: detailed route failed: $message"
  }
  foreach {line pin} $pins {
    set net [[$block findITerm $pin] getNet]
    odb::dbWire_destroy [$net getWire]
    puts "route repair: [$net getName] cleared for $pin"
  }
}
set counts [regexp -all -inline {Number of violations = (\d+)} $log]
puts "route repair: [lindex $counts end] violations after [expr {[clock seconds] - $start_time}] s"
write_db $::env(OUTPUT)
