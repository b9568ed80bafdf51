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

# Electrical repair and legal places. The timer holds scan_en and test_mode
# constant, so repair sees no load on them (-case_ports left scan_en's 8,410
# pins on the port, and test_mode's net to the reset bypass reached 3.4 ns of
# slew once the pins were frozen), and their buffer trees are built with the
# case analysis lifted for this repair alone.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Remove buffers and tie cells whose output nothing reads. Repair replaces a
# buffered tie net with tie cells at its pins, and has left the old buffer
# chain behind it with no load.
proc output_unread {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { return 0 }
    }
  }
  return 1
}

set removed 0
set candidates [lmap inst [$block getInsts] {
  if {[regexp {^sg13g2_(buf_\d+|tielo|tiehi)$} [[$inst getMaster] getName]]} { set inst } else continue
}]
while {[llength $candidates] > 0} {
  set next {}
  foreach inst $candidates {
    if {![output_unread $inst]} continue
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue
    }]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { odb::dbNet_destroy [$iterm getNet] }
    }
    puts "place: removed [$inst getName] ([[$inst getMaster] getName]), whose output nothing reads"
    odb::dbInst_destroy $inst
    incr removed

    # its driver may now drive nothing either
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend next [$iterm getInst] }
      }
    }
  }
  set candidates [lmap inst $next {
    if {[regexp {^sg13g2_(buf_\d+|tielo|tiehi)$} [[$inst getMaster] getName]]} { set inst } else continue
  }]
}
puts "place: $removed cells removed that drove nothing"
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
