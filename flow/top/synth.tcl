# Top synthesis

yosys -import

set cell_libs $::env(SS_LIBS)
# The reset synchronizers need DFFASRHQN, which the platform's list bars.
set dont_use [lsearch -all -inline -not $::env(DONT_USE) DFFASRHQN*]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells, the tile and its SRAMs as black boxes
foreach lib $cell_libs {
  read_liberty -lib $lib
}
read_liberty -lib $::env(TILE_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# Elaborate. The tile comes from its Liberty view, so its instances carry no parameters.
read_slang -D SYNTHESIS --ignore-assertions --top chambray_pce {*}$::env(TOP_RTL)

hierarchy -check -top chambray_pce
setattr -unset init

# Keep every register. The top's registers are copies placed along the strip, one for
# each tile or stage, and opt_merge folds copies that share clock, data and reset into
# one that drives the whole strip: the reset synchronizers, the chain that starts tiles
# 3 and 1 (merged with the spine chain, so that one register at the east end drove
# tiles 7 and 3, -356.6 ps at global route in run T3), and 28 stage copies of the
# configuration masks.
yosys proc
setattr -set keep 1 t:\$dff t:\$adff t:\$aldff

# Generic synthesis, flat below the top
synth -top chambray_pce -flatten
opt -purge

# Name flops after their registers, which the scan scripts rely on
yosys rename -wire -suffix _reg t:*DFF*

# Map flops to DFFHQN, which has a scan twin
set seq_libs [lsearch -all -inline $cell_libs *SEQ*]
set liberty_args {}
foreach lib $seq_libs {
  lappend liberty_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

# Map logic for delay at the core period
setundef -zero
set abc_liberty_args {}
foreach lib $cell_libs {
  lappend abc_liberty_args -liberty $lib
}
abc -D 1000 -constr $::env(TOP_ABC_CONSTR) {*}$abc_liberty_args {*}$dont_use_args

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(BUFFER)
check -assert -mapped

# Write the netlist and report
write_verilog -noexpr -noattr -nohex -nodec $::env(TOP_NETLIST)
tee -o $::env(REPORTS)/synth_stat.txt stat {*}$abc_liberty_args -liberty $::env(TILE_LIB)

# Report the SLVT share of cells
proc count_cells {pattern} {
  set names [string trim [tee -q -s result.string select -list chambray_pce/t:$pattern]]
  return [llength [split $names "\n"]]
}
set all_cells [count_cells *_ASAP7_75t_*]
set slvt_cells [count_cells *_ASAP7_75t_SL]
set share [expr {100.0 * $slvt_cells / $all_cells}]
set report [open $::env(REPORTS)/synth_vt.txt w]
puts $report [format "cells %d\nslvt_cells %d\nslvt_pct %.1f" $all_cells $slvt_cells $share]
close $report
puts [format "SLVT share: %d of %d cells (%.1f%%)" $slvt_cells $all_cells $share]
