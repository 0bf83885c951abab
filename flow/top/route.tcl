# Top routing
source $::env(TOP_SCRIPTS)/read_views.tcl
read_db $::env(TOP_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
# Port budgets count from the built tree, measured with the placement's
# wires (the register nearest the mean is chosen as the SDC is read)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $::env(DONT_USE)
source flow/common/route.tcl
