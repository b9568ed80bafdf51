# Scan chain description

# Shift values come from the shift mode's case analysis.
set shift_sdc [open constraints/shift.sdc]
set shift_text [read $shift_sdc]
close $shift_sdc
set shift_values {}
foreach port {scan_en test_mode} {
  if {![regexp "set_case_analysis\\s+(\[01\])\\s+\\\[get_ports\\s+$port\\\]" $shift_text -> value]} {
    error "scan chains: constraints/shift.sdc sets no case value on $port"
  }
  lappend shift_values $port $value
}
if {[dict get $shift_values scan_en] != 1} {
  error "scan chains: shift holds scan_en at [dict get $shift_values scan_en], so no scan input is selected"
}

# instance names as the netlist writer prints them, without the database's escapes
proc netlist_name {object} {
  regsub -all {\\(.)} [$object getName] {\1}
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)\w*$} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]
}

# Walk back from a net through buffers, inverter pairs and clock gates to the
# input port that drives it, and return "" where any other cell drives it or
# an odd number of inverters stands between. Timing repair splits long nets
# such as scan_en with inverter pairs.
proc port_behind {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [expr {$inverted ? "" : [$bterm getName]}] }
    }
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $drivers] != 1} { return "" }
    set inst [[lindex $drivers 0] getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_inverter $inst]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the scan inputs and scan_out bits that a net reaches through buffers,
# inverter pairs and an AND gate whose other input is scan_en, which the shift
# holds at 1. A load reached through an odd number of inverters would invert
# the chain, which the description can't say, so it stops the trace.
proc scan_loads {start} {
  set found {}
  set queue [list [list $start 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName],$inverted]} continue
    dict set seen [$net getName],$inverted 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        if {$inverted} { error "scan chains: [$bterm getName] is reached through an odd number of inverters" }
        lappend found [list port [$bterm getName] $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master_name [[$inst getMaster] getName]
      if {$pin eq "SCD" && [is_scan_flop $inst]} {
        if {$inverted} { error "scan chains: [netlist_name $inst] is reached through an odd number of inverters" }
        lappend found [list flop [netlist_name $inst] $inst]
      } elseif {$pin eq "A" && [is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend queue [list $output $inverted] }
      } elseif {$pin eq "A" && [is_inverter $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue [list $output [expr {!$inverted}]] }
      } elseif {[regexp {^sg13g2_and2_\d+$} $master_name] && $pin in {A B}} {
        set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
        set output [[$inst findITerm X] getNet]
        if {[port_behind [$other getNet]] eq "scan_en" && $output ne "NULL"} { lappend queue [list $output $inverted] }
      }
    }
  }
  return $found
}

# trace each chain from its scan_in bit to its scan_out bit
set scan_in_bits [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} { $bterm getName } else continue
}]]
if {[llength $scan_in_bits] == 0} {
  error "scan chains: the block has no scan_in port"
}
set chained [dict create]
set chains {}
foreach scan_input $scan_in_bits {
  set index [string range $scan_input 8 end-1]
  set scan_output "scan_out\[$index\]"
  if {[$block findBTerm $scan_output] eq "NULL"} {
    error "scan chains: $scan_input has no $scan_output"
  }
  set net [[$block findBTerm $scan_input] getNet]
  if {$net eq "NULL"} {
    error "scan chains: $scan_input is not connected"
  }
  set flops {}
  set clocks [dict create]
  while {1} {
    set where [expr {[llength $flops] > 0 ? [lindex $flops end] : $scan_input}]
    set reached [scan_loads $net]
    if {[llength $reached] != 1} {
      set names [lmap item $reached { lindex $item 1 }]
      error "scan chains: chain $index reaches [expr {[llength $names] ? [join $names {, }] : {nothing}}] after $where"
    }
    lassign [lindex $reached 0] kind name object
    if {$kind eq "port"} {
      if {$name ne $scan_output} {
        error "scan chains: chain $index ends at $name, not at $scan_output"
      }
      break
    }
    if {[dict exists $chained $name]} {
      set first [dict get $chained $name]
      error "scan chains: $name appears twice, [expr {$first == $index ? "in chain $index" : "in chains $first and $index"}]"
    }
    dict set chained $name $index
    lappend flops $name
    dict set clocks [port_behind [[$object findITerm CLK] getNet]] 1
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "scan chains: chain $index stops at $name, whose Q is not connected"
    }
  }
  set clock_names [dict keys $clocks]
  if {[llength $clock_names] != 1 || [lindex $clock_names 0] eq ""} {
    error "scan chains: chain $index mixes clocks ([join [lmap clock $clock_names { expr {$clock eq {} ? {no port} : $clock} }] {, }])"
  }
  if {[llength $flops] == 0} {
    error "scan chains: chain $index holds no flop"
  }
  lappend chains [list $index [lindex $clock_names 0] $scan_input $scan_output $flops]
  puts "scan chains: chain $index on [lindex $clock_names 0], [llength $flops] flops, $scan_input to $scan_output"
}

# every scan flop must be in a chain
set unchained {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $chained [netlist_name $inst]]} {
    lappend unchained [netlist_name $inst]
  }
}
if {[llength $unchained] > 0} {
  error "scan chains: [llength $unchained] scan flops are in no chain, such as [lindex $unchained 0]"
}

# write the description
set description [open $view_dir/${design}_scan.txt w]
puts $description "# Scan chains of $design, traced from the routed database"
puts $description "#"
puts $description "# Each chain lists its flops in shift order, from its scan_in bit to its"
puts $description "# scan_out bit, by instance name in $design.v. Position 1 takes the scan_in"
puts $description "# value at the first shift edge, and after as many edges as the length the"
puts $description "# first value is in the last flop and on scan_out."
foreach {port value} $shift_values {
  puts $description "shift $port $value"
}
foreach chain $chains {
  lassign $chain index clock scan_input scan_output flops
  puts $description "chain $index clock $clock in $scan_input out $scan_output length [llength $flops]"
  set position 0
  foreach flop $flops {
    puts $description "  [incr position] $flop"
  }
}
close $description
puts "scan chains: [llength $chains] chains, [dict size $chained] flops, written to $view_dir/${design}_scan.txt"
