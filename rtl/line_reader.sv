// Line and packet reader

module line_reader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic [1:0]       full,
  output logic [1:0]       taken,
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
  output logic [3:0]       bank_read_en,
  output logic [3:0][7:0]  bank_read_addr,
  input  logic [3:0][31:0] bank_read_data,
  output logic             out_valid,
  output logic             out_first,
  output logic             out_last,
  output logic [41:0]      out_info,
  output logic             pkt_valid,
  output logic             pkt_first,
  output logic             pkt_last,
  output logic [23:0]      pkt_word
);

  // synchronize full
  logic [1:0] full_seen;

  for (genvar half = 0; half < 2; half++) begin : g_full_sync
    sync_2ff #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (full[half]),
      .q     (full_seen[half])
    );
  end

  // pick the older offered half
  logic [1:0] offered;
  logic       pick_half;
  logic       pick_packet;

  assign offered = full_seen & ~taken;

  always_comb begin
    if (&offered) begin
      pick_half = (desc_seq[0] + 2'd1 == desc_seq[1]) ? 1'b0 : 1'b1;
    end else begin
      pick_half = offered[1];
    end
  end

  assign pick_packet = desc_packet[pick_half];

  // start conditions
  logic       streaming;
  logic [9:0] slot;
  logic       slot_step;
  logic       stream_done;
  logic       packet_busy;
  logic       start_line;
  logic       start_packet;

  assign slot_step    = streaming && advance;
  assign stream_done  = slot_step && (slot == 10'd1023);
  assign start_line   = (|offered) && !pick_packet && !packet_busy && (!streaming || stream_done);
  assign start_packet = (|offered) && pick_packet && !packet_busy && !streaming && !out_valid && pipeline_idle;

  // line stream
  logic [41:0] stream_info;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      slot      <= '0;
    end else if (start_line) begin
      streaming <= 1'b1;
      slot      <= '0;
    end else if (slot_step) begin
      streaming <= !stream_done;
      slot      <= slot + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_line) begin
      stream_info <= {pick_half,
                      reg_mean_enable ? desc_sum[pick_half][25:10] : 16'd0,
                      desc_tag[pick_half],
                      reg_zero_bins};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else if (advance) begin
      out_valid <= streaming;
      out_first <= streaming && (slot == 10'd0);
      out_last  <= streaming && (slot == 10'd1023);
    end
  end

  assign out_info = stream_info;

  // lines waiting for gather_done, oldest first
  logic [1:0] gather_pending;
  logic       gather_oldest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_pending <= '0;
      gather_oldest  <= 1'b0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (start_line && (pick_half == 1'(half))) begin
          gather_pending[half] <= 1'b1;
        end else if (gather_done && (gather_oldest == 1'(half))) begin
          gather_pending[half] <= 1'b0;
        end
      end
      if (gather_done) begin
        gather_oldest <= !gather_oldest;
      end else if (start_line && (gather_pending == 2'b00)) begin
        gather_oldest <= pick_half;
      end
    end
  end

  // packet reads, one word a cycle
  logic       reading;
  logic       packet_half;
  logic [8:0] read_word;
  logic       capture_valid;
  logic [8:0] capture_word;
  logic       held_valid;
  logic [8:0] held_word;
  logic [8:0] packet_length;
  logic       packet_settle;

  logic [3:0][23:0] held_data;
  logic [8:0]       word_limit;
  logic             emit;
  logic             emit_last;

  assign word_limit = (held_word == 9'd0) ? held_data[0][8:0] : packet_length;
  assign emit       = held_valid;
  assign emit_last  = emit && (held_word == word_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      packet_half   <= 1'b0;
      read_word     <= '0;
      capture_valid <= 1'b0;
      capture_word  <= '0;
      held_valid    <= 1'b0;
      held_word     <= '0;
      packet_length <= '0;
      packet_busy   <= 1'b0;
      packet_settle <= 1'b0;
    end else begin
      if (start_packet) begin
        reading     <= 1'b1;
        packet_half <= pick_half;
        read_word   <= '0;
        packet_busy <= 1'b1;
      end else if (emit_last) begin
        reading <= 1'b0;
      end else if (reading) begin
        reading   <= (read_word != 9'd511);
        read_word <= read_word + 9'd1;
      end

      capture_valid <= reading && !emit_last;
      capture_word  <= read_word;
      held_valid    <= capture_valid && !emit_last;
      held_word     <= capture_word;

      if (emit && (held_word == 9'd0)) begin
        packet_length <= held_data[0][8:0];
      end

      // Hold off the next line for one cycle after the last word, so the
      // registers written by the packet are in place when it starts.
      packet_settle <= emit_last;
      if (packet_settle) begin
        packet_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      for (int bank = 0; bank < 4; bank++) begin
        held_data[bank] <= bank_read_data[bank][23:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      pkt_first <= 1'b0;
      pkt_last  <= 1'b0;
    end else begin
      pkt_valid <= emit;
      pkt_first <= emit && (held_word == 9'd0);
      pkt_last  <= emit_last;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      pkt_word <= held_data[held_word[1:0]];
    end
  end

  // handshake, taken drops once done and full is seen low
  logic [1:0] half_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken     <= '0;
      half_done <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if ((start_line || start_packet) && (pick_half == 1'(half))) begin
          taken[half] <= 1'b1;
        end else if (half_done[half] && !full_seen[half]) begin
          taken[half] <= 1'b0;
        end

        if (half_done[half] && !full_seen[half]) begin
          half_done[half] <= 1'b0;
        end else if (gather_done && gather_pending[half] && (gather_oldest == 1'(half))) begin
          half_done[half] <= 1'b1;
        end else if (emit_last && (packet_half == 1'(half))) begin
          half_done[half] <= 1'b1;
        end
      end
    end
  end

  // bank read port mux
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (reading) begin
        bank_read_en[bank]   = (read_word[1:0] == 2'(bank));
        bank_read_addr[bank] = {packet_half, read_word[8:2]};
      end else begin
        bank_read_en[bank]   = gather_read_en && advance;
        bank_read_addr[bank] = gather_read_addr[bank];
      end
    end
  end

endmodule
