# Top constraint check

source $::env(TOP_SCRIPTS)/read_views.tcl
read_db $::env(TOP_IN)
read_sdc $::env(SDC)

# Fail on any unconstrained endpoint, unclocked register, input without a delay or loop
set report $::env(REPORTS)/3_2_check_setup.txt
check_setup -verbose > $report
set file [open $report]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
  puts $findings
  error "check_setup is not clean, see $report"
}
puts "check_setup is clean"
