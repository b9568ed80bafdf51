// Scan shift testbench

module scan_shift_tb;

  import scan_chains::*;

  localparam real PERIOD = 40.0;
  localparam real STROBE = 10.0;
  localparam int PATTERN_LENGTH = 48;

  logic        cam_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;
  logic [15:0] bin_value;
  logic [8:0]  bin_index;
  logic [15:0] bin_tag;
  logic        bin_valid;
  logic [COUNT-1:0] finished = '0;
  int failed_chains = 0;
  wire [COUNT-1:0][MAX_LENGTH-1:0] flop_state;

  // Both resets are held off, and test mode hands them to the ports.
  ascan dut (
    .cam_clk         (cam_clk),
    .cam_rst_n       (1'b1),
    .cam_pixel       (24'd0),
    .cam_line_valid  (1'b0),
    .cam_frame_valid (1'b0),
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .bin_value       (bin_value),
    .bin_index       (bin_index),
    .bin_tag         (bin_tag),
    .bin_valid       (bin_valid),
    .bin_ready       (1'b0),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_probe probe (.state(flop_state));

  // shift clocks, the camera clock a quarter period behind
  always #(PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) cam_clk = ~cam_clk;
  end

  // 0011 repeated, then a walking one in zeros
  function automatic bit pattern(int position);
    if (position < 32) return position % 4 >= 2;
    return position == 39;
  endfunction

  for (genvar chain = 0; chain < COUNT; chain++) begin : g_chain
    wire clock = ON_CAM_CLK[chain] ? cam_clk : core_clk;

    // Bit n enters before edge n + 1 and must leave after edge n + LENGTH.
    initial begin
      int edges;
      int checked;
      int mismatches;
      logic expected;
      edges = 0;
      checked = 0;
      mismatches = 0;
      scan_in[chain] = pattern(0);
      repeat (LENGTH[chain] + PATTERN_LENGTH - 1) begin
        @(posedge clock);
        #(STROBE);
        edges++;
        if (edges >= LENGTH[chain]) begin
          expected = pattern(edges - LENGTH[chain]) ^ INVERTED[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (mismatches <= 5) begin
              $display("chain %0d: bit %0d out as %b after %0d edges, %b expected",
                       chain, edges - LENGTH[chain], scan_out[chain], edges, expected);
            end
          end
        end
        scan_in[chain] = pattern(edges);
      end
      $display("chain %0d: %0d flops, %0d bits out, %0d mismatches", chain, LENGTH[chain], checked, mismatches);
      if (mismatches != 0) begin
        failed_chains++;
        $error("chain %0d does not shift", chain);
      end

      // Shift one bit of each position's number per pass, so that after
      // CODE_BITS passes every flop has read back the position it holds.
      if (ORDER_CHECK) begin
        logic [CODE_BITS-1:0] read_position [MAX_LENGTH];
        int misplaced;
        misplaced = 0;
        for (int pass = 0; pass < CODE_BITS; pass++) begin
          for (int shift = 1; shift <= LENGTH[chain]; shift++) begin
            scan_in[chain] = ((LENGTH[chain] - shift + 1) >> pass) & 1;
            @(posedge clock);
            #(STROBE);
          end
          for (int position = 1; position <= LENGTH[chain]; position++) begin
            read_position[position - 1][pass] = flop_state[chain][position - 1];
          end
        end
        for (int position = 1; position <= LENGTH[chain]; position++) begin
          if (read_position[position - 1] !== CODE_BITS'(position)) begin
            misplaced++;
            if (misplaced <= 5) begin
              $display("chain %0d: position %0d reads position %0d", chain, position, read_position[position - 1]);
            end
          end
        end
        $display("chain %0d: %0d positions read, %0d out of order", chain, LENGTH[chain], misplaced);
        if (misplaced != 0) begin
          failed_chains++;
          $error("chain %0d is not in the described order", chain);
        end
      end
      finished[chain] = 1'b1;
    end
  end

  // close when every chain is done, or stop at the watchdog
  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < COUNT; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    $display("shifting %0d chains, longest %0d flops, at %0.1f ns%s", COUNT, longest, PERIOD,
             ORDER_CHECK ? ", then checking the described order" : "");
    fork
      wait (&finished);
      begin
        #(((ORDER_CHECK ? CODE_BITS + 1 : 1) * longest + PATTERN_LENGTH + 10) * PERIOD);
        $display("SCAN SHIFT FAIL: watchdog, chains done %b", finished);
        $fatal(1, "watchdog");
      end
    join_any
    if (failed_chains != 0) begin
      $display("SCAN SHIFT FAIL: %0d chains", failed_chains);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
