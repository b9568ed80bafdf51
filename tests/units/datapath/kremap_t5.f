+define+TB_TAPS=5
rtl/kremap.sv
tests/units/datapath/tb_kremap.sv
