# Hold swaps on the routed top
#
# The ECO stage repairs hold with buffers on its extracted wires to a 10 ps
# margin and then routes its edits, which moves a few paths again: in run T18
# its extraction after routing read -2.5 ps at FF from u_xbar.first_bucket[61]
# to probe_bucket[5], between leaf 0's east branch and leaf 1's west branch,
# which the tree matches at SS, and sign-off read -2.6 ps. Another round of
# buffers would need another route. Here, as in the tile's ECO stage, the
# register that launches a path within the margin at FF takes the next slower
# Vt of the same layout where setup holds, so no wire changes and the ECO's
# extracted wires stay those of the top (the tap and sink balances swap flavors only).
source $::env(TOP_SCRIPTS)/read_views.tcl
read_db $::env(TOP_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/checks.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/vt_swap.tcl
swap_hold_launches hold
write_db $::env(OUTPUT)
