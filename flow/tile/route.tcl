# Tile routing
source flow/common/open.tcl
source flow/common/checks.tcl
# Port budgets count from the built tree, measured with the placement's
# wires (the register nearest the mean is chosen as the SDC is read)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
source flow/common/route.tcl
