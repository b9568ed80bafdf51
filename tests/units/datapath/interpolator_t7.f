+define+FUNCTIONAL
+define+TB_TAPS=7
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/units/models/sg13g2_slgcp_1.sv
rtl/clock_gate.sv
rtl/sram_1p_64x64.sv
rtl/interpolator.sv
tests/units/datapath/tb_interpolator.sv
