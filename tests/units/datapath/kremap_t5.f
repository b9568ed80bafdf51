+define+TB_TAPS=5
tests/units/models/sg13g2_slgcp_1.sv
rtl/clock_gate.sv
rtl/kremap.sv
tests/units/datapath/tb_kremap.sv
