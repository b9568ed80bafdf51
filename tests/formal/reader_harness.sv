// Line reader proof harnesses

// two readers on the same inputs, every output compared
module reader_pair (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             started,
  input  logic             advance,
  input  logic [1:0]       full,
  input  logic [1:0]       desc_packet,
  input  logic [1:0][25:0] desc_sum,
  input  logic [1:0][15:0] desc_tag_reference,
  input  logic [1:0][15:0] desc_tag_variant,
  input  logic [1:0][1:0]  desc_seq,
  input  logic [8:0]       reg_zero_bins,
  input  logic             reg_mean_enable,
  input  logic             pipeline_idle,
  input  logic             gather_read_en,
  input  logic [3:0][7:0]  gather_read_addr,
  input  logic             gather_done,
  input  logic [3:0][31:0] bank_read_data,
  output logic [1:0]       taken
);

  logic [1:0]       taken_variant;
  logic [3:0]       bank_read_en [2];
  logic [3:0][7:0]  bank_read_addr [2];
  logic             out_valid [2];
  logic             out_first [2];
  logic             out_last [2];
  logic [41:0]      out_info [2];
  logic             pkt_valid [2];
  logic             pkt_first [2];
  logic             pkt_last [2];
  logic [23:0]      pkt_word [2];

  line_reader u_reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .advance          (advance),
    .full             (full),
    .taken            (taken),
    .desc_packet      (desc_packet),
    .desc_sum         (desc_sum),
    .desc_tag         (desc_tag_reference),
    .desc_seq         (desc_seq),
    .reg_zero_bins    (reg_zero_bins),
    .reg_mean_enable  (reg_mean_enable),
    .pipeline_idle    (pipeline_idle),
    .gather_read_en   (gather_read_en),
    .gather_read_addr (gather_read_addr),
    .gather_done      (gather_done),
    .bank_read_en     (bank_read_en[0]),
    .bank_read_addr   (bank_read_addr[0]),
    .bank_read_data   (bank_read_data),
    .out_valid        (out_valid[0]),
    .out_first        (out_first[0]),
    .out_last         (out_last[0]),
    .out_info         (out_info[0]),
    .pkt_valid        (pkt_valid[0]),
    .pkt_first        (pkt_first[0]),
    .pkt_last         (pkt_last[0]),
    .pkt_word         (pkt_word[0])
  );

  line_reader_variant u_variant (
    .clk              (clk),
    .rst_n            (rst_n),
    .advance          (advance),
    .full             (full),
    .taken            (taken_variant),
    .desc_packet      (desc_packet),
    .desc_sum         (desc_sum),
    .desc_tag         (desc_tag_variant),
    .desc_seq         (desc_seq),
    .reg_zero_bins    (reg_zero_bins),
    .reg_mean_enable  (reg_mean_enable),
    .pipeline_idle    (pipeline_idle),
    .gather_read_en   (gather_read_en),
    .gather_read_addr (gather_read_addr),
    .gather_done      (gather_done),
    .bank_read_en     (bank_read_en[1]),
    .bank_read_addr   (bank_read_addr[1]),
    .bank_read_data   (bank_read_data),
    .out_valid        (out_valid[1]),
    .out_first        (out_first[1]),
    .out_last         (out_last[1]),
    .out_info         (out_info[1]),
    .pkt_valid        (pkt_valid[1]),
    .pkt_first        (pkt_first[1]),
    .pkt_last         (pkt_last[1]),
    .pkt_word         (pkt_word[1])
  );

  // The registers without reset power up alike in both copies, to any value.
  always_comb begin
    if (!started) begin
      assume (u_reference.stream_info == u_variant.stream_info);
      assume (u_reference.held_data == u_variant.held_data);
      assume (u_reference.pkt_word == u_variant.pkt_word);
    end
  end

`ifdef LEMMAS
  // Each register matches its twin. These assertions make the comparison
  // inductive where the variant keeps every register equal.
  `define SAME(path) assert (u_reference.path == u_variant.path)

  always_comb begin
    `SAME(g_full_sync[0].u_sync.stage1);
    `SAME(g_full_sync[0].u_sync.stage2);
    `SAME(g_full_sync[1].u_sync.stage1);
    `SAME(g_full_sync[1].u_sync.stage2);
    `SAME(candidate_seen);
    `SAME(older_half);
    `SAME(streaming);
    `SAME(slot);
    `SAME(stream_info);
    `SAME(out_valid);
    `SAME(out_first);
    `SAME(out_last);
    `SAME(gather_pending);
    `SAME(gather_oldest);
    `SAME(reading);
    `SAME(packet_half);
    `SAME(read_word);
    `SAME(capture_valid);
    `SAME(capture_word);
    `SAME(held_valid);
    `SAME(held_word);
    `SAME(packet_length);
    `SAME(packet_busy);
    `SAME(packet_settle);
    `SAME(held_data);
    `SAME(pkt_valid);
    `SAME(pkt_first);
    `SAME(pkt_last);
    `SAME(pkt_word);
    `SAME(taken);
    `SAME(half_done);
    `SAME(packet_held);
  end

  `undef SAME
`endif

  // compare every output
  always_comb begin
    assert (taken == taken_variant);
    assert (bank_read_en[0] == bank_read_en[1]);
    assert (bank_read_addr[0] == bank_read_addr[1]);
    assert (out_valid[0] == out_valid[1]);
    assert (out_first[0] == out_first[1]);
    assert (out_last[0] == out_last[1]);
    assert (out_info[0] == out_info[1]);
    assert (pkt_valid[0] == pkt_valid[1]);
    assert (pkt_first[0] == pkt_first[1]);
    assert (pkt_last[0] == pkt_last[1]);
    assert (pkt_word[0] == pkt_word[1]);
  end

