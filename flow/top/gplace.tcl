# Top global placement

source $::env(TOP_SCRIPTS)/read_views.tcl
read_db $::env(TOP_IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
# The hop takes about 73% of the M6 tracks over the tiles in straight runs, so M6 keeps all of them.
set_global_routing_layer_adjustment M6 0

# Keep the hop nets, each from one tile's intersection output to its west neighbour's
# input, as plain wires: the hop stage lays each on one M6 track over the tiles. The
# tiles' views give the hop inputs a max_transition, which sign-off checks and which
# repair would otherwise meet with buffers off the strip's rows.
set hop_nets 0
foreach net [[ord::get_db_block] getNets] {
  set outputs 0
  set inputs 0
  set others [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[[$iterm getInst] getMaster] getName] ne "pce_tile"} {
      incr others
    } elseif {[regexp {^(isect|color)_out} $pin]} {
      incr outputs
    } elseif {[regexp {^(isect|color)_in} $pin]} {
      incr inputs
    } else {
      incr others
    }
  }
  if {$outputs == 1 && $inputs >= 1 && $others == 0} {
    $net setDoNotTouch 1
    incr hop_nets
  }
}
if {$hop_nets == 0} {
  error "no hop net between two tiles"
}
puts "hop: $hop_nets nets between tiles kept from repair"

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
# pin, one at the east end for the key and result ports, one at the west end for the
# register port and the crossbar, and one beside the group select's clock gates.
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
# The select's gates sit west of its first-stage column, which spans the tile's height
place_synchronizer $block u_select_reset_sync [expr {$west_end - [ord::microns_to_dbu 16.0]}] \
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

# Fix the half-way registers of the idle flag and the lookup enable in the middle of the
# strip, for the same reason
set x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name {u_mgmt.idle_half_q_reg u_key_in.enable_half_q_reg} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  set x [place_firm $block $inst $x $middle_y]
}

# Lock the group select's first-stage registers, which take tile 0's hop outputs, in a
# column just west of tile 0, each in the row of its net's M6 track. Left to the
# placer (run T6) they stood up to 100 um west and 120 um off their tracks, and the
# router carried those 1,316 nets across tile 0's dense M8 band (1,351 violations).
# In the column each net runs straight west on its own track, which is free from the
# tile's output pin to its west edge.
set tile0 [lindex $tiles 0]
set column_east [expr {$west_end - [ord::microns_to_dbu $::env(TOP_HALO_UM)]}]
set column_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $column_east && [$box xMax] > $column_east - [ord::microns_to_dbu 2.0]} {
    lappend column_rows $row
  }
}
set flops_by_row [dict create]
set fixed 0
foreach iterm [$tile0 getITerms] {
  if {![regexp {^(isect|color)_out\[} [[$iterm getMTerm] getName]] || ![$iterm isOutputSignal]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lsearch -all -inline -not [$net getITerms] $iterm]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
    error "[$net getName] from [$tile0 getName] does not drive exactly one pin"
  }
  set load [lindex $loads 0]
  set flop [$load getInst]
  if {![[$flop getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
    error "[$net getName] from [$tile0 getName] does not drive a register's D pin"
  }
  set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
  set row_found ""
  foreach row $column_rows {
    set box [$row getBBox]
    if {[$box yMin] <= $pin_y && $pin_y < [$box yMax]} {
      set row_found $row
    }
  }
  if {$row_found eq ""} {
    error "no row of the west end at the track of [$net getName]"
  }
  dict lappend flops_by_row $row_found $flop
}
# Cells already placed near the column (taps, end caps) and placement blockages
set column_west [expr {$column_east - [ord::microns_to_dbu 30.0]}]
set placed {}
foreach inst [$block getInsts] {
  set ibox [$inst getBBox]
  if {[$inst isPlaced] && [$ibox xMax] > $column_west && [$ibox xMin] < $column_east} {
    lappend placed [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set bbox [$blockage getBBox]
  lappend placed [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}
foreach row [dict keys $flops_by_row] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set taken {}
  foreach shape $placed {
    lassign $shape x_low y_low x_high y_high
    if {$y_low < [$box yMax] && $y_high > [$box yMin] && $x_high > [$box xMin] && $x_low < [$box xMax]} {
      lappend taken [list $x_low $x_high]
    }
  }
  set x [$box xMax]
  foreach flop [dict get $flops_by_row $row] {
    set width [[$flop getMaster] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      set x [expr {($x - $width - [$box xMin]) / $site * $site + [$box xMin]}]
      foreach span $taken {
        if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
          set x [lindex $span 0]
          set moved 1
        }
      }
    }
    if {$x < [$box xMin]} {
      error "the west end's row at [ord::dbu_to_microns [$box yMin]] um is too short for its registers"
    }
    place_firm $block $flop $x [$box yMin]
    # Locked, since the place stage frees FIRM cells before legalizing (run T7
    # moved them up to five rows off their tracks)
    $flop setPlacementStatus LOCKED
    lappend taken [list $x [expr {$x + $width}]]
    set x [expr {$x - [ord::microns_to_dbu 0.216]}]
    incr fixed
  }
}
puts "Registers fixed west of [$tile0 getName] on their hop tracks: $fixed in [dict size $flops_by_row] rows"

# Place, weighting the worst paths
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY)

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(TOP_OUT)
