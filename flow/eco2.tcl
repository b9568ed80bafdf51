# Release 1.3: packet halves taken as soon as they are offered

# Release 1.2's routed database is the start. The cones to add come from
# scripts/eco_cones.py, which compares the synthesized patched RTL with this
# database's netlist.
set load_from final
set tree_built 1
source flow/load.tcl
set base_dir $out_dir
set out_dir $::env(ECO_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set plan_file $::env(ECO_PLAN)

# cells of the start, fill and decap aside, with master and place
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
set start_cells [counted_cells]

# Start cells must keep their places through every step.
proc check_moves {step} {
  set moved {}
  dict for {name record} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lindex $record 1]} { lappend moved $name }
  }
  puts "eco2: after $step, [llength $moved] start cells moved [lrange $moved 0 4]"
}

# read the plan
set plan_cells {}
set plan_registers {}
set plan_pins {}
set plan_reconnects {}
set plan [open $plan_file]
foreach line [split [read $plan] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [split $line " "]
  switch [lindex $words 0] {
    cell { lappend plan_cells [lrange $words 1 2] }
    register { lappend plan_registers [lrange $words 1 2] }
    pin { lappend plan_pins [lrange $words 1 4] }
    reconnect { lappend plan_reconnects [lrange $words 1 4] }
    default { error "eco2: plan line not understood: $line" }
  }
}
close $plan
puts "eco2: plan of [llength $plan_cells] gates, [llength $plan_registers] registers, [llength $plan_reconnects] register pins"

# Name new objects after the synthesized netlist: registers keep their RTL
# names, so that equivalence pairs them, and gates and nets take a prefix.
proc new_name {name {kind g}} {
  if {[string match u_* $name]} { return [string map [list "\[" "\\\[" "\]" "\\\]"] $name] }
  if {[string match eco2_* $name]} { return $name }
  return "eco2_$kind[string trim $name _]"
}

proc find_net {kind name} {
  if {$kind eq "old"} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco2: routed net $name not found" }
    return $net
  }
  if {$kind eq "new"} {
    set net_name [new_name $name n]
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $net_name] }
    return $net
  }
  error "eco2: net reference $kind $name not handled"
}

# check every reference before the first edit
foreach item $plan_reconnects {
  lassign $item inst_name pin_name kind net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} { error "eco2: register pin $inst_name/$pin_name not found" }
  if {$kind eq "old" && [$block findNet $net_name] eq "NULL"} { error "eco2: routed net $net_name not found" }
}
foreach item $plan_pins {
  lassign $item inst_name pin_name kind net_name
  if {$kind eq "old" && [$block findNet $net_name] eq "NULL"} { error "eco2: routed net $net_name not found" }
  if {$kind eq "const"} { error "eco2: constant on $inst_name/$pin_name is not handled" }
}

# The free sites are under the fill cells, which go and come back. Every
# start cell is locked until the routing is done, so that only new cells
# move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# create the gates and registers; a register is the scan twin of its flop
set touched_nets [dict create]
set new_insts {}
foreach item $plan_cells {
  lassign $item name master_name
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [new_name $name]]
  if {$inst eq "NULL"} { error "eco2: could not create $name ($master_name)" }
  lappend new_insts $inst
}
set new_registers {}
foreach item $plan_registers {
  lassign $item name master_name
  set scan_master [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} $master_name]
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] [new_name $name]]
  if {$inst eq "NULL"} { error "eco2: could not create register $name ($scan_master)" }
  lappend new_insts $inst
  lappend new_registers $inst
}

# Connect their pins. A pin on a routed net joins the net's root here, and
# the member of its buffer tree whose driver is nearest once the cell is
# placed.
set routed_inputs {}
foreach item $plan_pins {
  lassign $item name pin_name kind net_name
  set inst [$block findInst [new_name $name]]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "eco2: [new_name $name] has no pin $pin_name" }
  if {$kind eq "old"} {
    set net [find_net old $net_name]
    $iterm connect $net
    lappend routed_inputs [list $iterm $net]
    continue
  }
  set net [find_net $kind $net_name]
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}

# move the changed register pins to their new cones
set released_nets [dict create]
foreach item $plan_reconnects {
  lassign $item inst_name pin_name kind net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set old_net [$iterm getNet]
  $iterm disconnect
  set net [find_net $kind $net_name]
  $iterm connect $net
  dict set released_nets [$old_net getName] $old_net
  dict set touched_nets [$net getName] 1
  dict set touched_nets [$old_net getName] 1
}
puts "eco2: [llength $plan_reconnects] register pins moved to new cones"

