# Flow checks shared by the stages

# Fail on any supply pin that is off the net of its kind
proc check_supply_pins {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are not on their supply net: [lrange $loose 0 9]"
  }
  puts "supply pins: all connected"
}

# Read an SDC and fail on any name in it that matches nothing
proc read_sdc_strict {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $messages]
  if {$unmatched} {
    error "$file: $unmatched constraints match nothing"
  }
  puts "constraints: $file read, every name matched"
}

# Fail on unconstrained endpoints, missing port delays, loops and the rest
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    error "check_setup found problems"
  }
  puts "constraints: check_setup is clean"
}

# Fail on SRAMs that are unplaced, outside the core, off grid or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend problems "$name leaves the core" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend problems "$name is off the grid" }
    foreach {other rect} $boxes {
      if {[$box xMin] < [lindex $rect 2] && [lindex $rect 0] < [$box xMax]
          && [$box yMin] < [lindex $rect 3] && [lindex $rect 1] < [$box yMax]} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $problems]} {
    error "illegal macro placement: [join $problems {, }]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Standard-cell area without taps or fill over the core less the SRAMs
proc report_tile_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set slvt 0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cells [expr {$cells + $area}]
      incr count
      if {[string match *_SL [$master getName]]} { incr slvt }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "cells            %d, %.1f um2 (taps and fill excluded)" $count $cells]
  puts [format "SLVT cells       %d, %.1f%% of cells" $slvt [expr {100.0 * $slvt / max($count, 1)}]]
  puts [format "utilization      %.1f%% of the core less the SRAMs (%.1f um2)" \
    [expr {100.0 * $cells / ($core_area - $macros)}] [expr {$core_area - $macros}]]
}
