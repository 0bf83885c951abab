# pce_tile scan shift mode
# Units are ps and fF. The port budgets are derived in the tile budget guide.

# Core clock at the 100 MHz shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is left free, so that shift paths (SE high) and capture paths
# (SE low) are both timed. A constant SE high would also stop every clock
# gate's output in the timer and leave the gated registers untimed.

# Port loads and drivers as in functional mode
set hop_outputs [get_ports {isect_out_valid isect_out[*] color_out[*]}]
set_load 2 [all_outputs]
set_load 22 $hop_outputs
set_max_transition 80 $hop_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]

# Budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan ports: half the shift period outside the tile
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min -25 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -30 [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets, which hold at any period
set band_inputs [get_ports {tile_id[*] chunk_valid chunk[*] cfg_valid cfg_write cfg_addr[*]
  cfg_wdata[*] probe_valid probe_bucket[*] probe_group[*] probe_colors[*]}]
set_input_delay {*}$outside -max 200 $band_inputs
set_input_delay {*}$outside -min -25 $band_inputs
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min -25 [get_ports rst_n]
set_input_delay {*}$outside -max 400 [get_ports {walk_in_*}]
set_input_delay {*}$outside -min 10 [get_ports {walk_in_*}]
set_input_delay {*}$outside -max 560 [get_ports {isect_in_valid isect_in[*] color_in[*]}]
set_input_delay {*}$outside -min 35 [get_ports {isect_in_valid isect_in[*] color_in[*]}]

set band_outputs [get_ports {cfg_ack cfg_rdata[*] bank_valid bank_hit bank_rule[*] bank_action[*]}]
set_output_delay {*}$outside -max 600 $band_outputs
set_output_delay {*}$outside -min -30 $band_outputs
set_output_delay {*}$outside -max 650 [get_ports {walk_out_*}]
set_output_delay {*}$outside -min -30 [get_ports {walk_out_*}]
set_output_delay {*}$outside -max 470 $hop_outputs
set_output_delay {*}$outside -min -50 $hop_outputs

# Table write data
# The scan test does not observe the SRAMs' contents, so a word written at a
# shift or capture edge may take either value. As in functional mode, the
# staging lanes, their east copy and the wipe flag have no hold check to the
# SRAM data pins.
set write_data_sources [get_cells {u_cfg.g_staging*lane_word* u_cfg.g_east_staging*lane_word*
  u_cfg.wipe_reg}]
set_false_path -hold -from $write_data_sources -to [get_pins {*u_macro/wd_in*}]

# On-chip variation: 5% on cells and nets, 10% on the SRAMs, which have
# only a typical view
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]
