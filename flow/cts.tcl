# Clock trees and timing repair

set load_from place
set tree_built 0
source flow/load.tcl
set stage cts

# A buffer at every port that switches. Ports held by case analysis are passed
# over, so theirs go in one by one.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port_buffer -net_name ${port}_port
}
detailed_placement

# Both trees start at their ports, core_clk at the middle of the south edge and
# cam_clk among the camera pins on the west edge. Leaves drive at most 8 pins,
# the library's fanout limit. The SRAM clock pins are sinks like the registers'.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_leaf_fanout {*}$clock_tree_options
report_cts -out_file $out_dir/reports/cts_tree.rpt

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
estimate_parasitics -placement

# electrical limits, then setup, which binds at the slow corner
repair_design
repair_timing -setup -setup_margin $setup_margin

# hold in both modes, which binds at the fast corner
source flow/repair_hold.tcl
detailed_placement
check_placement -verbose

write_db $out_dir/cts.odb
write_def $out_dir/cts.def

# reports
estimate_parasitics -placement
source flow/report_stage.tcl
