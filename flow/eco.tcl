# Timing ECO of the 125 MHz grade

# The base's routed database is read with the functional constraints at the
# grade's period (CORE_PERIOD of 8.0 in the environment).
set load_from final
set tree_built 1
source flow/load.tcl
set base_dir $out_dir
set out_dir $::env(ECO_OUT)
file mkdir $out_dir

# Time the base on sign-off's parasitics, one file a corner for both modes.
# The flow's own extraction is nominal, and sign-off's slow corner has 1.12
# times its capacitance, so a round repaired on the flow's wires still
# missed at sign-off.
set signoff_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
foreach {corner library_corner} $signoff_corners {
  foreach scene [list $corner shift_$corner] {
    read_spef -corner $scene $::env(ECO_SPEF_DIR)/$library_corner.spef
  }
}

# limits of a round, as shares of the base
set eco_touched_limit 0.04
set eco_area_limit 0.02

# figures of the base at the new period
set stage eco_start
source flow/report_stage.tcl

proc worst_of {kind} {
  set worst 1.0e9
  foreach scene $::scenes {
    set worst [expr {min($worst, [worst_slack -$kind -scene $scene])}]
  }
  return $worst
}
set setup_start [worst_of max]
set hold_start [worst_of min]
puts [format "eco: start setup %.3f ns, hold %.3f ns over every mode and corner" $setup_start $hold_start]

# cells of the base, fill and decap aside
proc counted_cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[string match sg13g2_decap* [$master getName]]} continue
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$master isSequential] \
      [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]]
  }
  return $cells
}
set base_cells [counted_cells]

# Clock buffers may only be resized, so the cells that drive clock nets are listed first.
set clock_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend clock_drivers [[$iterm getInst] getName] }
  }
}

# Edit only where a corner misses.
if {$setup_start < 0.0 || $hold_start < 0.0} {
  remove_fillers
  global_route -start_incremental
  foreach name $clock_drivers {
    set_dont_touch [get_cells $name]
  }
  if {$setup_start < 0.0} {
    repair_timing -setup -setup_margin $setup_margin -max_buffer_percent 1
  }
  source flow/repair_hold.tcl
  detailed_placement

  # Nets whose pins changed or moved lose their wires and are routed again.
  set after_edit [counted_cells]
  set touched_nets [dict create]
  dict for {name record} $after_edit {
    if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq $record} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] $net }
    }
  }
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $touched_nets] nets routed again"
  global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_eco.rpt

  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $out_dir/reports/eco_route_drc.rpt -verbose 1
  check_antennas -report_file $out_dir/reports/eco_antenna.rpt
  check_wiring
} else {
  puts "eco: every mode and corner meets the new period, so the round makes no edit"
}

# Hold the round to what a timing ECO may change.
set eco_cells [counted_cells]
set added 0
set removed 0
set resized 0
set moved 0
set added_area 0.0
set base_area 0.0
set flops_added 0
dict for {name record} $base_cells {
  lassign $record master location sequential area
  set base_area [expr {$base_area + $area}]
  if {![dict exists $eco_cells $name]} {
    incr removed
    set added_area [expr {$added_area - $area}]
    if {$sequential} { incr flops_added -1 }
    continue
  }
  lassign [dict get $eco_cells $name] new_master new_location new_sequential new_area
  if {$new_master ne $master} {
    incr resized
    set added_area [expr {$added_area + $new_area - $area}]
  }
  if {$new_location ne $location} { incr moved }
}
dict for {name record} $eco_cells {
  if {[dict exists $base_cells $name]} continue
  lassign $record master location sequential area
  incr added
  set added_area [expr {$added_area + $area}]
  if {$sequential} { incr flops_added }
}
set touched [expr {$added + $removed + $resized + $moved}]
set touched_share [expr {double($touched) / [dict size $base_cells]}]
set area_share [expr {$added_area / $base_area}]

set eco_figures [open $out_dir/reports/eco_figures.rpt w]
puts $eco_figures [format "eco_start_setup_ns %.3f" $setup_start]
puts $eco_figures [format "eco_start_hold_ns %.3f" $hold_start]
puts $eco_figures "eco_cells_added $added"
puts $eco_figures "eco_cells_removed $removed"
puts $eco_figures "eco_cells_resized $resized"
puts $eco_figures "eco_cells_moved $moved"
puts $eco_figures [format "eco_touched_pct %.3f" [expr {100.0 * $touched_share}]]
puts $eco_figures [format "eco_area_added_pct %.3f" [expr {100.0 * $area_share}]]
puts $eco_figures "eco_flops_added $flops_added"
close $eco_figures
puts [exec cat $out_dir/reports/eco_figures.rpt]

if {$touched_share > $eco_touched_limit} {
  error [format "eco: %.2f%% of the instances touched, over %.0f%%" [expr {100.0 * $touched_share}] [expr {100.0 * $eco_touched_limit}]]
}
if {$area_share > $eco_area_limit} {
  error [format "eco: cell area grew %.2f%%, over %.0f%%" [expr {100.0 * $area_share}] [expr {100.0 * $eco_area_limit}]]
}
if {$flops_added != 0} {
  error "eco: $flops_added flops added or removed"
}
foreach name $clock_drivers {
  if {![dict exists $eco_cells $name]} {
    error "eco: clock driver $name removed"
  }
  if {[lindex [dict get $eco_cells $name] 1] ne [lindex [dict get $base_cells $name] 1]} {
    error "eco: clock driver $name moved"
  }
}

# views of the round, written before extraction as in the base
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
file copy -force $base_dir/final_views.txt $out_dir/final_views.txt

# timing on extracted wires at every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
set stage final
source flow/report_stage.tcl
