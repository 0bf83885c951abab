# Routing strips beside the tile's SRAMs, for the route stage and the ECO
# stage's hold round
#
# Keep the last M2 and M3 track beside every SRAM free. A via there lies
# closer to the SRAM's obstruction than the layers' 0.018 um spacing, yet a
# wire on the same track is legal, so the router may take the track and then
# be unable to leave it: in run D19 it ran a net 27 um up the last M3 track of
# the halo west of bitmap level 3, put a via on it 0.013 um from the SRAM, and
# kept that marker through 40 iterations and three route-repair trials. A
# strip of 0.020 um on both layers along each SRAM edge makes that track
# unusable for wires too. The strips are taken off after detailed routing
# (remove_route_strips), so they are not in the routed database.
proc add_route_strips {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set strip [expr {round(0.020 * [$block getDefUnits])}]
  set ::route_strips {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    foreach name {M2 M3} {
      set layer [$tech findLayer $name]
      foreach rect [list \
          [list [expr {$x0 - $strip}] [expr {$y0 - $strip}] $x0 [expr {$y1 + $strip}]] \
          [list $x1 [expr {$y0 - $strip}] [expr {$x1 + $strip}] [expr {$y1 + $strip}]] \
          [list $x0 [expr {$y0 - $strip}] $x1 $y0] \
          [list $x0 $y1 $x1 [expr {$y1 + $strip}]]] {
        lappend ::route_strips [odb::dbObstruction_create $block $layer {*}$rect]
      }
    }
  }
  puts "route: [llength $::route_strips] edge strips of [expr {$strip / double([$block getDefUnits])}] um on M2 and M3 beside the SRAMs"
}

proc remove_route_strips {} {
  foreach obstruction $::route_strips {
    odb::dbObstruction_destroy $obstruction
  }
  set ::route_strips {}
}
