// FFT general rotation

module fft_rotate #(
  parameter int STAGE = 4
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

  function automatic logic [13:0] round_saturate(input logic signed [30:0] total);
    logic signed [16:0] rounded;
    rounded = 17'((32'(total) + 32'sd8192) >>> 14);
    if (rounded > 17'sd8191) begin
      return 14'h1fff;
    end
    if (rounded < -17'sd8192) begin
      return 14'h2000;
    end
    return rounded[13:0];
  endfunction

  logic gated_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // look up the coefficient
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  fft_twiddle #(
    .STAGE (STAGE)
  ) u_twiddle (
    .index  (in_index),
    .cosine (cosine),
    .sine   (sine)
  );

  // Three products replace four: with k1 = c (a + b), k2 = -a (c + s) and
  // k3 = b (c - s), re = k1 - k3 and im = k1 + k2 hold exactly.
  logic signed [14:0] pair_sum;
  logic signed [15:0] coefficient_sum;
  logic signed [15:0] coefficient_difference;

  assign pair_sum = 15'(signed'(in_re)) + 15'(signed'(in_im));
  assign coefficient_sum = -(cosine + sine);
  assign coefficient_difference = cosine - sine;

  // register the operands
  logic               operand_valid;
  logic               operand_first;
  logic signed [13:0] operand_re;
  logic signed [13:0] operand_im;
  logic signed [14:0] operand_pair_sum;
  logic signed [15:0] operand_cosine;
  logic signed [15:0] operand_sum;
  logic signed [15:0] operand_difference;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      operand_first <= in_first;
    end
  end

  always_ff @(posedge gated_clk) begin
    operand_re <= in_re;
    operand_im <= in_im;
    operand_pair_sum <= pair_sum;
    operand_cosine <= cosine;
    operand_sum <= coefficient_sum;
    operand_difference <= coefficient_difference;
  end

  // multiply
  logic               product_valid;
  logic               product_first;
  logic signed [29:0] common_product;
  logic signed [29:0] re_product;
  logic signed [29:0] im_product;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_first <= operand_first;
    end
  end

  always_ff @(posedge gated_clk) begin
    common_product <= operand_pair_sum * operand_cosine;
    re_product <= operand_re * operand_sum;
    im_product <= operand_im * operand_difference;
  end

  // add, round and saturate
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= product_valid;
      out_first <= product_first;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_re <= round_saturate(31'(common_product) - 31'(im_product));
    out_im <= round_saturate(31'(common_product) + 31'(re_product));
  end

endmodule
