// FFT flop delay line

module fft_delay #(
  parameter int DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,
  input  logic [29:0] delay_in,
  output logic [29:0] delay_out
);

  logic gated_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // shift the flags with reset, so that no valid word leaves before the line is filled
  logic [1:0] flags [DEPTH];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        flags[i] <= 2'b00;
      end
    end else begin
      flags[0] <= delay_in[29:28];
      for (int i = 1; i < DEPTH; i++) begin
        flags[i] <= flags[i-1];
      end
    end
  end

  // shift the data
  logic [27:0] data [DEPTH];

  always_ff @(posedge gated_clk) begin
    data[0] <= delay_in[27:0];
    for (int i = 1; i < DEPTH; i++) begin
      data[i] <= data[i-1];
    end
  end

  assign delay_out = {flags[DEPTH-1], data[DEPTH-1]};

endmodule
