# The top's edits of the global router's guides, sourced between global and
# detailed routing (GUIDE_SCRIPT of flow/common/route.tcl)

proc gcell_edges {} {
  # Lower edges of the global-routing cells in x and in y, each ended by the die's edge
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  lappend xs [[$block getDieArea] xMax]
  lappend ys [[$block getDieArea] yMax]
  return [list $xs $ys]
}

proc gcell_index {edges value} {
  # Index of the global-routing cell that holds VALUE, EDGES being the cells' lower edges
  set low 0
  set high [expr {[llength $edges] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $edges $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}


source $::env(TOP_SCRIPTS)/west_guides.tcl
source $::env(TOP_SCRIPTS)/trunk_guides.tcl
