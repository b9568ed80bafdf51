// Cam side proof harness

// Stand-in for the BG macro. Its read data is an undriven net, which the
// proof treats as a free input, and cam_miter ties the two copies' read data
// together while it checks that their pins match. An undriven variable would
// read as X and fold that tie to a constant.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  wire [31:0] read_word;

  assign A_DOUT = '0;
  assign B_DOUT = read_word;

endmodule

// cam_ingest, bg_median and line_writer as ascan connects them
module cam_side #(
  parameter bit VARIANT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mem_access,
  input  logic [23:0]      cam_pixel,
  input  logic             cam_line_valid,
  input  logic             cam_frame_valid,
  input  logic [1:0]       taken,
  output logic [3:0]       bank_write_en,
  output logic [7:0]       bank_write_addr,
  output logic [31:0]      bank_write_data,
  output logic [1:0]       full,
  output logic [1:0]       desc_packet,
  output logic [1:0][25:0] desc_sum,
  output logic [1:0][15:0] desc_tag,
  output logic [1:0][1:0]  desc_seq
);

  logic        ingest_valid;
  logic        ingest_packet;
  logic        ingest_first;
  logic [9:0]  ingest_index;
  logic [23:0] ingest_data;
  logic        ingest_end;
  logic        ingest_ok;
  logic [15:0] ingest_tag;
  logic [7:0]  bg_step;
  logic        reseed;
  logic        resume;
  logic        packet_dropped;

  if (VARIANT) begin : g_ingest
    cam_ingest_variant u_cam_ingest (
      .clk             (clk),
      .rst_n           (rst_n),
      .cam_pixel       (cam_pixel),
      .cam_line_valid  (cam_line_valid),
      .cam_frame_valid (cam_frame_valid),
      .out_valid       (ingest_valid),
      .out_packet      (ingest_packet),
      .out_first       (ingest_first),
      .out_index       (ingest_index),
      .out_data        (ingest_data),
      .out_end         (ingest_end),
      .out_ok          (ingest_ok),
      .out_tag         (ingest_tag),
      .bg_step         (bg_step),
      .reseed          (reseed),
      .resume          (resume),
      .packet_dropped  (packet_dropped)
    );
  end else begin : g_ingest
    cam_ingest u_cam_ingest (
      .clk             (clk),
      .rst_n           (rst_n),
      .cam_pixel       (cam_pixel),
      .cam_line_valid  (cam_line_valid),
      .cam_frame_valid (cam_frame_valid),
      .out_valid       (ingest_valid),
      .out_packet      (ingest_packet),
      .out_first       (ingest_first),
      .out_index       (ingest_index),
      .out_data        (ingest_data),
      .out_end         (ingest_end),
      .out_ok          (ingest_ok),
      .out_tag         (ingest_tag),
      .bg_step         (bg_step),
      .reseed          (reseed),
      .resume          (resume),
      .packet_dropped  (packet_dropped)
    );
  end

  logic        sample_valid;
  logic        sample_packet;
  logic        sample_first;
  logic [9:0]  sample_index;
  logic [31:0] sample_data;
  logic        sample_end;
  logic        sample_ok;
  logic [15:0] sample_tag;

  bg_median u_bg_median (
    .clk        (clk),
    .rst_n      (rst_n),
    .mem_access (mem_access),
    .bg_step    (bg_step),
    .reseed     (reseed),
    .in_valid   (ingest_valid),
    .in_packet  (ingest_packet),
    .in_first   (ingest_first),
    .in_index   (ingest_index),
    .in_data    (ingest_data),
    .in_end     (ingest_end),
    .in_ok      (ingest_ok),
    .in_tag     (ingest_tag),
    .out_valid  (sample_valid),
    .out_packet (sample_packet),
    .out_first  (sample_first),
    .out_index  (sample_index),
    .out_data   (sample_data),
    .out_end    (sample_end),
    .out_ok     (sample_ok),
    .out_tag    (sample_tag)
  );

  line_writer u_line_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (sample_valid),
    .in_packet       (sample_packet),
    .in_first        (sample_first),
    .in_index        (sample_index),
    .in_data         (sample_data),
    .in_end          (sample_end),
    .in_ok           (sample_ok),
    .in_tag          (sample_tag),
    .packet_dropped  (packet_dropped),
    .resume          (resume),
    .bank_write_en   (bank_write_en),
    .bank_write_addr (bank_write_addr),
    .bank_write_data (bank_write_data),
    .full            (full),
    .taken           (taken),
    .desc_packet     (desc_packet),
    .desc_sum        (desc_sum),
    .desc_tag        (desc_tag),
    .desc_seq        (desc_seq)
  );

