# Open a stage's database
suppress_message STA 1212

# Read one corner's Liberty, SS unless CORNER says otherwise
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set corner_libs [dict get [dict create ss $::env(SS_LIBS) ff $::env(FF_LIBS) tt $::env(TT_LIBS) lef $::env(SS_LIBS)] $corner]
foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}

read_db $::env(INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# Keep barred cells out of every repair
set_dont_use $::env(DONT_USE)
