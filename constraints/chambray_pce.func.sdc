# chambray_pce functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Hold scan shift off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Keep the reset synchronizers in the path in functional operation
set_case_analysis 0 [get_ports test_mode]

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

# Key interface (clk)
set outside [at_mean_arrival clk]
set key_inputs [get_ports {key_valid key_data[*]}]
set_input_delay {*}$outside -max 400 $key_inputs
set_input_delay {*}$outside -min 0 $key_inputs
set_output_delay {*}$outside -max 400 [get_ports key_ready]
set_output_delay {*}$outside -min 0 [get_ports key_ready]

# Result interface (clk)
set result_outputs [get_ports {result_valid result_data[*]}]
set_input_delay {*}$outside -max 400 [get_ports result_ready]
set_input_delay {*}$outside -min 0 [get_ports result_ready]
set_output_delay {*}$outside -max 400 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Register port (mgmt_clk)
set outside [at_mean_arrival mgmt_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 2500 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 2500 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

# Resets are asynchronous at the pins. They take a delay against their own clock so that
# every input is constrained, then a bound of one core period, which also covers the port
# gates on key_ready, result_valid and reg_ack. They have no hold requirement.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock mgmt_clk 0 [get_ports mgmt_rst_n]
set resets [get_ports {rst_n mgmt_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Clock domain crossings
# The register handshake crosses through two-flop synchronizers, and its address, data and
# read data are held for the whole handshake. Bound them to one core period and drop hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]

# Scan ports: chains 0 to 34 on clk, 35 on mgmt_clk
set clk_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend clk_chains $chain
}
set clk_scan_in [get_ports [lmap chain $clk_chains {string cat "scan_in\[" $chain "\]"}]]
set clk_scan_out [get_ports [lmap chain $clk_chains {string cat "scan_out\[" $chain "\]"}]]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 500 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set outside [at_mean_arrival mgmt_clk]
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[35]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[35]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[35]}]

# scan_en is held low in this mode, so the chain ports carry no data and change only at the
# shift rate, ten core cycles. Their full budget is timed in the shift mode.
set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]