endmodule

// Reference cam side against the variant, all inputs free. A line's tag
// must match, and a packet's may differ.
module cam_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_access,
  input  logic [23:0] cam_pixel,
  input  logic        cam_line_valid,
  input  logic        cam_frame_valid,
  input  logic [1:0]  taken
);

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  logic [3:0]       bank_write_en [2];
  logic [7:0]       bank_write_addr [2];
  logic [31:0]      bank_write_data [2];
  logic [1:0]       full [2];
  logic [1:0]       desc_packet [2];
  logic [1:0][25:0] desc_sum [2];
  logic [1:0][15:0] desc_tag [2];
  logic [1:0][1:0]  desc_seq [2];

  cam_side #(
    .VARIANT (1'b0)
  ) u_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_access      (mem_access),
    .cam_pixel       (cam_pixel),
    .cam_line_valid  (cam_line_valid),
    .cam_frame_valid (cam_frame_valid),
    .taken           (taken),
    .bank_write_en   (bank_write_en[0]),
    .bank_write_addr (bank_write_addr[0]),
    .bank_write_data (bank_write_data[0]),
    .full            (full[0]),
    .desc_packet     (desc_packet[0]),
    .desc_sum        (desc_sum[0]),
    .desc_tag        (desc_tag[0]),
    .desc_seq        (desc_seq[0])
  );

  cam_side #(
    .VARIANT (1'b1)
  ) u_variant (
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_access      (mem_access),
    .cam_pixel       (cam_pixel),
    .cam_line_valid  (cam_line_valid),
    .cam_frame_valid (cam_frame_valid),
    .taken           (taken),
    .bank_write_en   (bank_write_en[1]),
    .bank_write_addr (bank_write_addr[1]),
    .bank_write_data (bank_write_data[1]),
    .full            (full[1]),
    .desc_packet     (desc_packet[1]),
    .desc_sum        (desc_sum[1]),
    .desc_tag        (desc_tag[1]),
    .desc_seq        (desc_seq[1])
  );

  // The registers without reset power up alike in both copies, to any value.
  // The variant's out_tag is left out, since losing its reset is the mutant.
  always_comb begin
    if (!started) begin
      assume (u_reference.g_ingest.u_cam_ingest.pixel_in == u_variant.g_ingest.u_cam_ingest.pixel_in);
      assume (u_reference.g_ingest.u_cam_ingest.line_in == u_variant.g_ingest.u_cam_ingest.line_in);
      assume (u_reference.g_ingest.u_cam_ingest.frame_in == u_variant.g_ingest.u_cam_ingest.frame_in);
      assume (u_reference.g_ingest.u_cam_ingest.out_data == u_variant.g_ingest.u_cam_ingest.out_data);
      assume (u_reference.u_bg_median.stage_index == u_variant.u_bg_median.stage_index);
      assume (u_reference.u_bg_median.stage_tag == u_variant.u_bg_median.stage_tag);
      assume (u_reference.u_bg_median.stage_data == u_variant.u_bg_median.stage_data);
      assume (u_reference.u_bg_median.bg_word == u_variant.u_bg_median.bg_word);
      assume (u_reference.u_bg_median.bg_write_addr == u_variant.u_bg_median.bg_write_addr);
      assume (u_reference.u_bg_median.bg_write_data == u_variant.u_bg_median.bg_write_data);
      assume (u_reference.u_bg_median.out_index == u_variant.u_bg_median.out_index);
      assume (u_reference.u_bg_median.out_tag == u_variant.u_bg_median.out_tag);
      assume (u_reference.u_bg_median.out_data == u_variant.u_bg_median.out_data);
      assume (u_reference.u_line_writer.write_packet == u_variant.u_line_writer.write_packet);
      assume (u_reference.u_line_writer.write_tag == u_variant.u_line_writer.write_tag);
      assume (u_reference.u_line_writer.line_sum == u_variant.u_line_writer.line_sum);
      assume (u_reference.u_line_writer.bank_write_addr == u_variant.u_line_writer.bank_write_addr);
      assume (u_reference.u_line_writer.bank_write_data == u_variant.u_line_writer.bank_write_data);
      assume (u_reference.u_line_writer.desc_packet == u_variant.u_line_writer.desc_packet);
      assume (u_reference.u_line_writer.desc_sum == u_variant.u_line_writer.desc_sum);
      assume (u_reference.u_line_writer.desc_tag == u_variant.u_line_writer.desc_tag);
      assume (u_reference.u_line_writer.desc_seq == u_variant.u_line_writer.desc_seq);
    end
  end

  // Both BG macros read the same word while their pins match, as one memory
  // written alike would. The pins are checked below, so a mismatch fails.
  always_comb begin
    assume (u_reference.u_bg_median.bg_read_data == u_variant.u_bg_median.bg_read_data);
  end

  // compare the BG macro pins
  always_comb begin
    assert (u_reference.u_bg_median.u_bg.write_on == u_variant.u_bg_median.u_bg.write_on);
    assert (u_reference.u_bg_median.u_bg.write_addr == u_variant.u_bg_median.u_bg.write_addr);
    assert (u_reference.u_bg_median.u_bg.write_data == u_variant.u_bg_median.u_bg.write_data);
    assert (u_reference.u_bg_median.u_bg.read_on == u_variant.u_bg_median.u_bg.read_on);
    assert (u_reference.u_bg_median.u_bg.read_addr == u_variant.u_bg_median.u_bg.read_addr);
  end

