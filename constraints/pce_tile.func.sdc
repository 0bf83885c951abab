# pce_tile functional mode
# Units are ps and fF. The port budgets are derived in the tile budget guide.

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional mode. The clock gates' test enables and
# the scan flops' SE pins then follow their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# Port loads: 2 fF, except the intersection outputs, which drive a 110 um
# M6 hop (19 fF of wire) into the west neighbour's input
set hop_outputs [get_ports {isect_out_valid isect_out[*] color_out[*]}]
set_load 2 [all_outputs]
set_load 22 $hop_outputs
set_max_transition 80 $hop_outputs

# Port drivers. The clock port's driver stands on a line of its own,
# which the abstract views leave out.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]

# Budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs from the top's north and south band registers
set band_inputs [get_ports {tile_id[*] chunk_valid chunk[*] cfg_valid cfg_write cfg_addr[*]
  cfg_wdata[*] probe_valid probe_bucket[*] probe_group[*] probe_colors[*] scan_in[*]}]
set_input_delay {*}$outside -max 200 $band_inputs
set_input_delay {*}$outside -min -25 $band_inputs

# Synchronized reset and scan enable, distributed along the strip by the top
set_input_delay {*}$outside -max 400 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min -25 [get_ports {rst_n scan_en}]

# Walk hand-off from the east neighbour's registers
set_input_delay {*}$outside -max 400 [get_ports {walk_in_*}]
set_input_delay {*}$outside -min 10 [get_ports {walk_in_*}]

# Intersection from the east neighbour's AND gates over the M6 hop
set_input_delay {*}$outside -max 560 [get_ports {isect_in_valid isect_in[*] color_in[*]}]
set_input_delay {*}$outside -min 35 [get_ports {isect_in_valid isect_in[*] color_in[*]}]

# Outputs to the top's band registers
set band_outputs [get_ports {cfg_ack cfg_rdata[*] bank_valid bank_hit bank_rule[*] bank_action[*]
  scan_out[*]}]
set_output_delay {*}$outside -max 600 $band_outputs
set_output_delay {*}$outside -min -30 $band_outputs

# Walk hand-off to the west neighbour's level 0 address
set_output_delay {*}$outside -max 650 [get_ports {walk_out_*}]
set_output_delay {*}$outside -min -30 [get_ports {walk_out_*}]

# Intersection to the west neighbour's registers over the M6 hop
set_output_delay {*}$outside -max 470 $hop_outputs
set_output_delay {*}$outside -min -50 $hop_outputs

# Table write data
# The staging lanes, their east copy beside the bank and trie levels 1 and 0,
# and the wipe flag never change at an edge that writes a table word, because
# a command waits for its acknowledge and the wipe flag falls a cycle after the
# last clear write. Their paths to the SRAM data pins therefore have no hold
# check. An assertion in the tile's configuration logic checks this in every
# bench run.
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
