// Two-port SRAM 512x32, write on A, read on B

module sram_2p_512x32 (
  input  logic        write_clk,
  input  logic        write_access,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_access,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  // gate each port with its domain's access enable
  logic write_on;
  logic read_on;

  assign write_on = write_en & write_access;
  assign read_on  = read_en & read_access;

  // BIST inputs are tied off and the delay selects held at 1, as the datasheet asks
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_on),
    .A_WEN       (write_on),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (read_clk),
    .B_MEN       (read_on),
    .B_WEN       (1'b0),
    .B_REN       (read_on),
    .B_ADDR      (read_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ('0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule
