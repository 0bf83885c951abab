# Tile post-route ECO
source flow/common/open.tcl
source flow/common/checks.tcl
set eco_input $::env(INPUT)
source flow/common/eco.tcl
