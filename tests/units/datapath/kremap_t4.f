+define+TB_TAPS=4
rtl/kremap.sv
tests/units/datapath/tb_kremap.sv
