# Tile routing
source flow/common/open.tcl
source flow/common/checks.tcl
# Port budgets count from the built tree, measured with the placement's
# wires (the register nearest the mean is chosen as the SDC is read)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)

# Keep the last M2 and M3 track beside every SRAM free while routing
# (flow/tile/route_strips.tcl); common/route.tcl takes the strips off after
# detailed routing
source flow/tile/route_strips.tcl
add_route_strips

source flow/common/route.tcl
