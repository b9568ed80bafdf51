-f tb/files.f
tests/units/reader/packet_reset_tb.sv
