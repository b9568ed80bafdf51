tests/units/models/sg13g2_slgcp_1.sv
rtl/clock_gate.sv
rtl/fft_delay.sv
tests/units/fft/delay_tb.sv
