# Floorplan

source flow/settings.tcl
set_thread_count $threads

# read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $cell_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_verilog $::env(LAYOUT_NETLIST)
link_design $design
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_object NULL
foreach library [$db getLibs] {
  set found [$library findSite $site]
  if {$found ne "NULL"} { set site_object $found }
}
set site_width [$site_object getWidth]
set row_height [$site_object getHeight]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc snap_up {value step} {
  expr {int(ceil(double($value) / $step)) * $step}
}

proc snap_down {value step} {
  expr {int(floor(double($value) / $step)) * $step}
}

# measure the netlist, flops at the size of their scan twins
set twin [dict create]
foreach pair $scan_flop_pairs {
  dict set twin [lindex $pair 0] [$db findMaster [lindex $pair 1]]
}
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twin [$master getName]]} {
    set master [dict get $twin [$master getName]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]
puts [format "floorplan: %d cells, %.0f um2 of cells, %.0f um2 of macros" $cell_count $cell_area $macro_area]

# find every macro of the plan by its master and instance name
set macros [dict create]
foreach {row orientation entries} $macro_rows {
  foreach entry $entries {
    lassign $entry key master_name pattern column
    set hits {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
        lappend hits $inst
      }
    }
    if {[llength $hits] != 1} {
      error "floorplan: [llength $hits] instances of $master_name match $pattern"
    }
    set master [[lindex $hits 0] getMaster]
    dict set macros $key [dict create inst [lindex $hits 0] row $row orientation $orientation column $column \
      width [$master getWidth] height [$master getHeight]]
  }
}
set planned [llength [dict keys $macros]]
set present 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr present }
}
if {$planned != $present} {
  error "floorplan: the netlist has $present macros and the plan $planned"
}

# column widths from the widest macro of each column
set gap [expr {round($macro_gap * $dbu)}]
set column_width {0 0 0}
dict for {key macro} $macros {
  set column [dict get $macro column]
  lset column_width $column [expr {max([lindex $column_width $column], [dict get $macro width])}]
}
set column_x {}
set x 0
foreach width $column_width {
  lappend column_x [snap_up $x $site_width]
  set x [expr {[lindex $column_x end] + $width + $gap}]
}
set core_width [snap_up [expr {$x - $gap}] $site_width]

# the stack of rows by column fixes the least core height
proc row_height_of {row} {
  set height 0
  dict for {key macro} $::macros {
    if {[dict get $macro row] eq $row} { set height [expr {max($height, [dict get $macro height])}] }
  }
  return $height
}
set bank_height 0
set back_to_back 0
dict for {key macro} $macros {
  if {[dict get $macro row] eq "A" && [dict get $macro column] > 0} {
    set bank_height [expr {max($bank_height, [dict get $macro height])}]
  }
}
foreach column {0 1 2} {
  set stack 0
  dict for {key macro} $macros {
    if {[dict get $macro column] == $column && [dict get $macro row] in {B C}} {
      set stack [expr {$stack + [dict get $macro height]}]
    }
  }
  set back_to_back [expr {max($back_to_back, $stack + round($macro_well_gap * $dbu))}]
}
set least_height [expr {$bank_height + round(($channel1_height + $channel2_min_height) * $dbu) \
  + $back_to_back + [row_height_of D]}]

# the core height for the target utilization
set core_area_needed [expr {($cell_area + $macro_area) / $target_utilization}]
set area_height [expr {round($core_area_needed / [microns $core_width] * $dbu)}]
set core_height [snap_up [expr {max($least_height, $area_height)}] $row_height]

# Keep the outline fixed since RTL freeze, so that pins and macros stay put.
# A netlist that has grown since then is placed at a higher utilization,
# which the floorplan check reports against the target.
if {[info exists frozen_core_um]} {
  set frozen_width [expr {round([lindex $frozen_core_um 0] * $dbu)}]
  set frozen_height [expr {round([lindex $frozen_core_um 1] * $dbu)}]
  if {$frozen_width != $core_width || $least_height > $frozen_height} {
    error [format "floorplan: the macros need a core of %.2f x %.2f um, over the frozen %.2f x %.2f um" \
      [microns $core_width] [microns $least_height] [lindex $frozen_core_um 0] [lindex $frozen_core_um 1]]
  }
  set core_height $frozen_height
  puts [format "floorplan: utilization %.3f in the frozen core, %.3f targeted" \
    [expr {($cell_area + $macro_area) / ([microns $core_width] * [microns $core_height])}] $target_utilization]
}
set core_x0 [snap_up [expr {round($die_margin * $dbu)}] $site_width]
set core_y0 [snap_up [expr {round($die_margin * $dbu)}] $row_height]
set die_x1 [expr {2 * $core_x0 + $core_width}]
set die_y1 [expr {2 * $core_y0 + $core_height}]
puts [format "floorplan: core %.2f x %.2f um (least height %.2f), die %.2f x %.2f um" \
  [microns $core_width] [microns $core_height] [microns $least_height] [microns $die_x1] [microns $die_y1]]