endmodule

// Writer handshake as the reader sees it, in core cycles. A half's
// descriptor holds while full was high in the previous cycle or taken is
// high in this cycle or either of the two before it. Full cannot rise under
// the same taken condition, and it may fall at any time, as at a cam reset.
module writer_model (
  input  logic             clk,
  input  logic             started,
  input  logic [1:0]       taken,
  input  logic [1:0]       full,
  input  logic [1:0]       desc_packet,
  input  logic [1:0][25:0] desc_sum,
  input  logic [1:0][15:0] desc_tag,
  input  logic [1:0][1:0]  desc_seq
);

  // History starts low, so the cycles before the start force nothing.
  logic [1:0]       taken_1 = '0;
  logic [1:0]       taken_2 = '0;
  logic [1:0]       full_1 = '0;
  logic [1:0]       desc_packet_1;
  logic [1:0][25:0] desc_sum_1;
  logic [1:0][15:0] desc_tag_1;
  logic [1:0][1:0]  desc_seq_1;

  always_ff @(posedge clk) begin
    taken_1       <= taken;
    taken_2       <= taken_1;
    full_1        <= full;
    desc_packet_1 <= desc_packet;
    desc_sum_1    <= desc_sum;
    desc_tag_1    <= desc_tag;
    desc_seq_1    <= desc_seq;
  end

  logic [1:0] taken_recent;

  assign taken_recent = taken | taken_1 | taken_2;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (started && (full_1[half] || taken_recent[half])) begin
        assume (desc_packet[half] == desc_packet_1[half]);
        assume (desc_sum[half] == desc_sum_1[half]);
        assume (desc_tag[half] == desc_tag_1[half]);
        assume (desc_seq[half] == desc_seq_1[half]);
      end
      if (started && !full_1[half] && taken_recent[half]) begin
        assume (!full[half]);
      end
    end
  end

endmodule

// faults that keep the reader's ports, all inputs free
module reader_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic [1:0]       full,
  input  logic [1:0]       desc_packet,
  input  logic [1:0][25:0] desc_sum,
  input  logic [1:0][15:0] desc_tag,
  input  logic [1:0][1:0]  desc_seq,
  input  logic [8:0]       reg_zero_bins,
  input  logic             reg_mean_enable,
  input  logic             pipeline_idle,
  input  logic             gather_read_en,
  input  logic [3:0][7:0]  gather_read_addr,
  input  logic             gather_done,
  input  logic [3:0][31:0] bank_read_data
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

  logic [1:0] taken;

  reader_pair u_pair (
    .clk                (clk),
    .rst_n              (rst_n),
    .started            (started),
    .advance            (advance),
    .full               (full),
    .desc_packet        (desc_packet),
    .desc_sum           (desc_sum),
    .desc_tag_reference (desc_tag),
    .desc_tag_variant   (desc_tag),
    .desc_seq           (desc_seq),
    .reg_zero_bins      (reg_zero_bins),
    .reg_mean_enable    (reg_mean_enable),
    .pipeline_idle      (pipeline_idle),
    .gather_read_en     (gather_read_en),
    .gather_read_addr   (gather_read_addr),
    .gather_done        (gather_done),
    .bank_read_data     (bank_read_data),
    .taken              (taken)
  );

endmodule

