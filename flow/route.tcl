# Global and detailed routing

set load_from cts
set tree_built 1
source flow/load.tcl
set stage route
set report_dir $out_dir/reports
file mkdir $report_dir

# Capacity cuts by layer. Metal2 and Metal3 keep room for the cells' pins. The
# SRAMs block every vertical layer below Metal5, so all wires between the
# channels pass the 40 um gaps between the macro columns and the die's edge
# strips, and deeper cuts overflowed there (the table bus from channel 2 to
# PHASE on the west strip, the interpolator's output in the gap east of DISP).
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# The router writes its congestion report only where gcells overflow.
proc global_route_clean {report} {
  file delete $report
  global_route -congestion_report_file $report -verbose
  if {[file exists $report] && [file size $report] > 0} {
    error "route: global routes overflow, see $report"
  }
}
global_route_clean $report_dir/congestion.rpt

report_wire_length -summary -global_route > $report_dir/global_route_wire.rpt

# timing on the global routes: setup where it fails, hold to its margins
estimate_parasitics -global_routing
puts [format "route: setup %.3f ns, hold %.3f ns on global routes" [worst_slack -max] [worst_slack -min]]
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $setup_margin
}
source flow/repair_hold.tcl
detailed_placement
global_route_clean $report_dir/congestion_repaired.rpt

# diodes where a long wire meets a gate, before the fill takes the room
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/antenna_global.rpt

# Fill cells go in before detailed routing, which then routes round them.
# Decap cells are left out because they break Metal1 spacing (M1.b).
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/antenna.rpt
check_wiring
report_wire_length -summary -detailed_route > $report_dir/route_wire.rpt

write_db $out_dir/route.odb
write_def $out_dir/route.def
