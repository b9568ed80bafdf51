// FFT trivial rotation by -j

module fft_rotate_j #(
  parameter int STAGE = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [9:0]  in_index,
  input  logic [13:0] in_re,
  input  logic [13:0] in_im,
  output logic        out_valid,
  output logic        out_first,
  output logic [13:0] out_re,
  output logic [13:0] out_im
);

  logic gated_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // rotate the last quarter of each block
  logic        rotate;
  logic [13:0] negated_re;

  assign rotate = in_index[10-STAGE] & in_index[9-STAGE];
  assign negated_re = (in_re == 14'h2000) ? 14'h1fff : 14'h0 - in_re;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_re <= rotate ? in_im : in_re;
    out_im <= rotate ? negated_re : in_im;
  end

endmodule
