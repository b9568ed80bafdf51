// Camera ingest and burst framing

module cam_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] cam_pixel,
  input  logic        cam_line_valid,
  input  logic        cam_frame_valid,
  output logic        out_valid,
  output logic        out_packet,
  output logic        out_first,
  output logic [9:0]  out_index,
  output logic [23:0] out_data,
  output logic        out_end,
  output logic        out_ok,
  output logic [15:0] out_tag,
  output logic [7:0]  bg_step,
  output logic        reseed,
  output logic        resume,
  output logic        packet_dropped
);

  // input registers
  logic [23:0] pixel_in;
  logic        line_in;
  logic        frame_in;
  logic        line_prev;
  logic        frame_prev;

  always_ff @(posedge clk) begin
    pixel_in <= cam_pixel;
  end

  // The valids and their previous values reset to 1, so a level that is
  // already high at the release is not taken as a rise.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_in    <= 1'b1;
      frame_in   <= 1'b1;
      line_prev  <= 1'b1;
      frame_prev <= 1'b1;
    end else begin
      line_in    <= cam_line_valid;
      frame_in   <= cam_frame_valid;
      line_prev  <= line_in;
      frame_prev <= frame_in;
    end
  end

  // burst framing
  logic line_rise;
  logic frame_rise;
  logic burst_start;
  logic burst_end;

  assign line_rise  = line_in && !line_prev;
  assign frame_rise = frame_in && !frame_prev;

  logic        lines_enabled;
  logic        burst_active;
  logic        burst_packet;
  logic        burst_forward;
  logic        burst_over;
  logic        burst_interrupted;
  logic [9:0]  burst_count;
  logic [8:0]  packet_length;
  logic [15:0] tag_count;

  // a line needs a frame rise since reset, the current one included
  logic start_line;
  logic start_packet;

  assign start_line   = line_rise && frame_in && (lines_enabled || frame_rise);
  assign start_packet = line_rise && !frame_in;
  assign burst_start  = start_line || start_packet;
  assign burst_end    = burst_active && !line_in;

  // word acceptance
  logic line_word;
  logic packet_word;
  logic word_counts;
  logic word_forwards;
  logic [9:0] word_index;

  assign word_index    = burst_start ? 10'd0 : burst_count;
  assign line_word     = (start_line || (burst_active && !burst_packet)) && line_in && frame_in;
  assign packet_word   = (start_packet || (burst_active && burst_packet)) && line_in;
  assign word_counts   = (line_word || packet_word) && !word_index[9];
  assign word_forwards = word_counts && (line_word || (start_packet ? (pixel_in[23:22] != 2'd0) : burst_forward));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_enabled     <= 1'b0;
      burst_active      <= 1'b0;
      burst_packet      <= 1'b0;
      burst_forward     <= 1'b0;
      burst_over        <= 1'b0;
      burst_interrupted <= 1'b0;
      burst_count       <= '0;
      packet_length     <= '0;
      tag_count         <= '0;
    end else begin
      if (frame_rise) begin
        lines_enabled <= 1'b1;
      end

      // count line bursts from the frame rise
      if (start_line) begin
        tag_count <= (frame_rise ? 16'd0 : tag_count) + 16'd1;
      end else if (frame_rise) begin
        tag_count <= '0;
      end

      if (burst_start) begin
        burst_active      <= 1'b1;
        burst_packet      <= start_packet;
        burst_forward     <= start_line || (pixel_in[23:22] != 2'd0);
        burst_over        <= 1'b0;
        burst_interrupted <= 1'b0;
        burst_count       <= 10'd1;
        packet_length     <= pixel_in[8:0];
      end else if (burst_end) begin
        burst_active <= 1'b0;
      end else if (burst_active) begin
        if (line_word || packet_word) begin
          if (burst_count[9]) begin
            burst_over <= 1'b1;
          end else begin
            burst_count <= burst_count + 10'd1;
          end
        end
        if (burst_packet && frame_rise) begin
          burst_interrupted <= 1'b1;
        end
      end
    end
  end

  // burst result
  logic burst_ok;

  assign burst_ok = burst_packet ?
                    (!burst_over && !burst_interrupted && (burst_count == {1'b0, packet_length} + 10'd1)) :
                    (!burst_over && (burst_count == 10'd512));

  // stream outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_packet <= 1'b0;
      out_first  <= 1'b0;
      out_index  <= '0;
      out_end    <= 1'b0;
      out_ok     <= 1'b0;
      out_tag    <= '0;
    end else begin
      out_valid <= word_forwards;
      out_first <= word_forwards && (word_index == 10'd0);
      out_end   <= burst_end && burst_forward;
      out_ok    <= burst_end && burst_forward && burst_ok;
      if (word_forwards) begin
        out_index <= word_index;
      end
      if (burst_start) begin
        out_packet <= start_packet;
      end
      if (start_line) begin
        out_tag <= frame_rise ? 16'd0 : tag_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_forwards) begin
      out_data <= pixel_in;
    end
  end

  // stage cam register writes
  logic [9:0] register_address;
  logic       stage_write;
  logic       step_staged;
  logic [7:0] step_value;
  logic       reseed_staged;
  logic       resume_staged;
  logic [8:0] packet_address;

  assign register_address = {1'b0, packet_address} + burst_count - 10'd1;
  assign stage_write      = burst_active && burst_packet && !burst_forward && line_in && !burst_count[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_address <= '0;
      step_staged    <= 1'b0;
      step_value     <= '0;
      reseed_staged  <= 1'b0;
      resume_staged  <= 1'b0;
    end else begin
      if (start_packet) begin
        packet_address <= pixel_in[17:9];
        step_staged    <= 1'b0;
        reseed_staged  <= 1'b0;
        resume_staged  <= 1'b0;
      end else if (stage_write) begin
        if (register_address == 10'd0) begin
          step_staged <= 1'b1;
          step_value  <= pixel_in[7:0];
        end
        if (register_address == 10'd1) begin
          reseed_staged <= pixel_in[0];
          resume_staged <= pixel_in[1];
        end
      end
    end
  end

  // apply cam registers at a good end
  logic apply;

  assign apply = burst_end && burst_packet && !burst_forward && burst_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_step <= 8'd4;
      reseed  <= 1'b0;
      resume  <= 1'b0;
    end else begin
      reseed <= apply && reseed_staged;
      resume <= apply && resume_staged;
      if (apply && step_staged) begin
        bg_step <= step_value;
      end
    end
  end

  // report a packet of any target dropped at its end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_dropped <= 1'b0;
    end else begin
      packet_dropped <= burst_end && burst_packet && !burst_ok;
    end
  end

endmodule
