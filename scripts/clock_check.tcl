# Clock arrivals at one corner

set corner $::env(CLOCK_CHECK_CORNER)
set cell_suffix $::env(CLOCK_CHECK_CELL_SUFFIX)
set sram_suffix $::env(CLOCK_CHECK_SRAM_SUFFIX)
set layout $::env(CLOCK_CHECK_LAYOUT)
set sdc_file $::env(CLOCK_CHECK_SDC)
set spef $::env(CLOCK_CHECK_SPEF)

# Settings name the slow views, and each corner swaps the suffix.
set ::env(LAYOUT_OUT) .
set ::env(LAYOUT_THREADS) 1
source flow/settings.tcl
set_thread_count 1

proc corner_view {path suffix} {
  set view [string map [list slow_1p08V_125C $suffix] $path]
  if {![file exists $view]} {
    error "clock_check: no view $view"
  }
  puts "clock_check view $view"
  return $view
}

# views and layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty [corner_view $cell_lib $cell_suffix]
foreach lib $sram_libs {
  read_liberty [corner_view $lib $sram_suffix]
}
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_def $layout
}

# The SDC is read as before the tree, so that its port budgets do not trace
# every register, and the clocks are then propagated here with derates off.
set ::clock_tree_built 0
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_timing_derate

# parasitics
if {$spef ne ""} {
  read_spef $spef
  puts "clock_check parasitics spef $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "clock_check parasitics placement"
}

foreach clock [all_clocks] {
  puts "clock_check clock [get_name $clock] propagated [get_property $clock is_propagated]"
}

# walk from a clock net to its source, counting buffers and gates
proc clock_inputs {cell} {
  set found {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} { lappend found $pin }
  }
  return $found
}

proc trace_net {net} {
  set name [get_full_name $net]
  if {[dict exists $::net_trace $name]} { return [dict get $::net_trace $name] }
  set result [list 0 0 0 none]
  set ports [get_ports -quiet -of_objects $net]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $ports] > 0} {
    set result [list 0 0 0 [get_full_name [lindex $ports 0]]]
  } elseif {[llength $drivers] == 1} {
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $cell ref_name]
    set inputs [clock_inputs $cell]
    if {[llength $inputs] == 0} {
      set result [list 0 0 0 "undriven:$master"]
    } else {
      lassign [trace_net [get_nets -of_objects [lindex $inputs 0]]] buffers gates others root
      if {[string match sg13g2_*lgcp* $master]} {
        incr gates
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master]} {
        incr buffers
      } else {
        incr others
      }
      set result [list $buffers $gates $others $root]
    }
  }
  dict set ::net_trace $name $result
  return $result
}
set ::net_trace [dict create]

# sinks: every register and macro clock pin, gated ones included
set sinks 0
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_register_clock]} continue
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set cell [get_cells -of_objects $pin]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "register"}]
  if {[llength $clocks] != 1} {
    puts "clock_check unclocked $kind [get_full_name $pin] clocks [llength $clocks]"
    continue
  }
  set rise_max [get_property $pin arrival_max_rise]
  set rise_min [get_property $pin arrival_min_rise]
  lassign [trace_net [get_nets -of_objects $pin]] buffers gates others root
  puts [format "clock_check sink %s %s %.6f %.6f %d %d %d %s %s" [lindex $clocks 0] $kind \
    $rise_max $rise_min $buffers $gates $others $root [get_full_name $pin]]
  incr sinks
}
puts "clock_check done $corner $sinks"
