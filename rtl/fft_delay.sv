// FFT flop delay line

module fft_delay #(
  parameter int DEPTH          = 64,
  parameter int RING_MIN_DEPTH = 4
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

  if (DEPTH >= RING_MIN_DEPTH && DEPTH >= 2) begin : g_ring

    // The output register is one word of the delay, so the ring holds DEPTH - 1.
    localparam int LENGTH = DEPTH - 1;

    // step the one-hot write pointer, never restarted
    logic [LENGTH-1:0] pointer;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= LENGTH'(1);
      end else begin
        pointer <= (pointer << 1) | (pointer >> (LENGTH - 1));
      end
    end

    // Each word is clocked only when the pointer writes it, so one word
    // toggles per advance instead of the whole line.
    logic [29:0] selected [LENGTH];

    for (genvar word = 0; word < LENGTH; word++) begin : g_word
      logic        word_clk;
      logic [1:0]  flags;
      logic [27:0] data;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (advance & pointer[word]),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      // reset the flags, so that no stale word leaves as valid after a core reset
      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          flags <= 2'b00;
        end else begin
          flags <= delay_in[29:28];
        end
      end

      always_ff @(posedge word_clk) begin
        data <= delay_in[27:0];
      end

      // mask all but the word under the pointer
      assign selected[word] = {flags, data} & {30{pointer[word]}};
    end

    // select the oldest word, which the pointer is about to overwrite
    logic [29:0] oldest;

    always_comb begin
      oldest = '0;
      for (int word = 0; word < LENGTH; word++) begin
        oldest = oldest | selected[word];
      end
    end

    // register the oldest word
    logic [1:0]  out_flags;
    logic [27:0] out_data;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_flags <= 2'b00;
      end else begin
        out_flags <= oldest[29:28];
      end
    end

    always_ff @(posedge gated_clk) begin
      out_data <= oldest[27:0];
    end

    assign delay_out = {out_flags, out_data};

  end else begin : g_shift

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

  end

endmodule
