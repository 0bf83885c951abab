# Hold repair in scan shift mode
#
# The functional constraints hold scan_en at 0, so hold repair in that mode
# leaves the shift paths untimed: scan_en to the scan flops' SE pins and the
# clock gates' test enables, and the chains into the SI pins. Run D10's
# sign-off missed hold there by 25.8 ps at FF on 28 SE pins. This reads the
# shift mode's constraints, which leave scan_en free, repairs hold at every
# loaded corner, and reads the functional constraints again. Where the level
# gives no SHIFT_SDC, nothing is done.
proc repair_shift_hold {} {
  if {![info exists ::env(SHIFT_SDC)]} {
    return
  }
  unset_case_analysis [get_ports scan_en]
  set ::clock_tree_built 1
  read_sdc_strict $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  puts [format "shift hold: worst %.1f ps before repair" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  for {set round 0} {$round < 3} {incr round} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    if {[sta::worst_slack_cmd min] >= 0} break
  }
  puts [format "shift hold: worst %.1f ps after repair" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  read_sdc_strict $::env(SDC)
  set_propagated_clock [all_clocks]
}
