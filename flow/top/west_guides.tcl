# Straight guides for the nets from tile 0's hop outputs, sourced between global and
# detailed routing. Their registers are locked on the nets' M6 tracks west of tile 0
# (gplace.tcl), and each track is free from the tile's output pin to its west edge.
# The global router counts a track beside a fixed hop wire as blocked, so it sees no
# room over the tile's output pin columns and guides most of these nets through other
# rows (run T7: 1,226 of 1,316 more than 2 um off their tracks). Each net's guides
# are replaced by M6 along its own track, M5 at the tile's pin, and a column from M6
# down to M2 over its register. gcell_edges and gcell_index come from
# flow/top/guides.tcl.

proc west_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign [gcell_edges] xs ys
  foreach name {M2 M3 M4 M5 M6} {
    set layer($name) [$tech findLayer $name]
  }
  set tile [$block findInst u_tile_0]
  if {$tile eq "NULL"} {
    error "west guides: no u_tile_0"
  }
  set count 0
  set kept 0
  foreach iterm [$tile getITerms] {
    if {![regexp {^(isect|color)_out\[} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [lsearch -all -inline -not [$net getITerms] $iterm]
    # A net that repair has buffered keeps the global router's guides
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getPlacementStatus] ne "LOCKED"} {
      incr kept
      continue
    }
    set pin [$iterm getBBox]
    set load [[lindex $loads 0] getBBox]
    set track_row [gcell_index $ys [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set pin_column [gcell_index $xs [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set load_row [gcell_index $ys [expr {([$load yMin] + [$load yMax]) / 2}]]
    set load_column [gcell_index $xs [expr {([$load xMin] + [$load xMax]) / 2}]]
    set low_row [expr {min($track_row, $load_row)}]
    set high_row [expr {max($track_row, $load_row)}]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set cell_xs [list [lindex $xs $load_column] [lindex $xs [expr {$load_column + 1}]]]
    set track_ys [list [lindex $ys $track_row] [lindex $ys [expr {$track_row + 1}]]]
    set load_box [odb::new_Rect [lindex $cell_xs 0] [lindex $ys $load_row] [lindex $cell_xs 1] [lindex $ys [expr {$load_row + 1}]]]
    set turn_box [odb::new_Rect [lindex $cell_xs 0] [lindex $track_ys 0] [lindex $cell_xs 1] [lindex $track_ys 1]]
    # The register's D pin on M2, three cells wide for access
    set guide [odb::dbGuide_create $net $layer(M2) $layer(M2) [odb::new_Rect \
      [lindex $xs [expr {$load_column - 1}]] [lindex $ys $load_row] [lindex $xs [expr {$load_column + 2}]] [lindex $ys [expr {$load_row + 1}]]] 0]
    $guide setIsConnectedToTerm 1
    odb::dbGuide_create $net $layer(M2) $layer(M3) $load_box 0
    # Up the column on M3 to the track's row, then through M4 and M5 to M6
    odb::dbGuide_create $net $layer(M3) $layer(M3) [odb::new_Rect [lindex $cell_xs 0] [lindex $ys $low_row] \
      [lindex $cell_xs 1] [lindex $ys [expr {$high_row + 1}]]] 0
    foreach {lower upper} {M3 M4 M4 M4 M4 M5 M5 M5 M5 M6} {
      odb::dbGuide_create $net $layer($lower) $layer($upper) $turn_box 0
    }
    # M6 along the track to the tile's pin, which is on M5
    odb::dbGuide_create $net $layer(M6) $layer(M6) [odb::new_Rect [lindex $cell_xs 0] [lindex $track_ys 0] \
      [lindex $xs [expr {$pin_column + 1}]] [lindex $track_ys 1]] 0
    set guide [odb::dbGuide_create $net $layer(M5) $layer(M6) [odb::new_Rect [lindex $xs $pin_column] [lindex $track_ys 0] \
      [lindex $xs [expr {$pin_column + 1}]] [lindex $track_ys 1]] 0]
    $guide setIsConnectedToTerm 1
    incr count
  }
  if {$count == 0} {
    error "west guides: no net from u_tile_0's hop outputs"
  }
  puts "west guides: $count nets given straight guides, $kept left with the global router's"
}

west_guides
