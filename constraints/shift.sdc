# Scan shift mode

set shift_period 40.0
set tester_share 0.25

# clocks, both driven by the tester from their ports
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cam_clk -period $shift_period [get_ports cam_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk cam_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk cam_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift selects the scan input of every flop, and test_mode hands the resets to the tester.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set cam_inputs [get_ports {cam_pixel[*] cam_line_valid cam_frame_valid cam_rst_n scan_in[0]}]
set core_inputs [get_ports {bin_ready core_rst_n scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set cam_outputs [get_ports {scan_out[0]}]
set core_outputs [get_ports {bin_value[*] bin_index[*] bin_tag[*] bin_valid scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk cam_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $cam_inputs $core_inputs]
set_load 0.020 [concat $cam_outputs $core_outputs]

source /opt/signoff/sdc.tcl
set at_cam [at_mean_arrival cam_clk]
set at_core [at_mean_arrival core_clk]

# The tester drives and strobes every port a quarter period from the edge,
# the resets included, which reach the flops directly in test mode.
set tester_delay [expr {$tester_share * $shift_period}]
set_input_delay {*}$at_cam -max $tester_delay $cam_inputs
set_input_delay {*}$at_cam -min 0.0 $cam_inputs
set_output_delay {*}$at_cam -max $tester_delay $cam_outputs
set_output_delay {*}$at_cam -min 0.0 $cam_outputs
set_input_delay {*}$at_core -max $tester_delay $core_inputs
set_input_delay {*}$at_core -min 0.0 $core_inputs
set_output_delay {*}$at_core -max $tester_delay $core_outputs
set_output_delay {*}$at_core -min 0.0 $core_outputs
