// FFT general rotation

module fft_rotate #(
  parameter int STAGE = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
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

  // register the operands
  logic               operand_valid;
  logic               operand_first;
  logic signed [13:0] operand_re;
  logic signed [13:0] operand_im;
  logic signed [15:0] operand_cosine;
  logic signed [15:0] operand_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
    end else if (advance) begin
      operand_valid <= in_valid;
      operand_first <= in_first;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      operand_re <= in_re;
      operand_im <= in_im;
      operand_cosine <= cosine;
      operand_sine <= sine;
    end
  end

  // multiply
  logic               product_valid;
  logic               product_first;
  logic signed [29:0] re_cosine;
  logic signed [29:0] im_sine;
  logic signed [29:0] im_cosine;
  logic signed [29:0] re_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else if (advance) begin
      product_valid <= operand_valid;
      product_first <= operand_first;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      re_cosine <= operand_re * operand_cosine;
      im_sine <= operand_im * operand_sine;
      im_cosine <= operand_im * operand_cosine;
      re_sine <= operand_re * operand_sine;
    end
  end

  // add, round and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else if (advance) begin
      out_valid <= product_valid;
      out_first <= product_first;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_re <= round_saturate(31'(re_cosine) + 31'(im_sine));
      out_im <= round_saturate(31'(im_cosine) - 31'(re_sine));
    end
  end

endmodule
