# CLOCKS
# Both clocks come from the tester at 25 MHz
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.20 [get_clocks {pix_clk hclk}]
set_clock_uncertainty -hold 0.04 [get_clocks {pix_clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# MODE PINS
# Shifting: every scan flop takes its chain input, and scan_en alone enables
# every clock gate
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while it shifts. Timed as inputs,
# hresetn reached the pixel flops through the bypass against the hclk budget
# and missed removal by 0.59 ns at ss (run R13).
set_case_analysis 1 [get_ports {hresetn pix_rst_n}]

# PORTS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]

source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival pix_clk]
set fabric [at_mean_arrival hclk]

# Pixel stream
set pixel_inputs [get_ports {pix_in_valid pix_in_sof pix_in_sol pix_in_data[*]}]
set pixel_outputs [get_ports {pix_out_valid pix_out_sof pix_out_sol pix_out_data[*]}]
set_input_delay {*}$pixel -max 4.7 $pixel_inputs
set_input_delay {*}$pixel -min 0.0 $pixel_inputs
set_output_delay {*}$pixel -max 5.3 $pixel_outputs
set_output_delay {*}$pixel -min 0.0 $pixel_outputs

# AHB-Lite and interrupt
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$fabric -max 11.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Scan chains, bits 0 to 6 on pix_clk and bit 7 on hclk
set_input_delay {*}$pixel -max 4.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$pixel -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$fabric -max 4.0 [get_ports scan_in[7]]
set_input_delay {*}$fabric -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$pixel -max 4.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$pixel -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$fabric -max 4.0 [get_ports scan_out[7]]
set_output_delay {*}$fabric -min 0.0 [get_ports scan_out[7]]

# Pixel reset, held released while shifting, with the budget of the fabric
set_input_delay {*}$pixel -max 4.7 [get_ports pix_rst_n]
set_input_delay {*}$pixel -min 0.0 [get_ports pix_rst_n]
set_input_delay {*}$fabric -max 11.0 [get_ports pix_rst_n] -add_delay
set_input_delay {*}$fabric -min 0.0 [get_ports pix_rst_n] -add_delay

# CONFIGURATION HANDSHAKE, HCLK TO PIX_CLK
# The held word is stable from before the request until after the acknowledge,
# so it only needs a bound shorter than the two synchronizer stages
set_max_delay 10.0 -ignore_clock_latency -from [get_cells u_cdc_config.held*_reg] -to [get_clocks pix_clk]
# Captured only while held stable, so hold cannot be violated
set_false_path -hold -from [get_cells u_cdc_config.held*_reg] -to [get_clocks pix_clk]
# Request into its two-stage synchronizer
set_max_delay 10.0 -ignore_clock_latency -from [get_cells u_cdc_config.request_reg] \
  -to [get_cells u_cdc_config.u_request_sync.first_stage_reg]
# Hold is irrelevant at the first synchronizer stage
set_false_path -hold -from [get_cells u_cdc_config.request_reg] -to [get_cells u_cdc_config.u_request_sync.first_stage_reg]
# Acknowledge back into its two-stage synchronizer
set_max_delay 10.0 -ignore_clock_latency -from [get_cells u_cdc_config.ack_reg] \
  -to [get_cells u_cdc_config.u_ack_sync.first_stage_reg]
# Hold is irrelevant at the first synchronizer stage
set_false_path -hold -from [get_cells u_cdc_config.ack_reg] -to [get_cells u_cdc_config.u_ack_sync.first_stage_reg]

# STATUS HANDSHAKE, PIX_CLK TO HCLK
# The held word is named after the top-level status word that it drives. It is
# stable from before the request until after the acknowledge.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells st_word*_reg] -to [get_clocks hclk]
# Captured only while held stable, so hold cannot be violated
set_false_path -hold -from [get_cells st_word*_reg] -to [get_clocks hclk]
# Request into its two-stage synchronizer
set_max_delay 10.0 -ignore_clock_latency -from [get_cells u_cdc_status.request_reg] \
  -to [get_cells u_cdc_status.u_request_sync.first_stage_reg]
# Hold is irrelevant at the first synchronizer stage
set_false_path -hold -from [get_cells u_cdc_status.request_reg] -to [get_cells u_cdc_status.u_request_sync.first_stage_reg]
# Acknowledge back into its two-stage synchronizer
set_max_delay 10.0 -ignore_clock_latency -from [get_cells u_cdc_status.ack_reg] \
  -to [get_cells u_cdc_status.u_ack_sync.first_stage_reg]
# Hold is irrelevant at the first synchronizer stage
set_false_path -hold -from [get_cells u_cdc_status.ack_reg] -to [get_cells u_cdc_status.u_ack_sync.first_stage_reg]
