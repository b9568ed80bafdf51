# Layout picture

set ::env(LAYOUT_OUT) .
set ::env(LAYOUT_THREADS) 1
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