`ifdef LEMMAS
  // Each register other than a tag matches its twin. These assertions, with
  // the tag ones below, make the comparison inductive.
  `define SAME(path) assert (u_reference.path == u_variant.path)

  always_comb begin
    `SAME(g_ingest.u_cam_ingest.pixel_in);
    `SAME(g_ingest.u_cam_ingest.line_in);
    `SAME(g_ingest.u_cam_ingest.frame_in);
    `SAME(g_ingest.u_cam_ingest.line_prev);
    `SAME(g_ingest.u_cam_ingest.frame_prev);
    `SAME(g_ingest.u_cam_ingest.lines_enabled);
    `SAME(g_ingest.u_cam_ingest.burst_active);
    `SAME(g_ingest.u_cam_ingest.burst_packet);
    `SAME(g_ingest.u_cam_ingest.burst_forward);
    `SAME(g_ingest.u_cam_ingest.burst_over);
    `SAME(g_ingest.u_cam_ingest.burst_interrupted);
    `SAME(g_ingest.u_cam_ingest.burst_count);
    `SAME(g_ingest.u_cam_ingest.packet_length);
    `SAME(g_ingest.u_cam_ingest.tag_count);
    `SAME(g_ingest.u_cam_ingest.out_valid);
    `SAME(g_ingest.u_cam_ingest.out_packet);
    `SAME(g_ingest.u_cam_ingest.out_first);
    `SAME(g_ingest.u_cam_ingest.out_index);
    `SAME(g_ingest.u_cam_ingest.out_data);
    `SAME(g_ingest.u_cam_ingest.out_end);
    `SAME(g_ingest.u_cam_ingest.out_ok);
    `SAME(g_ingest.u_cam_ingest.packet_address);
    `SAME(g_ingest.u_cam_ingest.step_staged);
    `SAME(g_ingest.u_cam_ingest.step_value);
    `SAME(g_ingest.u_cam_ingest.reseed_staged);
    `SAME(g_ingest.u_cam_ingest.resume_staged);
    `SAME(g_ingest.u_cam_ingest.bg_step);
    `SAME(g_ingest.u_cam_ingest.reseed);
    `SAME(g_ingest.u_cam_ingest.resume);
    `SAME(g_ingest.u_cam_ingest.packet_dropped);

    `SAME(u_bg_median.seeding);
    `SAME(u_bg_median.stage_valid);
    `SAME(u_bg_median.stage_packet);
    `SAME(u_bg_median.stage_first);
    `SAME(u_bg_median.stage_end);
    `SAME(u_bg_median.stage_ok);
    `SAME(u_bg_median.stage_seed);
    `SAME(u_bg_median.stage_index);
    `SAME(u_bg_median.stage_data);
    `SAME(u_bg_median.bg_word);
    `SAME(u_bg_median.bg_write_en);
    `SAME(u_bg_median.bg_write_addr);
    `SAME(u_bg_median.bg_write_data);
    `SAME(u_bg_median.out_valid);
    `SAME(u_bg_median.out_packet);
    `SAME(u_bg_median.out_first);
    `SAME(u_bg_median.out_index);
    `SAME(u_bg_median.out_data);
    `SAME(u_bg_median.out_end);
    `SAME(u_bg_median.out_ok);

    `SAME(u_line_writer.g_taken_sync[0].u_sync.stage1);
    `SAME(u_line_writer.g_taken_sync[0].u_sync.stage2);
    `SAME(u_line_writer.g_taken_sync[1].u_sync.stage1);
    `SAME(u_line_writer.g_taken_sync[1].u_sync.stage2);
    `SAME(u_line_writer.packet_lost);
    `SAME(u_line_writer.writing);
    `SAME(u_line_writer.write_half);
    `SAME(u_line_writer.write_packet);
    `SAME(u_line_writer.line_sum);
    `SAME(u_line_writer.offer_pending);
    `SAME(u_line_writer.offer_half);
    `SAME(u_line_writer.sequence_count);
  end

