# Scan flops

# The scan twin has two more pins, which swapMaster refuses, so each flop is
# built again under its own name with the same connections.
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach pair $scan_flop_pairs {
  lassign $pair plain_name scan_name
  set scan_master [$db findMaster $scan_name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain_name} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_en_net
    incr swapped
  }
}

# check that no plain flop is left
set plain_left 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master_name] || [string match sg13g2_dl* $master_name]} {
    puts "scan: [$inst getName] ($master_name) has no scan twin"
    incr plain_left
  }
}
puts "scan: $swapped flops swapped, $plain_left left plain"
if {$plain_left > 0} {
  error "scan: every flop must be a scan flop"
}
