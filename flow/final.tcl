# Final views and routed timing

set load_from route
set tree_built 1
source flow/load.tcl
set stage final

# The views are written before extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# views that the GDS is streamed with
set views [open $out_dir/final_views.txt w]
puts $views "map $layer_map"
foreach lef [list $tech_lef $cell_lef {*}$sram_lefs] {
  puts $views "lef $lef"
}
foreach gds [list $cell_gds {*}$sram_gds] {
  puts $views "gds $gds"
}
close $views

# timing on extracted wires at every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
source flow/report_stage.tcl
report_wire_length -summary -detailed_route > $report_dir/final_wire.rpt
