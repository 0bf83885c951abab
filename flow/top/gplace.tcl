# Top global placement

source $::env(TOP_SCRIPTS)/read_views.tcl
read_db $::env(TOP_IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# The hop takes about 73% of the M6 tracks over the tiles in straight runs, so M6 keeps all of them.
set_global_routing_layer_adjustment M6 0

# Buffer the ports. buffer_ports skips inputs held by case analysis, so those get theirs here.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name ${port}_input_buffer
}

# Give every tied pin its own tie cell, since one tie would span the strip
repair_tie_fanout -separation 0 [get_lib_pins */[lindex $::env(TIE_LO) 0]/[lindex $::env(TIE_LO) 1]]
repair_tie_fanout -separation 0 [get_lib_pins */[lindex $::env(TIE_HI) 0]/[lindex $::env(TIE_HI) 1]]

# Fix each core reset synchronizer in the region that it resets: one under each tile's rst_n
# pin, one at the east end for the key and result ports, and one at the west end for the
# register port, the group select and the crossbar.
set block [ord::get_db_block]
set die [$block getDieArea]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pce_tile"} {
    lappend tiles $inst
  }
}
set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
set south_band [[[lindex $tiles 0] getBBox] yMin]
set west_end [[[lindex $tiles 0] getBBox] xMin]
set east_end [[[lindex $tiles end] getBBox] xMax]

proc place_firm {block inst x y} {
  # Fix INST in the row at (X, Y), on a site, and return the X just east of it
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
      set site [[$row getSite] getWidth]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]
      $inst setPlacementStatus FIRM
    }
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "no row at the place of [$inst getName]"
  }
  return [expr {$x + [[$inst getMaster] getWidth] + [ord::microns_to_dbu 0.216]}]
}

proc place_synchronizer {block name x y} {
  # Put the two stages of synchronizer NAME side by side in the row at (X, Y)
  foreach stage {first_stage_n_reg second_stage_n_reg} {
    set inst [$block findInst $name.$stage]
    if {$inst eq "NULL"} {
      error "no synchronizer stage $name.$stage"
    }
    set x [place_firm $block $inst $x $y]
  }
}

set middle_y [expr {$south_band / 2}]
foreach tile $tiles {
  set pin [[$tile findITerm rst_n] getBBox]
  set index [string range [$tile getName] end end]
  place_synchronizer $block "g_tile_reset\\\[$index\\\].u_sync" [$pin xMin] $middle_y
}
place_synchronizer $block u_core_reset_sync [expr {$west_end - [ord::microns_to_dbu 8.0]}] $middle_y
place_synchronizer $block u_east_reset_sync [expr {$east_end + [ord::microns_to_dbu 4.0]}] \
  [expr {([$die yMin] + [$die yMax]) / 2}]

# Fix the register that starts each tile's walk (chunk_valid) above that tile's pin.
# The valid chains run from the east end one tile a cycle, and a chain of two-pin
# nets has the same length wherever its registers lie between its ends, so the
# placer left them bunched mid-strip: in run T3 tile 3's register stood at the east
# end, 665 um from its pin, and global route read -356.6 ps on it.
set north_y [expr {([[[lindex $tiles 0] getBBox] yMax] + [$die yMax]) / 2}]
foreach tile $tiles {
  set iterm [$tile findITerm chunk_valid]
  # Trace back through the inverter that the scan flop's QN output takes
  set net [$iterm getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} break
    set net [[lindex [lsearch -all -inline -not [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : ""}}] {}] 0] getNet]
  }
  if {$driver eq "" || ![[$driver getMaster] isSequential]} {
    error "[$tile getName]/chunk_valid is not driven by a register"
  }
  set pin [$iterm getBBox]
  place_firm $block $driver [$pin xMin] $north_y
  puts "[$driver getName] fixed above [$tile getName]/chunk_valid"
}

# Fix the idle flag's half-way register in the middle of the strip, for the same reason
set idle_half [$block findInst u_mgmt.idle_half_q_reg]
if {$idle_half eq "NULL"} {
  error "no register u_mgmt.idle_half_q_reg"
}
place_firm $block $idle_half [expr {([$die xMin] + [$die xMax]) / 2}] $middle_y

# Place, weighting the worst paths
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY)

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(TOP_OUT)
