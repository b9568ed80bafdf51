# Timing and size reports

set report_dir $out_dir/reports
file mkdir $report_dir

# constraints as read
check_setup -verbose > $report_dir/check_setup.rpt
report_wns > $report_dir/wns.rpt
report_tns >> $report_dir/wns.rpt
report_worst_slack -min >> $report_dir/wns.rpt

# worst paths by class
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
set classes [list \
  sram_reads   [list -from $sram_cells] \
  fft          [list -to [get_pins -hierarchical u_fft.*/D]] \
  interpolator [list -to [get_pins -hierarchical u_interpolator.*/D]] \
  kremap       [list -to [get_pins -hierarchical u_kremap.*/D]] \
  advance      [list -from [get_cells -hierarchical u_bin_output.advance*]] \
]
set summary [open $report_dir/classes.rpt w]
foreach {class selection} $classes {
  report_checks -path_delay max {*}$selection -group_path_count 3 -fields {fanout capacitance slew} \
    -digits 3 > $report_dir/paths_$class.rpt
  set paths [find_timing_paths -path_delay max {*}$selection -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $summary [format "%-13s no path" $class]
    continue
  }
  set path [lindex $paths 0]
  foreach other $paths {
    if {[$other slack] < [$path slack]} { set path $other }
  }
  puts $summary [format "%-13s %8.3f ns  %s -> %s" $class [expr {[$path slack] * 1e9}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $summary
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/paths_all.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/paths_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# cells placed, fill, taps and decap aside
set counted 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  incr counted
  if {[string match sg13g2_sdf* [$master getName]]} { incr flops }
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set figures [open $report_dir/figures.rpt w]
puts $figures [format "cells %d" $counted]
puts $figures [format "scan_flops %d" $flops]
puts $figures [format "cell_area_um2 %.0f" $cell_area]
puts $figures [format "macro_area_um2 %.0f" $macro_area]
puts $figures [format "core_um %.2f %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $figures [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
puts $figures [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
close $figures
puts [exec cat $report_dir/figures.rpt]
puts [exec cat $report_dir/classes.rpt]