# Remove the gates left without loads, working back from the nets that lost
# a load. Registers, macros, tie cells and clock cells are never removed.
proc sinks_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
set removed {}
set work [dict keys $released_nets]
while {[llength $work] > 0} {
  set work [lassign $work net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial] || [sinks_of $net] > 0} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL"} continue
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match sg13g2_tie* [$master getName]] \
      || [string match *lgcp* [$master getName]] || [$net getSigType] eq "CLOCK"} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched_nets $input 1
    lappend work $input
  }
}
puts "eco2: [llength $removed] gates left without loads removed"

# Place each new cell at the mean of the placed cells it connects to, in
# passes, since some connect only to other new cells at first.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        lappend neighbours [$other getInst]
      }
    }
    foreach item $routed_inputs {
      lassign $item iterm net
      if {[$iterm getInst] ne $inst} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend neighbours [$other getInst] }
      }
    }
    # The reader's own cells and the new ones set the place. Cells of other
    # units only count where there is nothing else, since nets such as the
    # pipeline's idle flag reach across the die.
    foreach pass_units {reader any} {
      foreach other $neighbours {
        if {$other eq $inst} continue
        if {[lsearch -exact $new_insts $other] >= 0 && ![dict exists $placed [$other getName]]} continue
        if {$pass_units eq "reader" && [lsearch -exact $new_insts $other] < 0 \
            && ![string match u_line_reader.* [$other getName]]} continue
        lassign [centre_of $other] x y
        lappend xs $x
        lappend ys $y
      }
      if {[llength $xs] > 0} break
    }
    if {[llength $xs] == 0} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} { error "eco2: [$inst getName] found no placed neighbour" }
}

# legalize the new cells alone
detailed_placement
check_moves "placing the new cells"

# Join each routed input to the nearest member of its net's buffer tree that
# has room under the fanout limit. Buffers and delay cells pass the same
# value, inverters don't.
proc tree_of {net} {
  set members [list $net]
  set work [list $net]
  while {[llength $work] > 0} {
    set work [lassign $work current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend members $output
        lappend work $output
      }
    }
  }
  return $members
}
proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre_of [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}
set fanout_limit $clock_leaf_fanout

# A gate whose output is already at the fanout limit is cloned beside the
# new cell, on the same inputs, rather than loaded once more.
set clones 0
proc clone_driver {net near} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isSequential]} {
    error "eco2: [$net getName] is at the fanout limit and its driver can't be cloned"
  }
  set name "eco2_clone$::clones"
  incr ::clones
  set clone [odb::dbInst_create $::block [$driver getMaster] $name]
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$input_net eq "NULL" || [$input_net isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set output [odb::dbNet_create $::block "${name}_out"]
      [$clone findITerm $pin] connect $output
    } else {
      if {[sinks_of $input_net] >= $::fanout_limit} {
        error "eco2: the clone of [$driver getName] would load [$input_net getName] past the fanout limit"
      }
      [$clone findITerm $pin] connect $input_net
      dict set ::touched_nets [$input_net getName] 1
    }
  }
  lassign [centre_of $near] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  lappend ::new_insts $clone
  puts "eco2: [$net getName] is at the fanout limit, so [$driver getName] is cloned as $name"
  return $output
}
foreach item $routed_inputs {
  lassign $item iterm root
  lassign [centre_of [$iterm getInst]] x y
  $iterm disconnect
  set best ""
  set best_distance ""
  foreach net [tree_of $root] {
    if {[sinks_of $net] >= $fanout_limit} continue
    set centre [driver_centre $net]
    if {$centre eq ""} continue
    lassign $centre net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [clone_driver $root [$iterm getInst]]
  }
  $iterm connect $best
  dict set touched_nets [$best getName] 1
}

