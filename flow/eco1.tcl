# Release 1.2: the valids' input registers leave the cam reset

# The routed database of release 1.1 is the start, read with the functional
# constraints at the grade's period.
set load_from final
set tree_built 1
source flow/load.tcl
set base_dir $out_dir
set out_dir $::env(ECO_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir

# find the two input registers by their RTL names
set patched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_cam_ingest.line_in$*} $name] || [string match {u_cam_ingest.frame_in$*} $name]} {
    lappend patched $inst
  }
}
if {[llength $patched] != 2} {
  error "eco1: found [llength $patched] of the two input registers of the valids"
}

# Walk back from a net through buffers to the first cell that is not one.
# The cam reset reaches the registers through the test-mode bypass, whose
# select input is the synchronizer's last stage.
proc source_through_buffers {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
}

# Check that each register is a reset flop on the cam reset and that its data
# pin takes the inverted valid, so that a tied reset leaves it equal to the
# patched RTL.
set reset_nets [dict create]
foreach inst $patched {
  set name [$inst getName]
  set reset_pin [$inst findITerm RESET_B]
  if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} {
    error "eco1: $name has no connected RESET_B"
  }
  set reset_net [$reset_pin getNet]
  set reset_source [source_through_buffers $reset_net]
  set from_cam_reset 0
  if {$reset_source ne ""} {
    foreach iterm [$reset_source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match u_cam_reset.* [[$iterm getNet] getName]]} {
        set from_cam_reset 1
      }
    }
  }
  if {!$from_cam_reset} {
    error "eco1: RESET_B of $name is not driven from the cam reset synchronizer"
  }
  set reset_source [$reset_source getName]
  set data_driver ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set data_driver [[$iterm getInst] getMaster] }
  }
  if {$data_driver eq "" || ![string match sg13g2_inv_* [$data_driver getName]]} {
    error "eco1: the D pin of $name is not driven by an inverter"
  }
  puts "eco1: $name ([[$inst getMaster] getName]) RESET_B on [$reset_net getName] from $reset_source, D from [$data_driver getName]"
  dict set reset_nets [$reset_net getName] $reset_net
}

# Take the tie-high cell nearest to the two registers as their new reset.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set best_distance ""
set tie_inst NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
  lassign [centre_of $inst] x y
  set distance 0
  foreach register $patched {
    lassign [centre_of $register] register_x register_y
    incr distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
  }
  if {$best_distance eq "" || $distance < $best_distance} {
    set best_distance $distance
    set tie_inst $inst
  }
}
if {$tie_inst eq "NULL"} {
  error "eco1: no tie-high cell in the design"
}
set tie_net [[$tie_inst findITerm L_HI] getNet]
puts [format "eco1: tie-high %s on net %s, %.1f um from the two registers together" \
  [$tie_inst getName] [$tie_net getName] [expr {double($best_distance) / $dbu}]]

# Move the reset pins to the tie net. Only the nets whose pins changed lose
# their wires, and every cell keeps its place and size.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
foreach inst $patched {
  set reset_pin [$inst findITerm RESET_B]
  $reset_pin disconnect
  $reset_pin connect $tie_net
}
set touched_nets [list $tie_net {*}[dict values $reset_nets]]

# Hold each valid in its own polarity. The mapped flop held it inverted,
# which its reset to 1 needed. Without the reset the inverter moves from the
# data pin to the output, so that the register holds the valid itself, as
# the patched RTL and its synthesis do, and pairs with their register one
# to one. The scan data pins stay on the flop's output.
foreach inst $patched {
  set name [$inst getName]
  set data_pin [$inst findITerm D]
  set data_net [$data_pin getNet]
  set inverter NULL
  foreach iterm [$data_net getITerms] {
    if {[$iterm isOutputSignal]} { set inverter [$iterm getInst] }
  }
  if {[llength [$data_net getITerms]] != 2 || [llength [$data_net getBTerms]] != 0} {
    error "eco1: the data net of $name has other loads"
  }
  set inverter_input [$inverter findITerm A]
  set input_net [$inverter_input getNet]
  set output_net [[$inst findITerm Q] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { lappend loads $iterm }
  }
  if {[llength [$output_net getBTerms]] != 0} {
    error "eco1: the output of $name reaches a port"
  }
  $data_pin disconnect
  $data_pin connect $input_net
  $inverter_input disconnect
  $inverter_input connect $output_net
  foreach load $loads {
    $load disconnect
    $load connect $data_net
  }
  puts "eco1: $name takes D from [$input_net getName], [$inverter getName] moves to its output, [llength $loads] loads follow it"
  lappend touched_nets $input_net $data_net $output_net
}
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco1: [llength $touched_nets] nets routed again: [lmap net $touched_nets { $net getName }]"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco1.rpt

detailed_route -output_drc $report_dir/eco1_route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco1_antenna.rpt
check_wiring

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
