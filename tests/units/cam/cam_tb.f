+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
tests/units/models/sg13g2_slgcp_1.sv
rtl/sram_2p_512x32.sv
rtl/sram_2p_256x32.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/cam_ingest.sv
rtl/bg_median.sv
rtl/line_writer.sv
rtl/line_reader.sv
rtl/core_config.sv
tests/units/cam/cam_tb.sv
