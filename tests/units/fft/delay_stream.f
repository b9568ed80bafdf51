-f tb/files.f
tests/units/fft/delay_stream_probe.sv
