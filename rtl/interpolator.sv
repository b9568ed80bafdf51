// Windowed-sinc interpolator

module interpolator #(
  parameter int TAPS = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            advance,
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
  localparam int LOW_TAPS = TAPS < 4 ? TAPS : 4;

  // line information
  logic [41:0] info;
  logic        half;

  always_ff @(posedge clk) begin
    if (advance & in_valid & in_first) begin
      info <= in_info;
    end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_last  <= 1'b0;
    end else if (advance) begin
      a_valid <= in_valid;
      a_first <= in_valid & in_first;
      a_last  <= in_valid & in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      gather_read_addr <= read_addr;
      a_phase          <= in_phase;
      a_rotate         <= pair_start[1:0];
      a_odd            <= in_base[0];
      a_inside         <= in_line;
    end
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
    .enable     (phase_enable),
    .write      (phase_write_en),
    .addr       (phase_addr),
    .write_data (table_write_data),
    .read_data  (phase_word)
  );

  // stage B, data at the macro pins
  logic            b_valid;
  logic            b_first;
  logic            b_last;
  logic [1:0]      b_rotate;
  logic            b_odd;
  logic [TAPS-1:0] b_inside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_last  <= 1'b0;
    end else if (advance) begin
      b_valid <= a_valid;
      b_first <= a_first;
      b_last  <= a_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b_rotate <= a_rotate;
      b_odd    <= a_odd;
      b_inside <= a_inside;
    end
  end

  // stage C, capture the macro outputs
  logic             c_valid;
  logic             c_first;
  logic             c_last;
  logic [1:0]       c_rotate;
  logic             c_odd;
  logic [TAPS-1:0]  c_inside;
  logic [3:0][31:0] c_words;
  logic [63:0]      c_weights;
  logic [15:0]      c_mean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_last  <= 1'b0;
    end else if (advance) begin
      c_valid <= b_valid;
      c_first <= b_first;
      c_last  <= b_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      c_rotate  <= b_rotate;
      c_odd     <= b_odd;
      c_inside  <= b_inside;
      c_words   <= bank_read_data;
      c_weights <= phase_word;
    end
  end

  // The next line's first sample can reload info while this line is still in flight,
  // so the mean is taken again as the first sample enters stage C.
  always_ff @(posedge clk) begin
    if (advance & b_valid & b_first) begin
      c_mean <= info[40:25];
    end
  end

  // rotate the eight pixels into taps
  logic [7:0][15:0]          pixels;
  logic [TAPS-1:0][TAP_W-1:0] taps;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      logic [1:0] bank;
      bank = c_rotate + 2'(pair);
      pixels[2 * pair]     = c_words[bank][15:0];
      pixels[2 * pair + 1] = c_words[bank][31:16];
    end
    for (int k = 0; k < TAPS; k++) begin
      logic [15:0] pixel;
      pixel = c_odd ? pixels[k + 1] : pixels[k];
      if (c_inside[k]) begin
        taps[k] = {pixel[15], pixel} - {c_mean[15], c_mean};
      end else begin
        taps[k] = '0;
      end
    end
  end

  // stage D, taps and weights
  logic                        d_valid;
  logic                        d_first;
  logic                        d_last;
  logic [TAPS-1:0][TAP_W-1:0]  d_taps;
  logic [TAPS-1:0][W-1:0]      d_weights;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_first <= 1'b0;
      d_last  <= 1'b0;
    end else if (advance) begin
      d_valid <= c_valid;
      d_first <= c_first;
      d_last  <= c_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      d_taps    <= taps;
      d_weights <= c_weights[TAPS * W - 1:0];
    end
  end

  // stage E, products
  logic                           e_valid;
  logic                           e_first;
  logic                           e_last;
  logic [TAPS-1:0][PRODUCT_W-1:0] e_products;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_first <= 1'b0;
      e_last  <= 1'b0;
    end else if (advance) begin
      e_valid <= d_valid;
      e_first <= d_first;
      e_last  <= d_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < TAPS; k++) begin
        e_products[k] <= PRODUCT_W'($signed(d_taps[k]) * $signed(d_weights[k]));
      end
    end
  end

  // stage F, two partial sums, the rounding constant in the upper one
  logic             f_valid;
  logic             f_first;
  logic             f_last;
  logic [SUM_W-1:0] f_low;
  logic [SUM_W-1:0] f_high;
  logic [SUM_W-1:0] low_sum;
  logic [SUM_W-1:0] high_sum;

  always_comb begin
    low_sum = '0;
    high_sum = SUM_W'(1) << (SHIFT - 1);
    for (int k = 0; k < TAPS; k++) begin
      if (k < LOW_TAPS) begin
        low_sum = low_sum + SUM_W'($signed(e_products[k]));
      end else begin
        high_sum = high_sum + SUM_W'($signed(e_products[k]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_first <= 1'b0;
      f_last  <= 1'b0;
    end else if (advance) begin
      f_valid <= e_valid;
      f_first <= e_first;
      f_last  <= e_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      f_low  <= low_sum;
      f_high <= high_sum;
    end
  end

  // round and saturate
  logic [SUM_W-1:0]       total;
  logic [SUM_W-SHIFT-1:0] scaled;
  logic [15:0]            sample;

  always_comb begin
    total = f_low + f_high;
    scaled = total[SUM_W-1:SHIFT];
    if (scaled[SUM_W-SHIFT-1:15] == '0 || scaled[SUM_W-SHIFT-1:15] == '1) begin
      sample = scaled[15:0];
    end else if (scaled[SUM_W-SHIFT-1]) begin
      sample = 16'h8000;
    end else begin
      sample = 16'h7fff;
    end
  end

  // output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else if (advance) begin
      out_valid <= f_valid;
      out_first <= f_first;
      out_last  <= f_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_sample <= f_valid ? sample : '0;
    end
  end

  assign idle = ~(a_valid | b_valid | c_valid | d_valid | e_valid | f_valid | out_valid);

endmodule