`ifdef TAG_LEMMAS
  // A tag register matches wherever it carries a line's tag.
  always_comb begin
    if (u_reference.g_ingest.u_cam_ingest.out_first && !u_reference.g_ingest.u_cam_ingest.out_packet) begin
      `SAME(g_ingest.u_cam_ingest.out_tag);
    end
    for (int stage = 0; stage < 2; stage++) begin
      if (u_reference.u_bg_median.stage_first[stage] && !u_reference.u_bg_median.stage_packet[stage]) begin
        `SAME(u_bg_median.stage_tag[stage]);
      end
    end
    if (u_reference.u_bg_median.out_first && !u_reference.u_bg_median.out_packet) begin
      `SAME(u_bg_median.out_tag);
    end
    if (!u_reference.u_line_writer.write_packet) begin
      `SAME(u_line_writer.write_tag);
    end
  end
`endif

  `undef SAME
`endif

  // compare every output, a tag only in a line descriptor
  always_comb begin
    assert (bank_write_en[0] == bank_write_en[1]);
    assert (bank_write_addr[0] == bank_write_addr[1]);
    assert (bank_write_data[0] == bank_write_data[1]);
    assert (full[0] == full[1]);
    assert (desc_packet[0] == desc_packet[1]);
    assert (desc_sum[0] == desc_sum[1]);
    assert (desc_seq[0] == desc_seq[1]);
    for (int half = 0; half < 2; half++) begin
      if (!desc_packet[0][half]) begin
        assert (desc_tag[0][half] == desc_tag[1][half]);
      end
    end
  end

endmodule
