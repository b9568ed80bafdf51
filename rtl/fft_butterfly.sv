// FFT radix-2 butterfly stage

module fft_butterfly #(
  parameter int STAGE = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [13:0] in_re,
  input  logic [13:0] in_im,
  output logic [29:0] delay_in,
  input  logic [29:0] delay_out,
  output logic        out_valid,
  output logic        out_first,
  output logic [9:0]  out_index,
  output logic [13:0] out_re,
  output logic [13:0] out_im
);

  localparam int SPAN = 10 - STAGE;

  logic gated_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Only a difference of 8191 - (-8192) leaves the range, so only the upper rail is checked.
  function automatic logic [13:0] halve(input logic signed [14:0] total);
    logic signed [15:0] rounded;
    rounded = (16'(total) + 16'sd1) >>> 1;
    if (rounded > 16'sd8191) begin
      return 14'h1fff;
    end
    return rounded[13:0];
  endfunction

  // count input samples from the line's first
  logic [9:0] count;
  logic [9:0] in_index;

  assign in_index = in_first ? 10'd0 : count;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= in_index + 10'd1;
    end
  end

  // split the delayed word
  logic               held_valid;
  logic               held_first;
  logic signed [13:0] held_re;
  logic signed [13:0] held_im;

  assign held_valid = delay_out[29];
  assign held_first = delay_out[28];
  assign held_re = delay_out[27:14];
  assign held_im = delay_out[13:0];

  // halved sums and differences
  logic [13:0] sum_re;
  logic [13:0] sum_im;
  logic [13:0] difference_re;
  logic [13:0] difference_im;

  assign sum_re = halve(15'(held_re) + 15'(signed'(in_re)));
  assign sum_im = halve(15'(held_im) + 15'(signed'(in_im)));
  assign difference_re = halve(15'(held_re) - 15'(signed'(in_re)));
  assign difference_im = halve(15'(held_im) - 15'(signed'(in_im)));

  // select by the half of the block
  logic        next_valid;
  logic        next_first;
  logic [13:0] next_re;
  logic [13:0] next_im;

  always_comb begin
    next_valid = held_valid;
    next_first = held_first;
    if (in_index[SPAN]) begin
      next_re = sum_re;
      next_im = sum_im;
      delay_in = {in_valid, in_first, difference_re, difference_im};
    end else begin
      next_re = held_re;
      next_im = held_im;
      delay_in = {in_valid, in_first, in_re, in_im};
    end
  end

  // register the stage output
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_index <= '0;
    end else begin
      out_valid <= next_valid;
      out_first <= next_first;
      out_index <= next_first ? 10'd0 : out_index + 10'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_re <= next_re;
    out_im <= next_im;
  end

endmodule