initialize_floorplan -site $site \
  -die_area [list 0 0 [microns $die_x1] [microns $die_y1]] \
  -core_area [list [microns $core_x0] [microns $core_y0] \
    [microns [expr {$core_x0 + $core_width}]] [microns [expr {$core_y0 + $core_height}]]]

# tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# place the macro rows, north to south, in core coordinates
set place [dict create]
dict for {key macro} $macros {
  if {[dict get $macro row] eq "A"} {
    dict set place $key [snap_down [expr {$core_height - [dict get $macro height]}] $row_height]
  }
}
set row_b_top [expr {min([dict get $place bank0], [dict get $place bank1]) - round($channel1_height * $dbu)}]

# Rows B and C stand back to back with some p-well between them. The SRAMs'
# n-wells reach their edges, and DRC wants 1.8 um of p-well between n-wells
# of different nets (NW.b1), which DISP and PHASE missed at 1.44 um apart.
set well_gap [expr {round($macro_well_gap * $dbu)}]
dict for {key macro} $macros {
  if {[dict get $macro row] eq "B"} {
    dict set place $key [snap_down [expr {$row_b_top - [dict get $macro height]}] $row_height]
  }
}
dict for {key macro} $macros {
  if {[dict get $macro row] eq "C"} {
    dict for {other above} $macros {
      if {[dict get $above row] eq "B" && [dict get $above column] == [dict get $macro column]} {
        dict set place $key [snap_down [expr {[dict get $place $other] - [dict get $macro height] - $well_gap}] $row_height]
      }
    }
  }
  if {[dict get $macro row] eq "D"} {
    dict set place $key 0
  }
}
dict for {key y} $place {
  set macro [dict get $macros $key]
  set inst [dict get $macro inst]
  set x [expr {$core_x0 + [lindex $column_x [dict get $macro column]]}]
  set y [expr {$core_y0 + $y}]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation [dict get $macro orientation] -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-6s %-34s %s at %.2f %.2f to %.2f %.2f" $key [[$inst getMaster] getName] \
    [dict get $macro orientation] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# rows and keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set disp_box [[dict get $macros disp inst] getBBox]
set phase_box [[dict get $macros phase inst] getBBox]
create_blockage -soft -region [list [microns [$phase_box xMax]] [microns [$disp_box yMin]] \
  [microns [expr {$core_x0 + [lindex $column_x 1]}]] [microns [$phase_box yMax]]]

# pins by edge
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}
set bg_box [[dict get $macros bg inst] getBBox]
set d128_box [[dict get $macros d128 inst] getBBox]
set d256_box [[dict get $macros d256 inst] getBBox]
set halo [expr {round($macro_halo * $dbu)}]
set_io_pin_constraint -pin_names [port_names $west_pins] \
  -region left:[microns [$phase_box yMax]]-[microns [$bg_box yMin]]
set_io_pin_constraint -pin_names [port_names $east_pins] \
  -region right:[microns [expr {[$d128_box yMax] + $halo}]]-[microns [expr {[$d256_box yMin] - $halo}]]
set_io_pin_constraint -pin_names [port_names $south_pins] \
  -region bottom:[microns $core_x0]-[microns [expr {[$d128_box xMin] - $halo}]]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [microns [expr {$die_x1 / 2}]] 0] \
  -force_to_die_boundary

# Pins handed off with a release keep their positions in later netlists, so
# the pin placer, which follows the netlist, runs only without a frozen list.
source flow/frozen_pins.tcl
if {[info exists frozen_pins]} {
  set frozen_names {}
  foreach pin $frozen_pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend frozen_names $name
  }
  set free_ports [lmap port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $frozen_names || $name in {VDD VSS}} continue
    set name
  }]
  if {[llength $free_ports] > 0 || [llength $frozen_names] != [llength [lsort -unique $frozen_names]]} {
    error "floorplan: the frozen pins leave [llength $free_ports] ports unplaced ([join [lrange $free_ports 0 4] {, }]) or repeat one"
  }
  puts "floorplan: [llength $frozen_names] pins at their frozen positions"
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# scan flops in place of plain ones, before the grid
source flow/scan_swap.tcl

# power grid
source flow/power.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
write_verilog $out_dir/floorplan.v
