// Running-median background and bank samples

module bg_median (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_access,
  input  logic [7:0]  bg_step,
  input  logic        reseed,
  input  logic        in_valid,
  input  logic        in_packet,
  input  logic        in_first,
  input  logic [9:0]  in_index,
  input  logic [23:0] in_data,
  input  logic        in_end,
  input  logic        in_ok,
  input  logic [15:0] in_tag,
  output logic        out_valid,
  output logic        out_packet,
  output logic        out_first,
  output logic [9:0]  out_index,
  output logic [31:0] out_data,
  output logic        out_end,
  output logic        out_ok,
  output logic [15:0] out_tag
);

  // seeding state
  logic seeding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seeding <= 1'b1;
    end else if (reseed) begin
      seeding <= 1'b1;
    end else if (in_end && in_ok && !in_packet) begin
      seeding <= 1'b0;
    end
  end

  // read the background at the pair index
  logic        bg_read_en;
  logic [31:0] bg_read_data;
  logic        bg_write_en;
  logic [8:0]  bg_write_addr;
  logic [31:0] bg_write_data;

  assign bg_read_en = in_valid && !in_packet;

  sram_2p_512x32 u_bg (
    .write_clk    (clk),
    .write_access (mem_access),
    .write_en     (bg_write_en),
    .write_addr   (bg_write_addr),
    .write_data   (bg_write_data),
    .read_clk     (clk),
    .read_access  (mem_access),
    .read_en      (bg_read_en),
    .read_addr    (in_index[8:0]),
    .read_data    (bg_read_data)
  );

  // stage 1 and 2 control
  logic [1:0]       stage_valid;
  logic [1:0]       stage_packet;
  logic [1:0]       stage_first;
  logic [1:0]       stage_end;
  logic [1:0]       stage_ok;
  logic [1:0]       stage_seed;
  logic [1:0][9:0]  stage_index;
  logic [1:0][15:0] stage_tag;
  logic [1:0][23:0] stage_data;
  logic [31:0]      bg_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      stage_packet <= '0;
      stage_first  <= '0;
      stage_end    <= '0;
      stage_ok     <= '0;
      stage_seed   <= '0;
    end else begin
      stage_valid  <= {stage_valid[0], in_valid};
      stage_packet <= {stage_packet[0], in_packet};
      stage_first  <= {stage_first[0], in_first};
      stage_end    <= {stage_end[0], in_end};
      stage_ok     <= {stage_ok[0], in_ok};
      stage_seed   <= {stage_seed[0], seeding};
    end
  end

  always_ff @(posedge clk) begin
    stage_index[0] <= in_index;
    stage_index[1] <= stage_index[0];
    stage_tag[0]   <= in_tag;
    stage_tag[1]   <= stage_tag[0];
    stage_data[0]  <= in_data;
    stage_data[1]  <= stage_data[0];
    bg_word        <= bg_read_data;
  end

  // step each pixel of the pair
  logic [1:0][15:0] sample;
  logic [1:0][15:0] bg_next;

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      logic [15:0] scaled;
      logic [15:0] bg_old;
      logic [16:0] difference;
      logic [16:0] raised;
      logic [16:0] lowered;

      scaled     = {stage_data[1][pixel*12 +: 12], 4'b0};
      bg_old     = bg_word[pixel*16 +: 16];
      difference = {1'b0, scaled} - {1'b0, bg_old};
      raised     = {1'b0, bg_old} + {9'b0, bg_step};
      lowered    = {1'b0, bg_old} - {9'b0, bg_step};

      if (stage_seed[1]) begin
        sample[pixel]  = '0;
        bg_next[pixel] = scaled;
      end else begin
        sample[pixel] = difference[16:1];
        if (difference == '0) begin
          bg_next[pixel] = bg_old;
        end else if (!difference[16]) begin
          bg_next[pixel] = raised[16] ? 16'hffff : raised[15:0];
        end else begin
          bg_next[pixel] = lowered[16] ? 16'h0000 : lowered[15:0];
        end
      end
    end
  end

  // write back three cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_write_en <= 1'b0;
    end else begin
      bg_write_en <= stage_valid[1] && !stage_packet[1];
    end
  end

  always_ff @(posedge clk) begin
    bg_write_addr <= stage_index[1][8:0];
    bg_write_data <= {bg_next[1], bg_next[0]};
  end

  // stream outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_packet <= 1'b0;
      out_first  <= 1'b0;
      out_end    <= 1'b0;
      out_ok     <= 1'b0;
    end else begin
      out_valid  <= stage_valid[1];
      out_packet <= stage_packet[1];
      out_first  <= stage_first[1];
      out_end    <= stage_end[1];
      out_ok     <= stage_ok[1];
    end
  end

  always_ff @(posedge clk) begin
    out_index <= stage_index[1];
    out_tag   <= stage_tag[1];
    out_data  <= stage_packet[1] ? {8'b0, stage_data[1]} : {sample[1], sample[0]};
  end

endmodule
