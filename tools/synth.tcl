# Synthesis at the slow corner

set out_dir $env(SYNTH_OUT)
set threads $env(SYNTH_THREADS)
set sdc_file $env(SYNTH_SDC)
set list_file [open $env(SYNTH_FILE_LIST)]
set rtl_files [split [string trim [read $list_file]] "\n"]
close $list_file
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

set_thread_count $threads

# views of the flow's platform where it has them, else of the PDK
proc view_of {folder file} {
  if {[file exists $::platform/$folder/$file]} {
    return $::platform/$folder/$file
  }
  return $::kit/sg13g2_sram/$folder/$file
}

# libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty [view_of lib ${macro}_slow_1p08V_125C.lib]
}

# Read the LEFs so that wires are estimated from the layers, not from the wire load model.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library [view_of lef $macro.lef]
}

# Only flops with a scan twin, no latches; scan is added in the layout.
set_dont_use {
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_lgcp_1
}

# Keep every register of the RTL, uninverted, so the checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top ascan -parameter TAPS=$env(SYNTH_TAPS) {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/synth_timing.rpt
report_check_types -violators > $out_dir/synth_checks.rpt
write_netlist $out_dir/synth.v
