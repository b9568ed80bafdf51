# Read-back of the hand-off views

source flow/settings.tcl
set_thread_count $threads
set view_dir $::env(VIEW_OUT)
set step $::env(READBACK_STEP)
set work_dir $::env(READBACK_DIR)
file mkdir $work_dir
set report [open $work_dir/$step.rpt w]

proc note {text} {
  puts $::report $text
  flush $::report
  puts "readback: $text"
}

proc fail {text} {
  note "FAIL $text"
  close $::report
  error "readback: $text"
}

# Ports of the hand-off netlist, one entry a bit, from its module header.
proc netlist_ports {path} {
  set ports [dict create]
  set netlist [open $path]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^\s*(wire|assign|sg13g2_|RM_IHPSG13_)} $line]} {
      break
    }
  }
  close $netlist
  if {[dict size $ports] == 0} {
    fail "no ports read from $path"
  }
  return $ports
}

proc compare_pins {what pins ports} {
  foreach {name direction} $ports {
    if {![dict exists $pins $name]} {
      fail "$what has no pin $name"
    }
    if {[dict get $pins $name] ne $direction} {
      fail "$what has $name as [dict get $pins $name], the netlist as $direction"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      fail "$what has a pin $name that the netlist lacks"
    }
  }
}

if {$step eq "views"} {
  set ports [netlist_ports $view_dir/$design.v]
  note "netlist $design.v: [dict size $ports] port bits"
  define_corners {*}$corners

  # abstract with the technology and cell LEFs
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $view_dir/$design.lef
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set master [$db findMaster $design]
  if {$master eq "NULL"} {
    fail "$design.lef holds no macro $design"
  }
  if {[$master getType] ne "BLOCK"} {
    fail "macro $design has class [$master getType], not BLOCK"
  }
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]

  # The size must be the routed layout's die.
  set layout_def [open $out_dir/final.def]
  set die ""
  while {[gets $layout_def line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
      break
    }
  }
  close $layout_def
  if {$die eq ""} {
    fail "no DIEAREA in $out_dir/final.def"
  }
  if {abs($width - [lindex $die 0]) > 0.0005 || abs($height - [lindex $die 1]) > 0.0005} {
    fail [format "macro %s is %.3f x %.3f um, the layout's die %.3f x %.3f um" $design $width $height {*}$die]
  }
  note [format "LEF: macro %s, class BLOCK, %.3f x %.3f um, the die of the final DEF" $design $width $height]

  # signal pins against the netlist, supply pins apart
  set lef_pins [dict create]
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins "[$mterm getName] ([string tolower [$mterm getSigType]])"
      continue
    }
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  compare_pins "$design.lef" $lef_pins $ports
  note "LEF: [dict size $lef_pins] signal pins, the netlist's ports with their directions, and supply pins [join $supply_pins {, }]"

  # Classify each pin shape by the edge it touches.
  set shapes [dict create]
  set spans [dict create]
  foreach mterm [$master getMTerms] {
    set use [expr {[$mterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] == 0} {
          set edge west
          set along [list [$box yMin] [$box yMax]]
        } elseif {[$box xMax] == [$master getWidth]} {
          set edge east
          set along [list [$box yMin] [$box yMax]]
        } elseif {[$box yMin] == 0} {
          set edge south
          set along [list [$box xMin] [$box xMax]]
        } elseif {[$box yMax] == [$master getHeight]} {
          set edge north
          set along [list [$box xMin] [$box xMax]]
        } else {
          set edge inside
          set along [list [$box xMin] [$box xMax]]
        }
        set key [list $use $edge $layer]
        dict lappend shapes $key [$mterm getName]
        if {[dict exists $spans $key]} {
          lassign [dict get $spans $key] low high
          dict set spans $key [list [expr {min($low, [lindex $along 0])}] [expr {max($high, [lindex $along 1])}]]
        } else {
          dict set spans $key $along
        }
      }
    }
  }
  note "LEF pins by edge and layer (span along the edge, um):"
  foreach key [lsort [dict keys $shapes]] {
    lassign $key use edge layer
    lassign [dict get $spans $key] low high
    set names [lsort -unique [dict get $shapes $key]]
    note [format "  %-6s %-6s %-10s %4d shapes %3d pins  %9.2f to %9.2f" $use $edge $layer \
      [llength [dict get $shapes $key]] [llength $names] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
  }

  # obstructions by layer, as a share of the outline
  set obstructed [dict create]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set layer_name [expr {$layer eq "NULL" ? "(via)" : [$layer getName]}]
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    dict set obstructed $layer_name [expr {[dict exists $obstructed $layer_name] ? [dict get $obstructed $layer_name] + $area : $area}]
  }
  if {[dict size $obstructed] == 0} {
    fail "$design.lef has no obstructions"
  }
  note "LEF obstructions by layer (rectangle area over the outline):"
  set outline [expr {double([$master getWidth]) * [$master getHeight]}]
  foreach layer [[$db getTech] getLayers] {
    if {![dict exists $obstructed [$layer getName]]} continue
    note [format "  %-10s %6.1f%%" [$layer getName] [expr {100.0 * [dict get $obstructed [$layer getName]] / $outline}]]
  }

  # each corner's Liberty view, against the netlist
  foreach corner $corners {
    read_liberty -corner $corner $view_dir/${design}_$corner.lib
    set cells [get_lib_cells -quiet ${design}_$corner/$design]
    if {[llength $cells] != 1} {
      fail "${design}_$corner.lib has no cell $design"
    }
    set lib_pins [dict create]
    foreach pin [get_lib_pins ${design}_$corner/$design/*] {
      dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
    compare_pins "${design}_$corner.lib" $lib_pins $ports
    note "Liberty $corner: library ${design}_$corner, cell $design, [dict size $lib_pins] pins, the netlist's ports with their directions"
  }

  # Link a wrapper that instantiates the block, as a chip would.
  set wrapper_file $work_dir/${design}_wrapper.v
  set wrapper [open $wrapper_file w]
  set buses [dict create]
  foreach {name direction} $ports {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict set buses $bus [list $direction [expr {[dict exists $buses $bus] ? max($bit, [lindex [dict get $buses $bus] 1]) : $bit}]]
    } else {
      dict set buses $name [list $direction -1]
    }
  }
  puts $wrapper "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
  dict for {name record} $buses {
    lassign $record direction high
    puts $wrapper [expr {$high < 0 ? "  $direction $name;" : "  $direction \[$high:0\] $name;"}]
  }
  puts $wrapper "  $design u_$design ([join [lmap name [dict keys $buses] { string cat .$name ( $name ) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design ${design}_wrapper
  set instance [[ord::get_db_block] findInst u_$design]
  if {$instance eq "NULL" || [[$instance getMaster] getName] ne $design} {
    fail "the wrapper's u_$design is not linked to the macro"
  }
  set connected 0
  foreach iterm [$instance getITerms] {
    if {[$iterm getNet] ne "NULL"} { incr connected }
  }
  if {$connected != [dict size $ports]} {
    fail "$connected of [dict size $ports] pins of u_$design are connected in the wrapper"
  }
  set timed_pins [get_pins u_$design/*]
  if {[llength $timed_pins] != [dict size $ports]} {
    fail "the timer sees [llength $timed_pins] pins on u_$design"
  }
  note "wrapper ${design}_wrapper linked: u_$design is the LEF macro with the Liberty cell, $connected pins connected"

  # clock to bin_valid on the Liberty view of each corner
  create_clock -name core_clk -period 10.0 [get_ports core_clk]
  set_propagated_clock [get_clocks core_clk]
  set_output_delay 0.0 -clock core_clk [get_ports bin_valid]
  foreach corner $corners {
    with_output_to_variable path { report_checks -path_delay max -to [get_ports bin_valid] -corner $corner -digits 3 }
    if {![regexp {([-0-9.]+)\s+data arrival time} $path -> arrival]} {
      fail "no path to bin_valid at the $corner corner"
    }
    note [format "Liberty %s: core_clk to bin_valid %.3f ns, with the clock tree path of the view, no load" $corner $arrival]
  }
} else {
  set corner $step
  if {$corner ni $corners} {
    fail "unknown step $step"
  }
  define_corners $corner

  # netlist, Liberty of the corner, both SDCs and the corner's SPEF
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  set libraries [list [cell_lib_of $corner] {*}[sram_libs_of $corner]]
  foreach lib $libraries {
    read_liberty $lib
  }
  read_verilog $view_dir/$design.v
  link_design $design
  read_sdc -mode func $view_dir/${design}_func.sdc
  read_sdc -mode shift $view_dir/${design}_shift.sdc
  define_scene shift_$corner -mode shift -liberty $libraries
  set_mode func
  foreach scene [list $corner shift_$corner] {
    read_spef -corner $scene $view_dir/${design}_$corner.spef
  }
  note "timer $corner: $design.v linked on [join [lmap lib $libraries { file tail $lib }] {, }]"
  note "timer $corner: ${design}_func.sdc, ${design}_shift.sdc and ${design}_$corner.spef read"

  # Every driver with a load must have its parasitics. Outputs that drive
  # nothing, such as the unused read ports of the SRAMs, have no wire to extract.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found\s+(\d+)\s+unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found\s+(\d+)\s+partially unannotated drivers} $annotation -> partial]} {
    fail "parasitic annotation unparsed: [string range $annotation 0 200]"
  }
  if {$partial > 0} {
    fail "$partial drivers have only part of their parasitics"
  }
  set block [ord::get_db_block]
  set loadless 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)/([^/\s]+)$} $line -> instance_name pin_name]} continue
    set instance [$block findInst $instance_name]
    if {$instance eq "NULL"} {
      fail "unannotated driver $instance_name/$pin_name not found"
    }
    set net [[$instance findITerm [regsub -all {\\} $pin_name {}]] getNet]
    set loads 0
    if {$net ne "NULL"} {
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
    }
    if {$loads > 0} {
      fail "$instance_name/$pin_name drives $loads loads and has no parasitics"
    }
    incr loadless
  }
  if {$loadless != $unannotated} {
    fail "$unannotated drivers without parasitics, $loadless of them listed"
  }
  note "timer $corner: every driver with a load annotated from ${design}_$corner.spef, $loadless without a load left out"

  # clocks of each mode
  foreach mode {func shift} {
    set_mode $mode
    set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
    if {$clock_names ne {cam_clk core_clk}} {
      fail "mode $mode defines clocks {$clock_names}"
    }
    note "timer $corner: mode $mode, clocks [join [lmap name $clock_names { format "%s %.3f ns" $name [get_property [get_clocks $name] period] }] {, }]"
  }
  set_mode func

  # worst slack of each mode
  foreach mode {func shift} scene [list $corner shift_$corner] {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    note [format "slack %s %s setup %.3f hold %.3f" $mode $corner $setup $hold]
  }

  # clock insertion over every sink, without the derates, as the clock check gives it
  unset_timing_derate
  foreach clock {core_clk cam_clk} {
    with_output_to_variable text { report_clock_latency -clock $clock -scenes $corner -digits 3 }
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*\n\s*([-0-9.]+)\s+skew} $text -> early late skew]} {
      fail "clock latency of $clock unparsed"
    }
    note [format "insertion %s %s %.3f %.3f skew %.3f" $clock $corner $early $late $skew]
  }
}

note "done $step"
close $report
