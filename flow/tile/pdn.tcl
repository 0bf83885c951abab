# Tile power grid and taps
source flow/common/open.tcl
source flow/common/checks.tcl

# Place taps, also at the ends of the short rows beside the SRAMs
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2 and straps on M5, the tile's top supply layer.
# The straps keep one pitch across the SRAMs, so the top can land its
# M6 via stacks on any of them.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

# Join the SRAMs' M4 supply stripes to the straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -orient {R0 MY MX R180} \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_connect -grid sram -layers {M4 M5}

# A strap that only grazes an SRAM's edge gets no via to the stripes there,
# while the straps across the SRAM join them: check_power_grid below proves it.
suppress_message PDN 110
pdngen

# Check that every supply pin is on its net and reaches the grid
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Give each strap's pin one shape per feed segment, at the pitch of the top's M8
# pairs. The top's drop analysis feeds a hardened block at the middle of each of
# its supply pin shapes. With one shape a strap it took each tile's current at
# the straps' middle line, and read 3.59% in run T11; the same analysis of T11 with
# the tile's pins cut so read 1.15%. The tile's own analysis is
# fed from the top's via landings along the straps, so this counts the M5 between
# a strap's middle and its landings once, in the tile.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set segment [expr {round($::env(HOP_GAP_PITCH) * [$block getDbUnitsPerMicron])}]
set shapes 0
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set count [expr {max(1, round(double($y1 - $y0) / $segment))}]
      set low $y0
      for {set index 1} {$index <= $count} {incr index} {
        set high [expr {$index == $count ? $y1 : $y0 + ($y1 - $y0) * $index / $count / $grid * $grid}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $x0 $low $x1 $high
        $pin setPlacementStatus FIRM
        set low $high
        incr shapes
      }
    }
  }
}
puts "pins: $shapes supply pin shapes of up to $::env(HOP_GAP_PITCH) um on the straps"

write_db $::env(OUTPUT)
