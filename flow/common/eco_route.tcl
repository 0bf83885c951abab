# Edits on a routed database: legalize the new and changed cells around the
# others, and route again only the nets that the edits touched. Used by the
# top's ECO stage (flow/common/eco.tcl) and the tile's hold round
# (flow/tile/eco.tcl); the top's route repair (flow/top/route_repair.tcl) routes
# with route_in_detail. The caller sets ::reports and ::stage, and
# ::start_time for the times printed; ECO_ROUTE_ITERATIONS caps the router.

proc elapsed {} {
  set seconds [expr {[clock seconds] - $::start_time}]
  return [format "%d:%02d" [expr {$seconds / 60}] [expr {$seconds % 60}]]
}

# Extract a written database in a session of its own, and load the result at
# every corner, as OUTPUT's name with .spef. Extraction rewrites the wires that
# it reads, after which the detailed router no longer takes them as routed (over
# 400,000 violations on the unchanged top), so this session's own database is
# never extracted.
set ::spef [file rootname $::env(OUTPUT)].spef
proc load_parasitics {odb} {
  set commands [join [list "read_db $odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" \
    "write_spef $::spef"] \n]
  file delete -force $::spef
  exec openroad -no_init -no_splash -threads $::env(THREADS) << $commands >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef
  }
  puts "eco: parasitics of $odb extracted at [elapsed]"
}

# Record every cell's master and place, and every net's pin count
proc eco_snapshot {} {
  set ::eco_masters {}
  set ::eco_locations {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    dict set ::eco_locations [$inst getName] [$inst getLocation]
  }
  set ::eco_pin_counts {}
  foreach net [[ord::get_db_block] getNets] {
    dict set ::eco_pin_counts [$net getName] [expr {[$net getITermCount] + [$net getBTermCount]}]
  }
}

# Legalize the new and resized cells around the others, which are locked, and
# connect their supplies. Returns the new and resized cells.
proc eco_legalize {} {
  set locked {}
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  puts "eco: [llength $changed] cells new or resized, [llength $locked] held in place"
  return $changed
}

# The nets whose pins were added, removed, resized or moved, as a dict by name
proc eco_touched_nets {changed} {
  set block [ord::get_db_block]
  set edited $changed
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_locations $name] && [dict get $::eco_locations $name] ne [$inst getLocation]} {
      lappend edited $inst
    }
  }
  set touched {}
  foreach inst $edited {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $::eco_pin_counts $name]
        || [dict get $::eco_pin_counts $name] != [$net getITermCount] + [$net getBTermCount]} {
      dict set touched $name $net
    }
  }
  return $touched
}

# Route the edits globally, then in detail. The global router clears the wires
# of the nets that it routes again, and the rest of the touched nets are
# cleared here. Further arguments go to the global router.
proc eco_route_edits {touched args} {
  global_route -end_incremental {*}$args
  set cleared 0
  dict for {name net} $touched {
    if {[$net isDoNotTouch] || [$net getWireType] eq "FIXED"} continue
    incr cleared [destroy_wire $net]
  }
  puts "eco: [dict size $touched] nets touched, $cleared wires cleared by hand at [elapsed]"
  route_in_detail
}

# Route in detail, into DRC_FILE (the stage's report by default) and up to
# ITERATIONS (ECO_ROUTE_ITERATIONS by default). The router stops with
# DRT-1231 where a wire that it finds in place meets a pin of its net with no
# access point of this session's pin access in reach, also on nets that were
# not edited. At the first such stop every signal wire but the clock's and the
# fixed ones is cleared, so that the router lays them all again from their
# guides and finds no other such wire; the named pins' nets are cleared too.
# The router is then run again. A pin named twice, or a sixth stop, ends the
# stage with an error.
proc route_in_detail {{drc_file ""} {iterations ""}} {
  if {$drc_file eq ""} {
    set drc_file $::reports/${::stage}_drc.rpt
  }
  if {$iterations eq ""} {
    set iterations $::env(ECO_ROUTE_ITERATIONS)
  }
  set named {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter $iterations
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      set counts [regexp -all -inline {Number of violations = (\d+)} $log]
      set ::router_violations [expr {[llength $counts] ? [lindex $counts end] : 0}]
      puts "route: detailed route done at [elapsed], $::router_violations violations, $attempt starts"
      return
    }
    set pins [lsort -unique [dict values [regexp -all -inline {Pin (\S+) does not have access point} $log]]]
    if {![llength $pins]} {
      error "route: detailed route failed: $message"
    }
    foreach pin $pins {
      if {$pin in $named} {
        error "route: $pin has no access point again after its net's wires were cleared"
      }
    }
    if {$attempt >= 6} {
      error "route: detailed route failed at its ${attempt}th start: $message"
    }
    if {![llength $named]} {
      puts "route: the wires of [clear_signal_wires] signal nets cleared at [elapsed] (DRT-1231)"
    }
    foreach pin $pins {
      set iterm [[ord::get_db_block] findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net eq "NULL" || [$net isDoNotTouch]} {
        error "route: $pin has no access point and no wire to clear"
      }
      destroy_wire $net
      lappend named $pin
      puts "route: [$net getName] laid again from its guides for $pin (DRT-1231)"
    }
  }
}

# Clear the wires of every signal net other than a clock net, a fixed or a
# do-not-touch one; returns how many were cleared
proc clear_signal_wires {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getWireType] eq "FIXED" || [is_clock_net $net]} continue
    incr cleared [destroy_wire $net]
  }
  return $cleared
}

# A net of the clock: so marked, or joined to a clock pin
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}
