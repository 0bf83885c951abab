# chambray_pce scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Hold scan shift on for the whole shift mode
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers so that resets come from the pin
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM views are typical only, so they get twice the derate where they are loaded (flat timing).
# The tile's view carries its SRAMs' arcs, so it takes the same derate.
set typical_only [get_lib_cells -quiet {*/fakeram* */pce_tile}]
if {[llength $typical_only] > 0} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set half_period 5000

# Scan chains: 0 to 34 on clk, 35 on mgmt_clk
set outside [at_mean_arrival clk]
set clk_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend clk_chains $chain
}
set clk_scan_in [get_ports [lmap chain $clk_chains {string cat "scan_in\[" $chain "\]"}]]
set clk_scan_out [get_ports [lmap chain $clk_chains {string cat "scan_out\[" $chain "\]"}]]
set mgmt_scan_in [get_ports {scan_in[35]}]
set mgmt_scan_out [get_ports {scan_out[35]}]
set_input_delay {*}$outside -max $half_period $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max $half_period $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out

# Functional ports are idle during shift and keep half the period against their clock.
set clk_inputs [get_ports {key_valid key_data[*] result_ready}]
set clk_outputs [get_ports {key_ready result_valid result_data[*]}]
set_input_delay {*}$outside -max $half_period $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max $half_period $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

set outside [at_mean_arrival mgmt_clk]
set_input_delay {*}$outside -max $half_period $mgmt_scan_in
set_input_delay {*}$outside -min 0 $mgmt_scan_in
set_output_delay {*}$outside -max $half_period $mgmt_scan_out
set_output_delay {*}$outside -min 0 $mgmt_scan_out

set mgmt_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set mgmt_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max $half_period $mgmt_inputs
set_input_delay {*}$outside -min 0 $mgmt_inputs
set_output_delay {*}$outside -max $half_period $mgmt_outputs
set_output_delay {*}$outside -min 0 $mgmt_outputs

# Resets are asynchronous at the pins, and test_mode routes them around the synchronizers to
# every control flop and to the port gates. They take a delay against their own clock so that
# every input is constrained, then a bound of one shift period, which leaves half of it to the
# gated outputs after their output delay. They have no hold requirement.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock mgmt_clk 0 [get_ports mgmt_rst_n]
set resets [get_ports {rst_n mgmt_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Clock domain crossings
# The register handshake crosses through two-flop synchronizers and no chain mixes clocks.
# Bound the crossings to half the shift period and drop hold.
set_max_delay $half_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_max_delay $half_period -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
