+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
tests/units/models/sg13g2_slgcp_1.sv
rtl/clock_gate.sv
rtl/sram_2p_512x32.sv
rtl/sram_2p_256x32.sv
rtl/fft_twiddle.sv
rtl/fft_butterfly.sv
rtl/fft_delay.sv
rtl/fft_ring.sv
rtl/fft_rotate_j.sv
rtl/fft_rotate.sv
rtl/fft_rotate_w16.sv
rtl/fft.sv
tests/units/fft/fft_tb.sv
