# Placement

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $cell_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $out_dir/floorplan.odb
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# first global placement, timing driven
global_placement -timing_driven -density $place_density

# chains by location, then place again from there
source flow/scan_stitch.tcl
global_placement -incremental -density $place_density

# Electrical repair and legal places. The timer holds scan_en constant, so
# repair sees no load on it (-case_ports left its 8,410 pins on the port), and
# its buffer tree is built with the case analysis lifted for this repair alone.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# supplies
check_power_grid -net VDD
check_power_grid -net VSS

# timing at the slow corner
estimate_parasitics -placement
source flow/report.tcl

write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v
