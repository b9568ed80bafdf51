# Hand-off views

set view_dir $::env(VIEW_OUT)
set view_corner $::env(VIEW_CORNER)
file mkdir $view_dir

# Each corner's Liberty view is written in a session of its own with only
# that corner loaded, because with several corners loaded the fast view took
# the slow corner's clock-to-output delays.
if {$view_corner ne "all"} {
  source flow/settings.tcl
  set_thread_count $threads
  define_corners $view_corner
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_liberty [cell_lib_of $view_corner]
  foreach lib [sram_libs_of $view_corner] {
    read_liberty $lib
  }
  read_db $out_dir/final.odb

  # The SDC leaves out its driving cells here, since the chip's own cells
  # drive the ports and a driver inside the view would be counted twice.
  set ::clock_tree_built 1
  set ::env(TIMING_VIEW) 1
  read_sdc constraints/func.sdc
  source $platform/setRC.tcl

  # Time the view on sign-off's extraction of this corner, which has 1.12
  # and 0.88 times the nominal capacitance at the slow and fast corners.
  set signoff_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set spef_dir $::env(VIEW_SPEF_DIR)
  read_spef $spef_dir/[dict get $signoff_corners $view_corner].spef
  write_timing_model -corner $view_corner -library_name ${design}_$view_corner $view_dir/${design}_$view_corner.lib
} else {

  # views that hold for every corner, from the whole session of the flow
  set load_from final
  set tree_built 1
  source flow/load.tcl

  # The SDCs name their driving cells without a library, so that they read at
  # every corner. As written they name the slow library, which a session of
  # the typical or fast corner does not load.
  foreach mode {func shift} {
    set sdc_file $view_dir/${design}_$mode.sdc
    write_sdc -mode $mode -map_hpins $sdc_file
    set sdc [open $sdc_file]
    set constraints [read $sdc]
    close $sdc
    set sdc [open $sdc_file w]
    puts -nonewline $sdc [regsub -all -line {^set_driving_cell -library \S+ } $constraints {set_driving_cell }]
    close $sdc
  }

  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  source flow/scan_chains.tcl
  set signoff_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  foreach {corner library_corner} $signoff_corners {
    file copy -force $::env(VIEW_SPEF_DIR)/$library_corner.spef $view_dir/${design}_$corner.spef
  }
  file copy -force $out_dir/final.gds $view_dir/$design.gds
}
