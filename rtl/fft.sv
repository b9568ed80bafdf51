// 1,024-point streaming FFT

module fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_access,
  input  logic [2:0]  advance,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [41:0] in_info,
  input  logic [13:0] in_re,
  input  logic [13:0] in_im,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [9:0]  out_index,
  output logic [41:0] out_info,
  output logic [13:0] out_re,
  output logic [13:0] out_im
);

  // Delays of this depth and more are gated rings, shorter ones shift registers.
  localparam int RING_MIN_DEPTH = 4;

  // Stage s reads stage[s-1] and writes stage[s] after its rotation.
  logic        stage_valid [11];
  logic        stage_first [11];
  logic [13:0] stage_re    [11];
  logic [13:0] stage_im    [11];

  // butterfly outputs ahead of the rotations
  logic        butterfly_valid [1:10];
  logic        butterfly_first [1:10];
  logic [9:0]  butterfly_index [1:10];
  logic [13:0] butterfly_re    [1:10];
  logic [13:0] butterfly_im    [1:10];

  // delay line ports
  logic [29:0] delay_in  [1:10];
  logic [29:0] delay_out [1:10];

  assign stage_valid[0] = in_valid;
  assign stage_first[0] = in_first;
  assign stage_re[0] = in_re;
  assign stage_im[0] = in_im;

  // butterflies, with advance[0] on stages 1-4, [1] on 5-8, [2] on 9-10
  for (genvar s = 1; s <= 10; s++) begin : g_stage
    fft_butterfly #(
      .STAGE (s)
    ) u_butterfly (
      .clk       (clk),
      .rst_n     (rst_n),
      .advance   (advance[(s - 1) / 4]),
      .scan_en   (scan_en),
      .in_valid  (stage_valid[s-1]),
      .in_first  (stage_first[s-1]),
      .in_re     (stage_re[s-1]),
      .in_im     (stage_im[s-1]),
      .delay_in  (delay_in[s]),
      .delay_out (delay_out[s]),
      .out_valid (butterfly_valid[s]),
      .out_first (butterfly_first[s]),
      .out_index (butterfly_index[s]),
      .out_re    (butterfly_re[s]),
      .out_im    (butterfly_im[s])
    );

    // delays of 64 words and less in flops
    if (s >= 4) begin : g_flops
      fft_delay #(
        .DEPTH          (1 << (10 - s)),
        .RING_MIN_DEPTH (RING_MIN_DEPTH)
      ) u_delay (
        .clk       (clk),
        .rst_n     (rst_n),
        .advance   (advance[(s - 1) / 4]),
        .scan_en   (scan_en),
        .delay_in  (delay_in[s]),
        .delay_out (delay_out[s])
      );
    end

    // trivial rotations after the odd stages
    if (s % 2 == 1 && s < 10) begin : g_rotate_j
      fft_rotate_j #(
        .STAGE (s)
      ) u_rotate (
        .clk       (clk),
        .rst_n     (rst_n),
        .advance   (advance[(s - 1) / 4]),
        .scan_en   (scan_en),
        .in_valid  (butterfly_valid[s]),
        .in_first  (butterfly_first[s]),
        .in_index  (butterfly_index[s]),
        .in_re     (butterfly_re[s]),
        .in_im     (butterfly_im[s]),
        .out_valid (stage_valid[s]),
        .out_first (stage_first[s]),
        .out_re    (stage_re[s]),
        .out_im    (stage_im[s])
      );
    end

    // constant rotations after stages 2 and 6
    if (s == 2 || s == 6) begin : g_rotate_w16
      fft_rotate_w16 #(
        .STAGE (s)
      ) u_rotate (
        .clk       (clk),
        .rst_n     (rst_n),
        .advance   (advance[(s - 1) / 4]),
        .scan_en   (scan_en),
        .in_valid  (butterfly_valid[s]),
        .in_first  (butterfly_first[s]),
        .in_index  (butterfly_index[s]),
        .in_re     (butterfly_re[s]),
        .in_im     (butterfly_im[s]),
        .out_valid (stage_valid[s]),
        .out_first (stage_first[s]),
        .out_re    (stage_re[s]),
        .out_im    (stage_im[s])
      );
    end

    // table rotations after stages 4 and 8
    if (s == 4 || s == 8) begin : g_rotate
      fft_rotate #(
        .STAGE (s)
      ) u_rotate (
        .clk       (clk),
        .rst_n     (rst_n),
        .advance   (advance[(s - 1) / 4]),
        .scan_en   (scan_en),
        .in_valid  (butterfly_valid[s]),
        .in_first  (butterfly_first[s]),
        .in_index  (butterfly_index[s]),
        .in_re     (butterfly_re[s]),
        .in_im     (butterfly_im[s]),
        .out_valid (stage_valid[s]),
        .out_first (stage_first[s]),
        .out_re    (stage_re[s]),
        .out_im    (stage_im[s])
      );
    end
  end

  assign stage_valid[10] = butterfly_valid[10];
  assign stage_first[10] = butterfly_first[10];
  assign stage_re[10] = butterfly_re[10];
  assign stage_im[10] = butterfly_im[10];

  // SRAM delays of 512, 256 and 128 words
  logic        d512_write_en;
  logic [8:0]  d512_write_addr;
  logic [31:0] d512_write_data;
  logic        d512_read_en;
  logic [8:0]  d512_read_addr;
  logic [31:0] d512_read_data;

  fft_ring #(
    .DEPTH  (512),
    .ADDR_W (9)
  ) u_ring512 (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance[0]),
    .scan_en        (scan_en),
    .delay_in       (delay_in[1]),
    .delay_out      (delay_out[1]),
    .ram_write_en   (d512_write_en),
    .ram_write_addr (d512_write_addr),
    .ram_write_data (d512_write_data),
    .ram_read_en    (d512_read_en),
    .ram_read_addr  (d512_read_addr),
    .ram_read_data  (d512_read_data)
  );

  sram_2p_512x32 u_d512 (
    .write_clk    (clk),
    .write_access (mem_access),
    .write_en     (d512_write_en),
    .write_addr   (d512_write_addr),
    .write_data   (d512_write_data),
    .read_clk     (clk),
    .read_access  (mem_access),
    .read_en      (d512_read_en),
    .read_addr    (d512_read_addr),
    .read_data    (d512_read_data)
  );

  logic        d256_write_en;
  logic [7:0]  d256_write_addr;
  logic [31:0] d256_write_data;
  logic        d256_read_en;
  logic [7:0]  d256_read_addr;
  logic [31:0] d256_read_data;

  fft_ring #(
    .DEPTH  (256),
    .ADDR_W (8)
  ) u_ring256 (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance[0]),
    .scan_en        (scan_en),
    .delay_in       (delay_in[2]),
    .delay_out      (delay_out[2]),
    .ram_write_en   (d256_write_en),
    .ram_write_addr (d256_write_addr),
    .ram_write_data (d256_write_data),
    .ram_read_en    (d256_read_en),
    .ram_read_addr  (d256_read_addr),
    .ram_read_data  (d256_read_data)
  );

  sram_2p_256x32 u_d256 (
    .write_clk    (clk),
    .write_access (mem_access),
    .write_en     (d256_write_en),
    .write_addr   (d256_write_addr),
    .write_data   (d256_write_data),
    .read_clk     (clk),
    .read_access  (mem_access),
    .read_en      (d256_read_en),
    .read_addr    (d256_read_addr),
    .read_data    (d256_read_data)
  );

  logic        d128_write_en;
  logic [7:0]  d128_write_addr;
  logic [31:0] d128_write_data;
  logic        d128_read_en;
  logic [7:0]  d128_read_addr;
  logic [31:0] d128_read_data;

  // The 128-word ring uses the lower half of a 256-word macro.
  logic [6:0] d128_write_word;
  logic [6:0] d128_read_word;

  fft_ring #(
    .DEPTH  (128),
    .ADDR_W (7)
  ) u_ring128 (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance[0]),
    .scan_en        (scan_en),
    .delay_in       (delay_in[3]),
    .delay_out      (delay_out[3]),
    .ram_write_en   (d128_write_en),
    .ram_write_addr (d128_write_word),
    .ram_write_data (d128_write_data),
    .ram_read_en    (d128_read_en),
    .ram_read_addr  (d128_read_word),
    .ram_read_data  (d128_read_data)
  );

  assign d128_write_addr = {1'b0, d128_write_word};
  assign d128_read_addr = {1'b0, d128_read_word};

  sram_2p_256x32 u_d128 (
    .write_clk    (clk),
    .write_access (mem_access),
    .write_en     (d128_write_en),
    .write_addr   (d128_write_addr),
    .write_data   (d128_write_data),
    .read_clk     (clk),
    .read_access  (mem_access),
    .read_en      (d128_read_en),
    .read_addr    (d128_read_addr),
    .read_data    (d128_read_data)
  );

  // queue the line information from input to output
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic       queue_push;
  logic       queue_pop;

  assign queue_push = advance[0] & in_valid & in_first;
  assign queue_pop = advance[2] & stage_valid[10] & stage_first[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  // clock each queue entry only when it is written
  logic [41:0] info_queue [4];

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic        entry_clk;
    logic [41:0] entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_push && queue_write == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_info;
    end

    assign info_queue[i] = entry;
  end

  // register the outputs
  logic output_clk;
  logic info_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (advance[2]),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  clock_gate u_info_gate (
    .clk       (clk),
    .enable    (queue_pop),
    .scan_en   (scan_en),
    .gated_clk (info_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_index <= '0;
    end else begin
      out_valid <= stage_valid[10];
      out_first <= stage_first[10];
      out_last <= stage_valid[10] & (butterfly_index[10] == 10'd1023);
      out_index <= butterfly_index[10];
    end
  end

  always_ff @(posedge output_clk) begin
    out_re <= stage_re[10];
    out_im <= stage_im[10];
  end

  always_ff @(posedge info_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_info <= '0;
    end else begin
      out_info <= info_queue[queue_read];
    end
  end

endmodule
