+define+TB_TAPS=6
rtl/kremap.sv
tests/units/datapath/tb_kremap.sv
