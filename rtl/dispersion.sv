// Dispersion phasor product

module dispersion (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_access,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [41:0] in_info,
  input  logic [15:0] in_sample,
  input  logic        disp_write_en,
  input  logic [8:0]  disp_write_addr,
  input  logic [63:0] table_write_data,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [41:0] out_info,
  output logic [13:0] out_re,
  output logic [13:0] out_im,
  output logic        idle
);

  // gate the pipeline, the sample count and the line information
  logic step;
  logic stage_clk;
  logic step_clk;
  logic info_clk;

  assign step = advance & in_valid;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  clock_gate u_info_gate (
    .clk       (clk),
    .enable    (step & in_first),
    .scan_en   (scan_en),
    .gated_clk (info_clk)
  );

  // line information
  always_ff @(posedge info_clk) begin
    out_info <= in_info;
  end

  // count the samples of the line
  logic [9:0] count;
  logic [9:0] index;

  assign index = in_first ? 10'd0 : count;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= index + 10'd1;
    end
  end

  // stage 1, DISP read request
  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic        s1_even;
  logic [8:0]  s1_entry;
  logic [15:0] s1_sample;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last  <= 1'b0;
      s1_even  <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_first <= in_valid & in_first;
      s1_last  <= in_valid & in_last;
      s1_even  <= in_valid & ~index[0];
    end
  end

  always_ff @(posedge stage_clk) begin
    s1_entry  <= index[9:1];
    s1_sample <= in_sample;
  end

  // DISP table, written by packets between lines
  logic        disp_read;
  logic        disp_enable;
  logic [8:0]  disp_addr;
  logic [63:0] disp_word;

  assign disp_read = advance & s1_even;
  assign disp_enable = disp_write_en | disp_read;
  assign disp_addr = disp_write_en ? disp_write_addr : s1_entry;

  sram_1p_512x64 u_disp (
    .clk        (clk),
    .access     (mem_access),
    .enable     (disp_enable),
    .write      (disp_write_en),
    .addr       (disp_addr),
    .write_data (table_write_data),
    .read_data  (disp_word)
  );

  // stages 2 and 3 wait for the slow read
  logic        s2_valid;
  logic        s2_first;
  logic        s2_last;
  logic        s2_even;
  logic [15:0] s2_sample;
  logic        s3_valid;
  logic        s3_first;
  logic        s3_last;
  logic        s3_even;
  logic [15:0] s3_sample;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last  <= 1'b0;
      s2_even  <= 1'b0;
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_last  <= 1'b0;
      s3_even  <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      s2_last  <= s1_last;
      s2_even  <= s1_even;
      s3_valid <= s2_valid;
      s3_first <= s2_first;
      s3_last  <= s2_last;
      s3_even  <= s2_even;
    end
  end

  always_ff @(posedge stage_clk) begin
    s2_sample <= s1_sample;
    s3_sample <= s2_sample;
  end

  // stage 4, capture the phasor pair
  // DISP data are captured two cycles after the read (multicycle path of two).
  logic        disp_capture;
  logic        s4_valid;
  logic        s4_first;
  logic        s4_last;
  logic        s4_even;
  logic [15:0] s4_sample;
  logic [63:0] s4_phasors;

  logic        phasor_clk;

  assign disp_capture = advance & s3_even;

  clock_gate u_phasor_gate (
    .clk       (clk),
    .enable    (disp_capture),
    .scan_en   (scan_en),
    .gated_clk (phasor_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_first <= 1'b0;
      s4_last  <= 1'b0;
      s4_even  <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_first <= s3_first;
      s4_last  <= s3_last;
      s4_even  <= s3_even;
    end
  end

  always_ff @(posedge stage_clk) begin
    s4_sample <= s3_sample;
  end

  always_ff @(posedge phasor_clk) begin
    s4_phasors <= disp_word;
  end

  // count advance cycles since the last read
  // Only the assertions below use it, and synthesis removes it.
  logic [1:0] read_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_age <= 2'd3;
    end else if (disp_read) begin
      read_age <= 2'd0;
    end else if (advance && read_age != 2'd3) begin
      read_age <= read_age + 2'd1;
    end
  end

  // check the read and capture spacing
  // A stall stretches the wait, so the capture comes in the second advance cycle after the
  // read and never in the cycle right after it.
  no_read_after_read : assert property (
    @(posedge clk) disable iff (!rst_n)
    disp_read |=> !disp_read
  );

  no_capture_after_read : assert property (
    @(posedge clk) disable iff (!rst_n)
    disp_read |=> !disp_capture
  );

  capture_in_second_cycle : assert property (
    @(posedge clk) disable iff (!rst_n)
    advance |-> disp_capture == (read_age == 2'd1)
  );

  // stage 5, products
  logic        s5_valid;
  logic        s5_first;
  logic        s5_last;
  logic [15:0] s5_real;
  logic [15:0] s5_imag;
  logic [15:0] cosine;
  logic [15:0] sine;
  logic [31:0] product_real;
  logic [31:0] product_imag;

  assign cosine = s4_even ? s4_phasors[15:0] : s4_phasors[47:32];
  assign sine = s4_even ? s4_phasors[31:16] : s4_phasors[63:48];

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_first <= 1'b0;
      s5_last  <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_first <= s4_first;
      s5_last  <= s4_last;
    end
  end

  // keep the bits above the rounding point
  assign product_real = $signed(s4_sample) * $signed(cosine);
  assign product_imag = $signed(s4_sample) * $signed(sine);

  always_ff @(posedge stage_clk) begin
    s5_real <= product_real[31:16];
    s5_imag <= product_imag[31:16];
  end

  // round to 14 bits and saturate
  function automatic logic [13:0] round_saturate(input logic [15:0] high);
    logic [16:0] rounded;
    logic [15:0] scaled;
    rounded = {high[15], high} + 17'd1;
    scaled = rounded[16:1];
    if (scaled[15:13] == 3'b000 || scaled[15:13] == 3'b111) begin
      return scaled[13:0];
    end else if (scaled[15]) begin
      return 14'h2000;
    end else begin
      return 14'h1fff;
    end
  endfunction

  // output stage
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= s5_valid;
      out_first <= s5_first;
      out_last  <= s5_last;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= s5_valid ? round_saturate(s5_real) : '0;
      out_im <= s5_valid ? round_saturate(s5_imag) : '0;
    end
  end

  assign idle = ~(s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | out_valid);

endmodule
