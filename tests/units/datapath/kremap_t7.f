+define+TB_TAPS=7
rtl/kremap.sv
tests/units/datapath/tb_kremap.sv
