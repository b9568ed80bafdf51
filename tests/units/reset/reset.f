-f tb/files.f
tests/units/reset/sram_pin_check.sv
tests/units/reset/reset_tb.sv
tests/units/reset/reset_sync_probe.sv
