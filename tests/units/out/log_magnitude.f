rtl/log_magnitude.sv
tests/units/out/tb_log_magnitude.sv
