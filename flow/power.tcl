# Power grid

# supplies of the cells and the SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails join the TopMetal1 stripes, which are also the block's supply pins.
# The Metal5 stripes join TopMetal1 alone and lie in the middle of a row, ten
# rows apart. A stripe over a rail covers the rail's via stacks to TopMetal1,
# and the grid builder then stopped on unconnected rows (PDN-0179).
set row_pitch [expr {$row_height / double($dbu)}]
define_pdn_grid -name core_grid -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $metal5_strap_width -pitch [expr {20 * $row_pitch}] \
  -spacing [expr {10 * $row_pitch - $metal5_strap_width}] -offset [expr {5.5 * $row_pitch}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -offset [expr {$topmetal1_strap_pitch / 4}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# The core grid does not reach into an SRAM, whose supply pins stand upright
# on Metal4, so each macro gets Metal5 straps across them.
define_pdn_grid -macro -name sram_grid -cells $sram_masters \
  -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