# Stitch each new register into the nearest core_clk chain: it follows the
# nearest scan flop on an ungated core_clk leaf, and takes over that flop's
# place in front of the next one.
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![string match clknet_leaf_*_core_clk [$net getName]]} { return NULL }
  return $net
}
set scan_report {}
set taken_flops [dict create]
foreach register $new_registers {
  lassign [centre_of $register] x y
  set best NULL
  set best_distance ""
  foreach inst [$block getInsts] {
    if {$inst eq $register || [lsearch -exact $new_registers $inst] >= 0} continue
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm SCD] eq "NULL"} continue
    if {[leaf_of $inst] eq "NULL" || [dict exists $taken_flops [$inst getName]]} continue
    set next NULL
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SCD"} { set next $load }
    }
    if {$next eq "NULL"} continue
    lassign [centre_of $inst] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
      set best_next $next
    }
  }
  if {$best eq "NULL"} { error "eco2: no core_clk chain near [$register getName]" }
  dict set taken_flops [$best getName] 1
  set previous_q [[$best findITerm Q] getNet]
  set register_q [[$register findITerm Q] getNet]
  $best_next disconnect
  $best_next connect $register_q
  [$register findITerm SCD] connect $previous_q
  [$register findITerm SCE] connect [[$best findITerm SCE] getNet]
  foreach net [list $previous_q $register_q [[$best findITerm SCE] getNet]] {
    dict set touched_nets [$net getName] 1
  }

  # join the clock tree at the nearest leaf with room
  set best_leaf NULL
  set best_leaf_distance ""
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*_core_clk [$net getName]]} continue
    if {[sinks_of $net] >= $clock_leaf_fanout} continue
    lassign [driver_centre $net] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_leaf eq "NULL" || $distance < $best_leaf_distance} {
      set best_leaf $net
      set best_leaf_distance $distance
    }
  }
  if {$best_leaf eq "NULL"} { error "eco2: no core_clk leaf with room near [$register getName]" }
  [$register findITerm CLK] connect $best_leaf
  dict set touched_nets [$best_leaf getName] 1
  set line [format "eco2: %s after %s in front of %s, clock %s (%d sinks, driver %.1f um away)" \
    [$register getName] [$best getName] [[$best_next getInst] getName] [$best_leaf getName] \
    [sinks_of $best_leaf] [expr {double($best_leaf_distance) / $dbu}]]
  puts $line
  lappend scan_report $line
}

# Size and buffer the new logic alone. The new cells sit where free sites
# were, up to a few hundred microns from the reader, so their cones are
# repaired at placement with every start cell held as it is, and every start
# net too but those that gained or lost a pin, which may get a buffer.
# Sign-off reads the slow corner's wires 12% heavier than this estimate, so
# slew and capacitance are repaired with a margin.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_insts $inst
}
set held_nets {}
foreach net [$block getNets] {
  if {[string match eco2_* [$net getName]] || [$net isDoNotTouch] || [$net isSpecial]} continue
  if {[dict exists $touched_nets [$net getName]]} continue
  set driver_is_new 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} { set driver_is_new 1 }
  }
  if {$driver_is_new} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
estimate_parasitics -placement
set eco2_setup_margin 0.1
set eco2_electrical_margin 20
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $eco2_electrical_margin -cap_margin $eco2_electrical_margin
check_moves "repair_design"
repair_timing -setup -setup_margin $eco2_setup_margin
check_moves "repair_timing -setup"
source flow/repair_hold.tcl
check_moves "hold repair"
puts "eco2: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells to the new logic"
detailed_placement
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# supplies of the new cells
global_connect

# Nets whose pins changed lose their wires and are routed again.
dict for {name flag} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco2: [dict size $touched_nets] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco2.rpt

check_moves "placing the repair's cells"
repair_antennas $antenna_diode -ratio_margin $antenna_margin
filler_placement $fill_cells
global_connect
check_placement -verbose
check_moves "fill"
detailed_route -output_drc $report_dir/eco2_route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco2_antenna.rpt
check_wiring

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

# figures of the change against the start
set final_cells [counted_cells]
set added 0
set removed_count 0
set resized 0
set moved 0
set added_area 0.0
set flops_added 0
dict for {name record} $start_cells {
  lassign $record master location sequential area
  if {![dict exists $final_cells $name]} {
    incr removed_count
    set added_area [expr {$added_area - $area}]
    continue
  }
  lassign [dict get $final_cells $name] new_master new_location
  if {$new_master ne $master} { incr resized }
  if {$new_location ne $location} {
    incr moved
    puts "eco2: $name ($master, [[$block findInst $name] getPlacementStatus]) moved from $location to $new_location"
  }
}
dict for {name record} $final_cells {
  if {[dict exists $start_cells $name]} continue
  lassign $record master location sequential area
  incr added
  set added_area [expr {$added_area + $area}]
  if {$sequential} { incr flops_added }
}
set figures [open $report_dir/eco2_figures.rpt w]
puts $figures "eco2_cells_added $added"
puts $figures "eco2_cells_removed $removed_count"
puts $figures "eco2_cells_resized $resized"
puts $figures "eco2_cells_moved $moved"
puts $figures "eco2_flops_added $flops_added"
puts $figures [format "eco2_area_added_um2 %.1f" $added_area]
puts $figures "eco2_nets_rerouted [dict size $touched_nets]"
foreach line $scan_report {
  puts $figures "# $line"
}
foreach item $removed {
  puts $figures "# removed [lindex $item 0] ([lindex $item 1])"
}
close $figures
puts [exec cat $report_dir/eco2_figures.rpt]
if {$moved != 0 || $resized != 0} {
  error "eco2: $moved start cells moved and $resized resized"
}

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
