# Design and libraries of every corner

source flow/settings.tcl
set_thread_count $threads

define_corners {*}$corners
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach corner $corners {
  read_liberty -corner $corner [cell_lib_of $corner]
  foreach lib [sram_libs_of $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $out_dir/$load_from.odb

# Both modes are timed at every corner, the functional one first. A built
# tree is propagated once it stands.
set ::clock_tree_built $tree_built
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty [list [cell_lib_of $corner] {*}[sram_libs_of $corner]]
}
set_mode func
set scenes [lmap scene [get_scenes] { get_name $scene }]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# settings and options of the layout tool's own
set clock_tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
