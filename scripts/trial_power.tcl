# Trial power from simulated activity

set out_dir $env(POWER_OUT)

read_liberty $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $env(POWER_NETLIST)
link_design $env(POWER_TOP)
create_clock -name clk -period $env(POWER_PERIOD) [get_ports clk]

# annotate the window's activity
read_vcd -scope $env(POWER_SCOPE) $env(POWER_VCD)
report_activity_annotation -report_unannotated > $out_dir/annotation.rpt

# Give every clock pin the slew of a built tree (the layout's aim of 0.18 ns),
# because without a tree one gate drives a whole shift register at a slew of
# tens of nanoseconds, far off the library's tables. The tree's own power is
# not counted. Set it before the first power report, which is not redone.
set sink_slew 0.18
set_input_transition $sink_slew [get_ports clk]
set_assigned_transition $sink_slew [get_pins -hierarchical {*/CLK */GCLK}]

# record the slowest slew left
set slowest 0.0
set slowest_pin none
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
set file [open $out_dir/slew.txt w]
puts $file "$slowest_pin $slowest"
close $file

# report the design
report_power -digits 6 > $out_dir/power.rpt
report_power -digits 6 -format json > $out_dir/power.json

# write each instance's cell, area and power
set scene [sta::cmd_scene]
set file [open $out_dir/instances.txt w]
foreach cell [get_cells *] {
  set area [get_property [get_property $cell liberty_cell] area]
  puts $file "[get_full_name $cell] [get_property $cell ref_name] $area [sta::instance_power $cell $scene]"
}
close $file

# Charge the input nets at the typical supply here, because report_power
# leaves their switching to the driver outside the module. The clock and
# the write bus reach every word of a ring.
set supply 1.2
set file [open $out_dir/inputs.txt w]
foreach port [all_inputs] {
  set density [lindex [get_property $port activity] 0]
  set capacitance 0.0
  foreach pin [get_pins -of_objects [get_nets [get_full_name $port]]] {
    if {[get_property $pin direction] eq "input"} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set library_pin [get_lib_pins */$cell/[get_property $pin lib_pin_name]]
      set capacitance [expr {$capacitance + [get_property $library_pin capacitance]}]
    }
  }
  set power [expr {0.5 * $capacitance * 1e-12 * $supply * $supply * $density}]
  puts $file "[get_full_name $port] $density $capacitance $power"
}
close $file
