tests/units/models/sg13g2_slgcp_1.sv
rtl/clock_gate.sv
rtl/bin_output.sv
tests/units/out/tb_bin_output.sv
