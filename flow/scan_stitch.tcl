# Scan chains by location

# find the clock port behind a flop's clock pin
proc clock_port_of {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} { set next [$cell findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

proc q_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$flop getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Placement may have sized some scan flops up, so they are found by pattern.
set scan_flop_pattern sg13g2_sdfrbpq_*

# collect the flops of each clock, a synchronizer's two stages as one unit
set units [dict create]
set paired [dict create]
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
  if {![string match *stage1* [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1} {
    error "scan: synchronizer stage [$inst getName] has [llength $loads] loads"
  }
  dict set paired [$inst getName] [lindex $loads 0]
  dict set paired [[lindex $loads 0] getName] ""
}
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[dict exists $paired $name] && [dict get $paired $name] eq ""} continue
  set clock [clock_port_of [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan: no clock port found behind $name"
  }
  set members [list $inst]
  if {[dict exists $paired $name]} { lappend members [dict get $paired $name] }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $x $y $members]
}

# order each clock's units in bands across the core, turning at each band
proc serpentine {unit_list band} {
  set keyed {}
  foreach unit $unit_list {
    lassign $unit x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}
set band [expr {round($scan_band_height * $dbu)}]
set chain_clocks [list cam_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk]
set chains {}
foreach clock {cam_clk core_clk} {
  set ordered [serpentine [dict get $units $clock] $band]
  set count [llength [lsearch -all $chain_clocks $clock]]
  set flops 0
  foreach unit $ordered { incr flops [llength [lindex $unit 2]] }
  set per_chain [expr {int(ceil(double($flops) / $count))}]
  set current {}
  set filled 0
  foreach unit $ordered {
    set members [lindex $unit 2]
    if {[llength $current] + [llength $members] > $per_chain && [llength $current] > 0 && $filled < $count - 1} {
      lappend chains $current
      set current {}
      incr filled
    }
    lappend current {*}$members
  }
  lappend chains $current
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
foreach chain $chains { incr chained [llength $chain] }
if {$chained != $scan_flops} {
  error "scan: $chained of $scan_flops scan flops are in chains"
}
if {[llength $chains] != $scan_chain_count} {
  error "scan: [llength $chains] chains built, $scan_chain_count planned"
}

# stitch scan_in, the flops and scan_out of each chain
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_out_gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set index 0
foreach chain $chains {
  if {[llength $chain] > $scan_chain_limit} {
    error "scan: chain $index holds [llength $chain] flops, over $scan_chain_limit"
  }
  set input [$block findBTerm "scan_in\[$index\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $input connect $previous
  }
  foreach flop $chain {
    set scd [$flop findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [q_net $flop]
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set readers 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr readers }
    }
    set drivers [lmap iterm [$old getITerms] { [[$iterm getInst] getMaster] getName }]
    if {$readers == 0 && [llength [lsearch -all -not -regexp $drivers {^sg13g2_(tielo|tiehi|buf_)}]] == 0} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }
  # Gate the chain's output with scan_en, so that scan_out reads 0 in functional
  # mode and never the X of a last flop without reset.
  set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$index"]
  set last_box [[lindex $chain end] getBBox]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_en_net
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm X] connect $gated
  $output connect $gated
  puts [format "scan: chain %d on %s, %d flops" $index [lindex $chain_clocks $index] [llength $chain]]
  incr index
}
