# Layout settings

set design ascan
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out_dir $::env(LAYOUT_OUT)
set threads $::env(LAYOUT_THREADS)

# LEF views come from the flow's platform where it has them, as sign-off reads
# them, and the two-port SRAMs' from the PDK.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc view_of {folder file} {
  if {[file exists $::platform/$folder/$file]} {
    return $::platform/$folder/$file
  }
  return $::kit/sg13g2_sram/$folder/$file
}
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set sram_lefs [lmap master $sram_masters { view_of lef $master.lef }]
set cell_gds $platform/gds/sg13g2_stdcell.gds
set sram_gds [lmap master $sram_masters { view_of gds $master.gds }]
set layer_map $platform/sg13g2.map

# Liberty by corner. The SRAMs' views are the PDK's: the platform's copies of
# the single-port ones give A_DOUT a max_capacitance of 6.4e-14 in a library
# whose unit is 1 pF, which no load meets, where the PDK and sign-off have 0.064.
set corners {slow typ fast}
set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
proc cell_lib_of {corner} {
  return $::platform/lib/sg13g2_stdcell_[dict get $::cell_corner $corner].lib
}
proc sram_libs_of {corner} {
  lmap master $::sram_masters { string cat $::kit/sg13g2_sram/lib/${master}_ [dict get $::sram_corner $corner] .lib }
}
set cell_lib [cell_lib_of slow]
set sram_libs [sram_libs_of slow]

# floorplan
set site CoreSite
set target_utilization 0.54
set die_margin 15.0
set macro_halo 20.0
set macro_gap 40.0
set macro_well_gap 1.8
set channel1_height 250.0
set channel2_min_height 100.0

# outline fixed at RTL freeze, from the measured area at 54% (core, um)
set frozen_core_um {2270.88 1557.36}

# Macro rows from north to south. Each entry is a macro, a pattern on its
# instance name and its column; rows B and C stand back to back.
set macro_rows {
  A R0 {{bg   RM_IHPSG13_2P_512x32_c2_bm_bist {[./]u_bg[./]}       0}
        {bank0 RM_IHPSG13_2P_256x32_c2_bm_bist {g_bank\W+0\W}   1}
        {bank1 RM_IHPSG13_2P_256x32_c2_bm_bist {g_bank\W+1\W}   2}}
  B MX {{phase RM_IHPSG13_1P_64x64_c2_bm_bist  {[./]u_phase[./]}   0}
        {bank2 RM_IHPSG13_2P_256x32_c2_bm_bist {g_bank\W+2\W}   1}
        {bank3 RM_IHPSG13_2P_256x32_c2_bm_bist {g_bank\W+3\W}   2}}
  C R0 {{disp  RM_IHPSG13_1P_512x64_c2_bm_bist {[./]u_disp[./]}    0}
        {d512  RM_IHPSG13_2P_512x32_c2_bm_bist {[./]u_d512[./]}    1}
        {d256  RM_IHPSG13_2P_256x32_c2_bm_bist {[./]u_d256[./]}    2}}
  D MX {{d128  RM_IHPSG13_2P_256x32_c2_bm_bist {[./]u_d128[./]}    2}}
}

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set west_pins {cam_clk cam_rst_n cam_pixel* cam_line_valid cam_frame_valid}
set east_pins {bin_value* bin_index* bin_tag* bin_valid bin_ready}
set south_pins {core_rst_n scan_en test_mode scan_in* scan_out*}

# routing
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.4 Metal3 0.35 Metal4 0.1 Metal5 0.1}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# power grid
set rail_width 0.44
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 75.6
set metal5_strap_width 2.2
set sram_strap_width 2.2
set sram_strap_pitch 20.0

# scan
set scan_flop_pairs {{sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}}
set scan_chain_count 10
set scan_chain_limit 1000
set scan_band_height 60.0

# placement
set place_density 0.62
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# clock trees and repair
set port_buffer sg13g2_buf_2
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_fanout 8
set setup_margin 0.0
set hold_margin 0.05
set hold_uncertainty 0.05
set sram_hold_margin 0.05
