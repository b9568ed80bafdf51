// FFT rotation by powers of W16

module fft_rotate_w16 #(
  parameter int STAGE = 2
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

  // round(16384 cos(pi/8)), round(16384 sin(pi/8)) and round(16384 cos(pi/4))
  localparam logic signed [29:0] COS_PI_8 = 30'sd15137;
  localparam logic signed [29:0] SIN_PI_8 = 30'sd6270;
  localparam logic signed [29:0] COS_PI_4 = 30'sd11585;

  // rows of the stage's exponent field: stage 2 reads t[9:6], stage 6 t[5:2]
  localparam int LOW = (STAGE == 2) ? 6 : 2;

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

  // form the exponent (2 t[LOW+1] + t[LOW]) * (t[LOW+3] + 2 t[LOW+2])
  logic [1:0] column;
  logic [1:0] row;
  logic [3:0] exponent;

  assign column = in_index[LOW+1:LOW];
  assign row = {in_index[LOW+2], in_index[LOW+3]};
  assign exponent = 4'(column) * 4'(row);

  // register the operands
  logic               operand_valid;
  logic               operand_first;
  logic signed [13:0] operand_re;
  logic signed [13:0] operand_im;
  logic [3:0]         operand_exponent;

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
    operand_exponent <= exponent;
  end

  // multiply by the three constants, and by 16384 as a shift
  logic signed [29:0] re_cos_pi_8;
  logic signed [29:0] re_sin_pi_8;
  logic signed [29:0] re_cos_pi_4;
  logic signed [29:0] re_one;
  logic signed [29:0] im_cos_pi_8;
  logic signed [29:0] im_sin_pi_8;
  logic signed [29:0] im_cos_pi_4;
  logic signed [29:0] im_one;

  assign re_cos_pi_8 = 30'(operand_re) * COS_PI_8;
  assign re_sin_pi_8 = 30'(operand_re) * SIN_PI_8;
  assign re_cos_pi_4 = 30'(operand_re) * COS_PI_4;
  assign re_one = 30'(operand_re) <<< 14;
  assign im_cos_pi_8 = 30'(operand_im) * COS_PI_8;
  assign im_sin_pi_8 = 30'(operand_im) * SIN_PI_8;
  assign im_cos_pi_4 = 30'(operand_im) * COS_PI_4;
  assign im_one = 30'(operand_im) <<< 14;

  // pick the terms of re = a c + b s and im = b c - a s, with their signs
  logic signed [29:0] re_a_term;
  logic signed [29:0] re_b_term;
  logic signed [29:0] im_b_term;
  logic signed [29:0] im_a_term;
  logic               re_a_negate;
  logic               re_b_negate;
  logic               im_b_negate;
  logic               im_a_negate;

  always_comb begin
    re_a_term = '0;
    re_b_term = '0;
    im_b_term = '0;
    im_a_term = '0;
    re_a_negate = 1'b0;
    re_b_negate = 1'b0;
    im_b_negate = 1'b0;
    im_a_negate = 1'b0;
    case (operand_exponent)
      4'd1: begin
        re_a_term = re_cos_pi_8;
        re_b_term = im_sin_pi_8;
        im_b_term = im_cos_pi_8;
        im_a_term = re_sin_pi_8;
        im_a_negate = 1'b1;
      end
      4'd2: begin
        re_a_term = re_cos_pi_4;
        re_b_term = im_cos_pi_4;
        im_b_term = im_cos_pi_4;
        im_a_term = re_cos_pi_4;
        im_a_negate = 1'b1;
      end
      4'd3: begin
        re_a_term = re_sin_pi_8;
        re_b_term = im_cos_pi_8;
        im_b_term = im_sin_pi_8;
        im_a_term = re_cos_pi_8;
        im_a_negate = 1'b1;
      end
      4'd4: begin
        re_b_term = im_one;
        im_a_term = re_one;
        im_a_negate = 1'b1;
      end
      4'd6: begin
        re_a_term = re_cos_pi_4;
        re_b_term = im_cos_pi_4;
        im_b_term = im_cos_pi_4;
        im_a_term = re_cos_pi_4;
        re_a_negate = 1'b1;
        im_b_negate = 1'b1;
        im_a_negate = 1'b1;
      end
      4'd9: begin
        re_a_term = re_cos_pi_8;
        re_b_term = im_sin_pi_8;
        im_b_term = im_cos_pi_8;
        im_a_term = re_sin_pi_8;
        re_a_negate = 1'b1;
        re_b_negate = 1'b1;
        im_b_negate = 1'b1;
      end
      default: begin
        re_a_term = re_one;
        im_b_term = im_one;
      end
    endcase
  end

  // add the signed terms
  logic               sum_valid;
  logic               sum_first;
  logic signed [30:0] re_sum;
  logic signed [30:0] im_sum;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
    end else begin
      sum_valid <= operand_valid;
      sum_first <= operand_first;
    end
  end

  always_ff @(posedge gated_clk) begin
    re_sum <= (re_a_negate ? -31'(re_a_term) : 31'(re_a_term)) + (re_b_negate ? -31'(re_b_term) : 31'(re_b_term));
    im_sum <= (im_b_negate ? -31'(im_b_term) : 31'(im_b_term)) + (im_a_negate ? -31'(im_a_term) : 31'(im_a_term));
  end

  // round and saturate
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= sum_valid;
      out_first <= sum_first;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_re <= round_saturate(re_sum);
    out_im <= round_saturate(im_sum);
  end

endmodule
