// Core registers and table writes

module core_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pkt_valid,
  input  logic        pkt_first,
  input  logic        pkt_last,
  input  logic [23:0] pkt_word,
  output logic [47:0] reg_x0,
  output logic [47:0] reg_d1,
  output logic [47:0] reg_d2,
  output logic [47:0] reg_d3,
  output logic [8:0]  reg_zero_bins,
  output logic        reg_mean_enable,
  output logic        phase_write_en,
  output logic [5:0]  phase_write_addr,
  output logic        disp_write_en,
  output logic [8:0]  disp_write_addr,
  output logic [63:0] table_write_data
);

  localparam logic [1:0] TARGET_CORE  = 2'd1;
  localparam logic [1:0] TARGET_PHASE = 2'd2;
  localparam logic [1:0] TARGET_DISP  = 2'd3;

  // header fields and word position
  logic [1:0]  target;
  logic [9:0]  address;
  logic [1:0]  part;
  logic        data_word;

  assign data_word = pkt_valid && !pkt_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target  <= '0;
      address <= '0;
      part    <= '0;
    end else if (pkt_valid && pkt_first) begin
      target  <= pkt_word[23:22];
      address <= {1'b0, pkt_word[17:9]};
      part    <= '0;
    end else if (data_word) begin
      if (target == TARGET_CORE) begin
        address <= address + 10'd1;
      end else if (part == 2'd2) begin
        address <= address + 10'd1;
        part    <= '0;
      end else begin
        part <= part + 2'd1;
      end
    end
  end

  // register write enables, one gated bank each
  localparam int REGISTERS = 10;

  logic [REGISTERS-1:0] register_write;
  logic [REGISTERS-1:0] register_clk;

  always_comb begin
    for (int index = 0; index < REGISTERS; index++) begin
      register_write[index] = data_word && (target == TARGET_CORE) && (address == 10'(index));
    end
  end

  for (genvar index = 0; index < REGISTERS; index++) begin : g_register_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (register_write[index]),
      .scan_en   (scan_en),
      .gated_clk (register_clk[index])
    );
  end

  // position and differences, low word then high word
  logic [3:0][23:0] value_low;
  logic [3:0][23:0] value_high;
  logic [3:0][47:0] value_default;

  assign value_default = {48'd0, 48'd0, 48'h10_0000_0000, 48'd0};

  for (genvar index = 0; index < 4; index++) begin : g_difference
    always_ff @(posedge register_clk[2*index] or negedge rst_n) begin
      if (!rst_n) begin
        value_low[index] <= value_default[index][23:0];
      end else begin
        value_low[index] <= pkt_word;
      end
    end

    always_ff @(posedge register_clk[2*index+1] or negedge rst_n) begin
      if (!rst_n) begin
        value_high[index] <= value_default[index][47:24];
      end else begin
        value_high[index] <= pkt_word;
      end
    end
  end

  assign reg_x0 = {value_high[0], value_low[0]};
  assign reg_d1 = {value_high[1], value_low[1]};
  assign reg_d2 = {value_high[2], value_low[2]};
  assign reg_d3 = {value_high[3], value_low[3]};

  // line options
  always_ff @(posedge register_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      reg_zero_bins <= 9'd8;
    end else begin
      reg_zero_bins <= pkt_word[8:0];
    end
  end

  always_ff @(posedge register_clk[9] or negedge rst_n) begin
    if (!rst_n) begin
      reg_mean_enable <= 1'b1;
    end else begin
      reg_mean_enable <= pkt_word[0];
    end
  end

  // assemble table entries from three words
  logic       table_word;
  logic [2:0] part_write;
  logic [2:0] part_clk;
  logic [23:0] entry_word0;
  logic [23:0] entry_word1;

  assign table_word = data_word && ((target == TARGET_PHASE) || (target == TARGET_DISP));

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      part_write[index] = table_word && (part == 2'(index));
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_part_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (part_write[index]),
      .scan_en   (scan_en),
      .gated_clk (part_clk[index])
    );
  end

  always_ff @(posedge part_clk[0]) begin
    entry_word0 <= pkt_word;
  end

  always_ff @(posedge part_clk[1]) begin
    entry_word1 <= pkt_word;
  end

  // The whole entry loads with the last word and holds until the next
  // entry is complete, so the table sees stable data around its write.
  always_ff @(posedge part_clk[2]) begin
    table_write_data <= {pkt_word[15:0], entry_word1, entry_word0};
  end

  // write pulses, entries beyond the table are ignored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_write_en   <= 1'b0;
      phase_write_addr <= '0;
      disp_write_en    <= 1'b0;
      disp_write_addr  <= '0;
    end else begin
      phase_write_en <= part_write[2] && (target == TARGET_PHASE) && (address < 10'd64);
      disp_write_en  <= part_write[2] && (target == TARGET_DISP) && (address < 10'd512);
      if (part_write[2]) begin
        phase_write_addr <= address[5:0];
        disp_write_addr  <= address[8:0];
      end
    end
  end

endmodule
