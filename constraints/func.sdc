# Functional mode

# The 125 MHz grade's timing ECO sets CORE_PERIOD to 8.0, and every core
# budget below follows the period.
set core_period 8.333
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set cam_period 16.666

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cam_clk -period $cam_period [get_ports cam_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks cam_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cam_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in functional mode, and test_mode selects the synchronized resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set data_inputs [get_ports {cam_pixel[*] cam_line_valid cam_frame_valid bin_ready cam_rst_n core_rst_n scan_in[*]}]
# A timing view for the chip is written without drivers, because the chip's
# own cells drive the ports and their delay would be counted twice.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk cam_clk}]
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
}
set_load 0.020 [get_ports {bin_value[*] bin_index[*] bin_tag[*] bin_valid scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers, so
# at_mean_arrival gives a reference pin once the tree is built.
source /opt/signoff/sdc.tcl
set at_cam [at_mean_arrival cam_clk]
set at_core [at_mean_arrival core_clk]

# camera receiver, west edge
set camera_inputs [get_ports {cam_pixel[*] cam_line_valid cam_frame_valid}]
set_input_delay {*}$at_cam -max 6.7 $camera_inputs
set_input_delay {*}$at_cam -min 0.0 $camera_inputs

# DMA engine, east edge
set_input_delay {*}$at_core -max [expr {0.50 * $core_period}] [get_ports bin_ready]
set_input_delay {*}$at_core -min 0.0 [get_ports bin_ready]
set bin_outputs [get_ports {bin_value[*] bin_index[*] bin_tag[*] bin_valid}]
set_output_delay {*}$at_core -max [expr {0.45 * $core_period}] $bin_outputs
set_output_delay {*}$at_core -min 0.0 $bin_outputs

# scan ports, idle in this mode but kept timed on their chain's clock
set_input_delay {*}$at_cam -max [expr {0.50 * $cam_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$at_cam -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$at_cam -max [expr {0.50 * $cam_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$at_cam -min 0.0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$at_core -max [expr {0.50 * $core_period}] $core_scan_in
set_input_delay {*}$at_core -min 0.0 $core_scan_in
set_output_delay {*}$at_core -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$at_core -min 0.0 $core_scan_out

# The resets are asynchronous and reach only the first stage of their
# three-stage synchronizers, so they get a bound in place of a budget and no
# hold check. The zero input delay on each domain's clock only gives the
# bound a start point.
set_input_delay {*}$at_cam 0.0 [get_ports cam_rst_n]
set_input_delay {*}$at_core 0.0 [get_ports core_rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {cam_rst_n core_rst_n}]
set_false_path -hold -from [get_ports {cam_rst_n core_rst_n}]

# Every path between the two clocks is a synchronizer input (full, taken) or
# data held stable across the handshake (descriptors), so it is bounded to one
# core period without latency and its hold check is dropped.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks cam_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cam_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cam_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cam_clk]

# DISP is read at most every second cycle and its data are captured only in the
# second cycle after the read, as the assertions in rtl/dispersion.sv show, so
# the read data path from the macro gets two core cycles.
set disp_macro [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set_multicycle_path 2 -setup -from $disp_macro
set_multicycle_path 1 -hold -from $disp_macro
