+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
tests/units/models/sg13g2_slgcp_1.sv
rtl/sram_2p_512x32.sv
rtl/sram_2p_256x32.sv
rtl/sram_1p_64x64.sv
rtl/sram_1p_512x64.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/cam_ingest.sv
rtl/bg_median.sv
rtl/line_writer.sv
rtl/line_reader.sv
rtl/core_config.sv
rtl/kremap.sv
rtl/interpolator.sv
rtl/dispersion.sv
rtl/fft_twiddle.sv
rtl/fft_butterfly.sv
rtl/fft_delay.sv
rtl/fft_ring.sv
rtl/fft_rotate_j.sv
rtl/fft_rotate.sv
rtl/fft_rotate_w16.sv
rtl/fft.sv
rtl/log_magnitude.sv
rtl/bin_output.sv
rtl/ascan.sv
tb/ascan_tb.sv
