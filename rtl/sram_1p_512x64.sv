// Single-port SRAM 512x64

module sram_1p_512x64 (
  input  logic        clk,
  input  logic        access,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // gate the port with the domain's access enable
  logic port_on;

  assign port_on = enable & access;

  // BIST inputs are tied off and the delay select held at 1, as the datasheet asks
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (port_on),
    .A_WEN       (port_on & write),
    .A_REN       (port_on & ~write),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
