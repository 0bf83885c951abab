# Top post-route ECO
source $::env(TOP_SCRIPTS)/read_views.tcl
read_db $::env(TOP_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source flow/common/checks.tcl
set eco_input $::env(TOP_IN)
source flow/common/eco.tcl
