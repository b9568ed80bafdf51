build/eco2/src/rtl/sync_2ff.sv
build/eco2/src/rtl/line_reader.sv
tests/units/reader/reader_tb.sv
