# Synthesis script
yosys -import

set design $::env(DESIGN)
set netlist $::env(NETLIST)
set reports $::env(REPORTS)
file mkdir $reports

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(SS_LIBS) {
  lappend liberty -liberty $lib
}

# Read cells and SRAMs as black boxes
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}

# Elaborate
read_slang --top $design -G GROUPS=$::env(DESIGN_GROUPS) -D SYNTHESIS --ignore-assertions \
  {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Keep the clock gates that the RTL instantiates
setattr -set keep 1 t:ICG*

# Keep registers whose outputs the RTL marks keep, which opt_merge would fold
# together: the tile's per-segment copies of its role flag.
yosys proc
yosys flatten
setattr -set keep 1 a:keep %ci1 t:\$dff %i

# Generic synthesis, flat
synth -top $design -flatten -noabc
opt_clean -purge

# Name each register after the signal it holds
splitnets
yosys rename -wire -suffix _reg {t:$_DFF*}
yosys rename -wire -suffix _reg {t:$_SDFF*}

# Map registers to flops that have a scan twin
dfflibmap -liberty $::env(SEQ_SS_LIB) {*}$dont_use
opt

# Map logic for the core clock
setundef -zero
abc -D $::env(CLOCK_PS) {*}$liberty {*}$dont_use
opt_clean -purge

splitnets
hilomap -singleton -locell {*}$::env(TIE_LO) -hicell {*}$::env(TIE_HI)
insbuf -buf {*}$::env(BUFFER)
opt_clean -purge

# Report and check
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty -liberty [lindex $::env(MACRO_LIBS) 0] \
  -liberty [lindex $::env(MACRO_LIBS) 1] -liberty [lindex $::env(MACRO_LIBS) 2]

write_verilog -noattr -noexpr -nohex -nodec $netlist
