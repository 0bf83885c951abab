# Straight guides for the trunk nets that leave the buffer row. Each level-2 buffer
# of the trunk stands in the buffer row below the north edge and drives the leaf
# buffers of two tiles, 30 um lower in the row above the tiles, where the top's
# signal wires fill M6. The global router ran these nets along that row and, where
# it was full, stepped them into the next cell row and back on M7; the detailed
# router made each one-track step with an M5 jog (run T20: 1.09 um on three nets,
# where the trunk must lie on M6 and M7). Each such net's guides are replaced by
# M6 along the buffer row, over the columns of all its pins, an M7 column from
# that row down to each pin in another row, and each pin's own cell open from M1
# up. gcell_edges and gcell_index come from flow/top/guides.tcl.

proc trunk_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign [gcell_edges] xs ys
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer($name) [$tech findLayer $name]
  }
  set count 0
  set kept 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clk_trunk_* $name]} continue
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength $loads] == 0 || [$net getBTermCount] != 0} {
      error "trunk guides: $name has [llength $drivers] drivers, [llength $loads] loads and\
        [$net getBTermCount] ports, not one buffer driving buffers"
    }
    # The global-routing cell of each pin, the driver's first
    set cells {}
    foreach iterm [concat $drivers $loads] {
      set box [$iterm getBBox]
      lappend cells [list [gcell_index $xs [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [gcell_index $ys [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set row [lindex $cells 0 1]
    set other_rows [lsearch -all -index 1 -not -exact $cells $row]
    if {[llength $other_rows] == 0} {
      incr kept
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set columns [lmap cell $cells {lindex $cell 0}]
    set west [tcl::mathfunc::min {*}$columns]
    set east [tcl::mathfunc::max {*}$columns]
    odb::dbGuide_create $net $layer(M6) $layer(M6) [odb::new_Rect [lindex $xs $west] [lindex $ys $row] \
      [lindex $xs [expr {$east + 1}]] [lindex $ys [expr {$row + 1}]]] 0
    foreach cell $cells {
      lassign $cell pin_column pin_row
      set x0 [lindex $xs $pin_column]
      set x1 [lindex $xs [expr {$pin_column + 1}]]
      set pin_box [odb::new_Rect $x0 [lindex $ys $pin_row] $x1 [lindex $ys [expr {$pin_row + 1}]]]
      set guide [odb::dbGuide_create $net $layer(M1) $layer(M2) $pin_box 0]
      $guide setIsConnectedToTerm 1
      foreach {lower upper} {M2 M3 M3 M4 M4 M5 M5 M6} {
        odb::dbGuide_create $net $layer($lower) $layer($upper) $pin_box 0
      }
      if {$pin_row == $row} continue
      # An M7 column between the pin's row and the buffer row, with a via to M6 at each end
      set low [expr {min($pin_row, $row)}]
      set high [expr {max($pin_row, $row)}]
      odb::dbGuide_create $net $layer(M6) $layer(M7) $pin_box 0
      odb::dbGuide_create $net $layer(M7) $layer(M7) [odb::new_Rect $x0 [lindex $ys $low] \
        $x1 [lindex $ys [expr {$high + 1}]]] 0
      odb::dbGuide_create $net $layer(M6) $layer(M7) [odb::new_Rect $x0 [lindex $ys $row] \
        $x1 [lindex $ys [expr {$row + 1}]]] 0
    }
    incr count
  }
  if {$count == 0} {
    error "trunk guides: no trunk net has a pin outside its driver's row"
  }
  puts "trunk guides: $count nets given straight guides, $kept within their driver's row left with the global router's"
}

trunk_guides
