// Bank writer and half handoff

module line_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic             in_packet,
  input  logic             in_first,
  input  logic [9:0]       in_index,
  input  logic [31:0]      in_data,
  input  logic             in_end,
  input  logic             in_ok,
  input  logic [15:0]      in_tag,
  input  logic             packet_dropped,
  input  logic             resume,
  output logic [3:0]       bank_write_en,
  output logic [7:0]       bank_write_addr,
  output logic [31:0]      bank_write_data,
  output logic [1:0]       full,
  input  logic [1:0]       taken,
  output logic [1:0]       desc_packet,
  output logic [1:0][25:0] desc_sum,
  output logic [1:0][15:0] desc_tag,
  output logic [1:0][1:0]  desc_seq
);

  // synchronize taken, reset to taken
  logic [1:0] taken_seen;

  for (genvar half = 0; half < 2; half++) begin : g_taken_sync
    sync_2ff #(
      .RESET_VALUE (1'b1)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (taken[half]),
      .q     (taken_seen[half])
    );
  end

  // pick the lower free half
  logic       writing;
  logic       write_half;
  logic       offer_pending;
  logic       offer_half;
  logic [1:0] free;
  logic       any_free;
  logic       pick_half;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      free[half] = !full[half] && !taken_seen[half] &&
                   !(writing && (write_half == 1'(half))) &&
                   !(offer_pending && (offer_half == 1'(half)));
    end
  end

  assign any_free  = |free;
  assign pick_half = !free[0];

  // After a dropped packet, lines are dropped until RESUME, so no line runs
  // with a register or table that missed its update.
  logic packet_lost;
  logic lines_blocked;
  logic start;
  logic start_ok;
  logic word;
  logic burst_half;

  assign lines_blocked = packet_lost || packet_dropped;
  assign start         = in_valid && in_first;
  assign start_ok      = any_free && (in_packet || !lines_blocked);
  assign word          = in_valid && (start ? start_ok : writing);
  assign burst_half    = start ? pick_half : write_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_lost <= 1'b0;
    end else if (packet_dropped || (start && in_packet && !any_free)) begin
      packet_lost <= 1'b1;
    end else if (resume) begin
      packet_lost <= 1'b0;
    end
  end

  // burst state and line sum
  logic        write_packet;
  logic [15:0] write_tag;
  logic [25:0] line_sum;
  logic [25:0] pair_sum;

  assign pair_sum = {{10{in_data[31]}}, in_data[31:16]} + {{10{in_data[15]}}, in_data[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing    <= 1'b0;
      write_half <= 1'b0;
    end else if (start) begin
      writing    <= start_ok;
      write_half <= pick_half;
    end else if (in_end) begin
      writing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_packet <= in_packet;
      write_tag    <= in_tag;
    end
    if (word) begin
      line_sum <= (start ? 26'd0 : line_sum) + pair_sum;
    end
  end

  // write bank index mod 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_en <= '0;
    end else begin
      bank_write_en <= word ? (4'b0001 << in_index[1:0]) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (word) begin
      bank_write_addr <= {burst_half, in_index[8:2]};
      bank_write_data <= in_data;
    end
  end

  // descriptor at a good end, full one cycle later
  logic       offer;
  logic [1:0] sequence_count;

  assign offer = in_end && in_ok && writing;

  always_ff @(posedge clk) begin
    if (offer) begin
      desc_packet[write_half] <= write_packet;
      desc_sum[write_half]    <= line_sum;
      desc_tag[write_half]    <= write_tag;
      desc_seq[write_half]    <= sequence_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_pending  <= 1'b0;
      offer_half     <= 1'b0;
      sequence_count <= '0;
      full           <= '0;
    end else begin
      offer_pending <= offer;
      if (offer) begin
        offer_half     <= write_half;
        sequence_count <= sequence_count + 2'd1;
      end
      for (int half = 0; half < 2; half++) begin
        if (offer_pending && (offer_half == 1'(half))) begin
          full[half] <= 1'b1;
        end else if (taken_seen[half]) begin
          full[half] <= 1'b0;
        end
      end
    end
  end

endmodule
