-f tb/files.f
tests/units/reset/release_edge_tb.sv