// packet_held implies a packet descriptor, under the writer model
module reader_held (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic [1:0]       full,
  input  logic [1:0]       desc_packet,
  input  logic [1:0][25:0] desc_sum,
  input  logic [1:0][15:0] desc_tag,
  input  logic [1:0][1:0]  desc_seq,
  input  logic [8:0]       reg_zero_bins,
  input  logic             reg_mean_enable,
  input  logic             pipeline_idle,
  input  logic             gather_read_en,
  input  logic [3:0][7:0]  gather_read_addr,
  input  logic             gather_done,
  input  logic [3:0][31:0] bank_read_data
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

  logic [1:0] taken;

  line_reader_variant u_reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .advance          (advance),
    .full             (full),
    .taken            (taken),
    .desc_packet      (desc_packet),
    .desc_sum         (desc_sum),
    .desc_tag         (desc_tag),
    .desc_seq         (desc_seq),
    .reg_zero_bins    (reg_zero_bins),
    .reg_mean_enable  (reg_mean_enable),
    .pipeline_idle    (pipeline_idle),
    .gather_read_en   (gather_read_en),
    .gather_read_addr (gather_read_addr),
    .gather_done      (gather_done),
    .bank_read_en     (),
    .bank_read_addr   (),
    .bank_read_data   (bank_read_data),
    .out_valid        (),
    .out_first        (),
    .out_last         (),
    .out_info         (),
    .pkt_valid        (),
    .pkt_first        (),
    .pkt_last         (),
    .pkt_word         ()
  );

  writer_model u_writer (
    .clk         (clk),
    .started     (started),
    .taken       (taken),
    .full        (full),
    .desc_packet (desc_packet),
    .desc_sum    (desc_sum),
    .desc_tag    (desc_tag),
    .desc_seq    (desc_seq)
  );

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      assert (!u_reader.packet_held[half] || desc_packet[half]);
    end
  end

endmodule

// Reader faults under the writer model. The held-packet invariant is assumed
// on the reference copy, which reader_held proves under the same model.
module reader_model_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic [1:0]       full,
  input  logic [1:0]       desc_packet,
  input  logic [1:0][25:0] desc_sum,
  input  logic [1:0][15:0] desc_tag,
  input  logic [1:0][1:0]  desc_seq,
  input  logic [8:0]       reg_zero_bins,
  input  logic             reg_mean_enable,
  input  logic             pipeline_idle,
  input  logic             gather_read_en,
  input  logic [3:0][7:0]  gather_read_addr,
  input  logic             gather_done,
  input  logic [3:0][31:0] bank_read_data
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

  logic [1:0] taken;

  reader_pair u_pair (
    .clk                (clk),
    .rst_n              (rst_n),
    .started            (started),
    .advance            (advance),
    .full               (full),
    .desc_packet        (desc_packet),
    .desc_sum           (desc_sum),
    .desc_tag_reference (desc_tag),
    .desc_tag_variant   (desc_tag),
    .desc_seq           (desc_seq),
    .reg_zero_bins      (reg_zero_bins),
    .reg_mean_enable    (reg_mean_enable),
    .pipeline_idle      (pipeline_idle),
    .gather_read_en     (gather_read_en),
    .gather_read_addr   (gather_read_addr),
    .gather_done        (gather_done),
    .bank_read_data     (bank_read_data),
    .taken              (taken)
  );

  writer_model u_writer (
    .clk         (clk),
    .started     (started),
    .taken       (taken),
    .full        (full),
    .desc_packet (desc_packet),
    .desc_sum    (desc_sum),
    .desc_tag    (desc_tag),
    .desc_seq    (desc_seq)
  );

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      assume (!u_pair.u_reference.packet_held[half] || desc_packet[half]);
    end
  end

endmodule

// Two readers whose tags differ only in halves that hold a packet descriptor
module reader_tag_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic [1:0]       full,
  input  logic [1:0]       desc_packet,
  input  logic [1:0][25:0] desc_sum,
  input  logic [1:0][15:0] desc_tag_reference,
  input  logic [1:0][15:0] desc_tag_variant,
  input  logic [1:0][1:0]  desc_seq,
  input  logic [8:0]       reg_zero_bins,
  input  logic             reg_mean_enable,
  input  logic             pipeline_idle,
  input  logic             gather_read_en,
  input  logic [3:0][7:0]  gather_read_addr,
  input  logic             gather_done,
  input  logic [3:0][31:0] bank_read_data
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
    for (int half = 0; half < 2; half++) begin
      if (!desc_packet[half]) begin
        assume (desc_tag_reference[half] == desc_tag_variant[half]);
      end
    end
  end

  logic [1:0] taken;

  reader_pair u_pair (
    .clk                (clk),
    .rst_n              (rst_n),
    .started            (started),
    .advance            (advance),
    .full               (full),
    .desc_packet        (desc_packet),
    .desc_sum           (desc_sum),
    .desc_tag_reference (desc_tag_reference),
    .desc_tag_variant   (desc_tag_variant),
    .desc_seq           (desc_seq),
    .reg_zero_bins      (reg_zero_bins),
    .reg_mean_enable    (reg_mean_enable),
    .pipeline_idle      (pipeline_idle),
    .gather_read_en     (gather_read_en),
    .gather_read_addr   (gather_read_addr),
    .gather_done        (gather_done),
    .bank_read_data     (bank_read_data),
    .taken              (taken)
  );

endmodule
