# Trial synthesis of one module at the slow corner

set out_dir $env(TRIAL_OUT)
set top $env(TRIAL_TOP)
set parameters $env(TRIAL_PARAMETERS)
set sdc_file $env(TRIAL_SDC)
set list_file [open $env(TRIAL_FILE_LIST)]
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

set_thread_count $env(TRIAL_THREADS)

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

# layers for the wire estimate
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library [view_of lef $macro.lef]
}

# same cell choice as the block
set_dont_use {
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_lgcp_1
}

# same register policy as the block
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the top with its parameters, one option each
set options [list -top $top]
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl {*}$options {*}$rtl_files
read_sdc $sdc_file

synthesize
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 5 > $out_dir/synth_timing.rpt
write_netlist $out_dir/synth.v
