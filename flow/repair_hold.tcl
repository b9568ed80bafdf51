# Hold repair with margins

# The sign-off timer reads hold about 25 ps shorter than this flow's estimate,
# with minimum RC at the fast corner, so every endpoint is repaired to a
# margin. The SRAMs' inputs, with hold times of up to 0.98 ns, get more, by a
# clock uncertainty on their clock pins that holds for this repair alone.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] \
  -filter "name =~ ?_CLK"]
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin}] $sram_clock_pins
}
repair_timing -hold -hold_margin $hold_margin
foreach mode {func shift} {
  set_mode $mode
  unset_clock_uncertainty -hold $sram_clock_pins
}
set_mode func
