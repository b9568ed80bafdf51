# Timing, clock and size reports of a stage at every corner

set report_dir $out_dir/reports
file mkdir $report_dir
set figures [open $report_dir/${stage}_figures.rpt w]

# cells placed, fill and decap aside
set counted 0
set buffers 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
  incr counted
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} { incr buffers }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $figures [format "cells %d" $counted]
puts $figures [format "buffers_and_delay_cells %d" $buffers]
puts $figures [format "cell_area_um2 %.0f" $cell_area]

# slack of each mode at each corner; the functional scenes bear the corners' names
foreach scene $scenes {
  puts $figures [format "setup_worst_ns_%s %.3f" $scene [worst_slack -max -scene $scene]]
  puts $figures [format "setup_tns_ns_%s %.3f" $scene [total_negative_slack -max -scene $scene]]
  puts $figures [format "hold_worst_ns_%s %.3f" $scene [worst_slack -min -scene $scene]]
  puts $figures [format "hold_tns_ns_%s %.3f" $scene [total_negative_slack -min -scene $scene]]
}

# Insertion and skew of each clock over every sink, SRAM clock pins
# included, with derates, as the timer reports them.
set latency_report [open $report_dir/${stage}_clocks.rpt w]
foreach corner $corners {
  foreach clock {core_clk cam_clk} {
    with_output_to_variable text { report_clock_latency -clock $clock -scenes $corner -digits 3 }
    puts $latency_report "$corner $clock\n$text"
    if {[regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*\n\s*([-0-9.]+)\s+skew} $text -> early late skew]} {
      puts $figures [format "insertion_ns_%s_%s %.3f %.3f" $clock $corner $early $late]
      puts $figures [format "skew_ns_%s_%s %.3f" $clock $corner $skew]
    } else {
      puts $figures "insertion_ns_${clock}_$corner unread"
    }
  }
}
close $latency_report

# worst paths and limits
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
  > $report_dir/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report_dir/${stage}_electrical.rpt
foreach kind {slew capacitance fanout} {
  puts $figures [format "max_%s_violations %d" $kind [sta::max_${kind}_violation_count]]
}

close $figures
puts [exec cat $report_dir/${stage}_figures.rpt]
