// Windowed-sinc interpolator

module interpolator #(
  parameter int TAPS = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            mem_access,
  input  logic            advance,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic            in_first,
  input  logic            in_last,
  input  logic [41:0]     in_info,
  input  logic [12:0]     in_base,
  input  logic [5:0]      in_phase,
  output logic            gather_read_en,
  output logic [3:0][7:0] gather_read_addr,
  output logic            gather_done,
  input  logic [3:0][31:0] bank_read_data,
  input  logic            phase_write_en,
  input  logic [5:0]      phase_write_addr,
  input  logic [63:0]     table_write_data,
  output logic            out_valid,
  output logic            out_first,
  output logic            out_last,
  output logic [41:0]     out_info,
  output logic [15:0]     out_sample,
  output logic            idle
);

  localparam int W = 64 / TAPS;
  localparam int SHIFT = W - 2;
  localparam int TAP_W = 17;
  localparam int PRODUCT_W = TAP_W + W;
  localparam int SUM_W = PRODUCT_W + 3;

  // gate the pipeline and the line registers
  logic b_valid;
  logic b_first;
  logic stage_clk;
  logic info_clk;
  logic mean_clk;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  clock_gate u_info_gate (
    .clk       (clk),
    .enable    (advance & in_valid & in_first),
    .scan_en   (scan_en),
    .gated_clk (info_clk)
  );

  clock_gate u_mean_gate (
    .clk       (clk),
    .enable    (advance & b_valid & b_first),
    .scan_en   (scan_en),
    .gated_clk (mean_clk)
  );

  // line information
  logic [41:0] info;
  logic        half;

  always_ff @(posedge info_clk) begin
    info <= in_info;
  end

  assign out_info = info;
  assign half = in_first ? in_info[41] : info[41];

  // bank addresses of the window
  logic [11:0]     pair_start;
  logic [6:0]      pair_word;
  logic [6:0]      pair_next;
  logic [3:0][7:0] read_addr;
  logic [TAPS-1:0] in_line;

  assign pair_start = in_base[12:1];
  assign pair_word = pair_start[8:2];
  assign pair_next = pair_start[8:2] + 7'd1;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank < pair_start[1:0]) begin
        read_addr[bank] = {half, pair_next};
      end else begin
        read_addr[bank] = {half, pair_word};
      end
    end
  end

  // mark the taps that fall inside the line
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      logic [13:0] pixel;
      pixel = {in_base[12], in_base} + 14'(k);
      in_line[k] = pixel[13:10] == 4'd0;
    end
  end

  // stage A, bank and PHASE read requests
  logic            a_valid;
  logic            a_first;
  logic            a_last;
  logic [5:0]      a_phase;
  logic [1:0]      a_rotate;
  logic            a_odd;
  logic [TAPS-1:0] a_inside;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_last  <= 1'b0;
    end else begin
      a_valid <= in_valid;
      a_first <= in_valid & in_first;
      a_last  <= in_valid & in_last;
    end
  end

  always_ff @(posedge stage_clk) begin
    gather_read_addr <= read_addr;
    a_phase          <= in_phase;
    a_rotate         <= pair_start[1:0];
    a_odd            <= in_base[0];
    a_inside         <= in_line;
  end

  assign gather_read_en = a_valid;

  // release the half after the last reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_done <= 1'b0;
    end else begin
      gather_done <= advance & a_valid & a_last;
    end
  end

  // PHASE table, written by packets between lines
  logic        phase_enable;
  logic [5:0]  phase_addr;
  logic [63:0] phase_word;

  assign phase_enable = phase_write_en | (advance & a_valid);
  assign phase_addr = phase_write_en ? phase_write_addr : a_phase;

  sram_1p_64x64 u_phase (
    .clk        (clk),
    .access     (mem_access),
    .enable     (phase_enable),
    .write      (phase_write_en),
    .addr       (phase_addr),
    .write_data (table_write_data),
    .read_data  (phase_word)
  );

  // stage B, data at the macro pins
  logic            b_last;
  logic [1:0]      b_rotate;
  logic            b_odd;
  logic [TAPS-1:0] b_inside;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_last  <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_first <= a_first;
      b_last  <= a_last;
    end
  end

  always_ff @(posedge stage_clk) begin
    b_rotate <= a_rotate;
    b_odd    <= a_odd;
    b_inside <= a_inside;
  end

  // stage C, capture the macro outputs
  logic                   c_valid;
  logic                   c_first;
  logic                   c_last;
  logic [1:0]             c_rotate;
  logic                   c_odd;
  logic [TAPS-1:0]        c_inside;
  logic [3:0][31:0]       c_words;
  logic [TAPS-1:0][W-1:0] c_weights;
  logic [15:0]            c_mean;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_last  <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_first <= b_first;
      c_last  <= b_last;
    end
  end

  always_ff @(posedge stage_clk) begin
    c_rotate  <= b_rotate;
    c_odd     <= b_odd;
    c_inside  <= b_inside;
    c_words   <= bank_read_data;
    c_weights <= phase_word[TAPS * W - 1:0];
  end

  // The next line's first sample can reload info while this line is still in flight,
  // so the mean is taken again as the first sample enters stage C.
  always_ff @(posedge mean_clk) begin
    c_mean <= info[40:25];
  end

  // rotate the eight pixels into taps
  // A tap outside the line gets a zero weight rather than a zero sample, which is the same
  // product on a narrower word.
  logic [7:0][15:0]           pixels;
  logic [7:0][15:0]           by_four;
  logic [7:0][15:0]           by_two;
  logic [TAPS-1:0][TAP_W-1:0] taps;
  logic [TAPS-1:0][W-1:0]     weights;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      pixels[2 * bank]     = c_words[bank][15:0];
      pixels[2 * bank + 1] = c_words[bank][31:16];
    end
    for (int j = 0; j < 8; j++) begin
      by_four[j] = c_rotate[1] ? pixels[(j + 4) % 8] : pixels[j];
    end
    for (int j = 0; j < 8; j++) begin
      by_two[j] = c_rotate[0] ? by_four[(j + 2) % 8] : by_four[j];
    end
    for (int k = 0; k < TAPS; k++) begin
      logic [15:0] pixel;
      pixel = c_odd ? by_two[k + 1] : by_two[k];
      taps[k] = {pixel[15], pixel} - {c_mean[15], c_mean};
      weights[k] = c_inside[k] ? c_weights[k] : '0;
    end
  end

  // stage D, taps and weights
  logic                       d_valid;
  logic                       d_first;
  logic                       d_last;
  logic [TAPS-1:0][TAP_W-1:0] d_taps;
  logic [TAPS-1:0][W-1:0]     d_weights;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_first <= 1'b0;
      d_last  <= 1'b0;
    end else begin
      d_valid <= c_valid;
      d_first <= c_first;
      d_last  <= c_last;
    end
  end

  always_ff @(posedge stage_clk) begin
    d_taps    <= taps;
    d_weights <= weights;
  end

  // stage E, sum of products with the rounding constant
  logic             e_valid;
  logic             e_first;
  logic             e_last;
  logic [SUM_W-1:0] e_total;
  logic [SUM_W-1:0] total;

  always_comb begin
    total = SUM_W'(1) << (SHIFT - 1);
    for (int k = 0; k < TAPS; k++) begin
      total = total + SUM_W'($signed(d_taps[k]) * $signed(d_weights[k]));
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_first <= 1'b0;
      e_last  <= 1'b0;
    end else begin
      e_valid <= d_valid;
      e_first <= d_first;
      e_last  <= d_last;
    end
  end

  always_ff @(posedge stage_clk) begin
    e_total <= total;
  end

  // stage F, round and saturate
  logic                   f_valid;
  logic                   f_first;
  logic                   f_last;
  logic [15:0]            f_sample;
  logic [SUM_W-SHIFT-1:0] scaled;
  logic [15:0]            sample;

  always_comb begin
    scaled = e_total[SUM_W-1:SHIFT];
    if (scaled[SUM_W-SHIFT-1:15] == '0 || scaled[SUM_W-SHIFT-1:15] == '1) begin
      sample = scaled[15:0];
    end else if (scaled[SUM_W-SHIFT-1]) begin
      sample = 16'h8000;
    end else begin
      sample = 16'h7fff;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_first <= 1'b0;
      f_last  <= 1'b0;
    end else begin
      f_valid <= e_valid;
      f_first <= e_first;
      f_last  <= e_last;
    end
  end

  always_ff @(posedge stage_clk) begin
    f_sample <= e_valid ? sample : '0;
  end

  // output stage
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= f_valid;
      out_first <= f_first;
      out_last  <= f_last;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_sample <= f_sample;
  end

  assign idle = ~(a_valid | b_valid | c_valid | d_valid | e_valid | f_valid | out_valid);

endmodule
