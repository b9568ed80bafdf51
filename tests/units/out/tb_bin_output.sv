// Bin output unit testbench

module tb_bin_output;

  localparam int MAX_SOURCE = 16384;
  localparam int MAX_READY = 16384;
  localparam int CYCLE_LIMIT = 100000;
  localparam int QUEUE_SIZE = 64;
  localparam int ADVANCE_LIMIT = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_last = 1'b0;
  logic [15:0] in_value = '0;
  logic [8:0]  in_bin = '0;
  logic [15:0] in_tag = '0;
  logic [15:0] bin_value;
  logic [8:0]  bin_index;
  logic [15:0] bin_tag;
  logic        bin_valid;
  logic        bin_ready = 1'b0;
  logic [7:0]  advance;

  bin_output dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_last   (in_last),
    .in_value  (in_value),
    .in_bin    (in_bin),
    .in_tag    (in_tag),
    .bin_value (bin_value),
    .bin_index (bin_index),
    .bin_tag   (bin_tag),
    .bin_valid (bin_valid),
    .bin_ready (bin_ready),
    .advance   (advance)
  );

  always #5 clk = ~clk;

  logic [43:0] source [MAX_SOURCE];
  logic [3:0]  ready_pattern [MAX_READY];
  logic [31:0] counts [3];

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL: %s", what);
      end
    end
  endtask

  // scoreboard of pushed entries
  logic [40:0] queue [QUEUE_SIZE];
  int head = 0;
  int tail = 0;
  int occupancy = 0;

  task automatic check_reset_state(input string when);
    check(!bin_valid, $sformatf("bin_valid low %s", when));
    check(advance == 8'hff, $sformatf("advance high %s, got %02h", when, advance));
  endtask

  initial begin
    string vectors;
    int source_count;
    int ready_count;
    int reset_cycle;
    int source_index;
    int cycle;
    int pushes;
    int pops;
    int both;
    int highest;
    int cycles_at_limit;
    int ready_low_run;
    int longest_ready_low;
    bit push;
    bit pop;
    bit taking;
    bit stalled;
    logic [43:0] word;
    logic [40:0] stalled_fields;
    logic [40:0] head_fields;

    // read the vectors
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    counts[0] = '0;
    $readmemh({vectors, "/bo_counts.hex"}, counts);
    $readmemh({vectors, "/bo_source.hex"}, source);
    $readmemh({vectors, "/bo_ready.hex"}, ready_pattern);
    source_count = counts[0];
    ready_count = counts[1];
    reset_cycle = counts[2];
    if (source_count == 0 || ready_count == 0 || source_count > MAX_SOURCE || ready_count > MAX_READY) begin
      $fatal(1, "vectors missing or too large in %s", vectors);
    end
    $display("bin_output: %0d source slots, %0d ready cycles", source_count, ready_count);

    // reset with a valid input and ready high
    in_valid = 1'b1;
    bin_ready = 1'b1;
    repeat (3) begin
      @(negedge clk);
      check_reset_state("in reset");
    end
    in_valid = 1'b0;
    rst_n = 1'b1;

    source_index = 0;
    cycle = 0;
    pushes = 0;
    pops = 0;
    both = 0;
    highest = 0;
    cycles_at_limit = 0;
    ready_low_run = 0;
    longest_ready_low = 0;
    stalled = 1'b0;
    stalled_fields = '0;
    while ((cycle < ready_count || source_index < source_count || occupancy != 0) && cycle < CYCLE_LIMIT) begin
      @(negedge clk);

      // core reset in the middle of a stall
      if (cycle == reset_cycle) begin
        $display("bin_output: reset at cycle %0d with %0d entries", cycle, occupancy);
        check(occupancy > 4, "entries held at the reset");
        rst_n = 1'b0;
        in_valid = 1'b0;
        #1;
        check_reset_state("after reset assertion");
        @(negedge clk);
        check_reset_state("in reset");
        rst_n = 1'b1;
        head = tail;
        occupancy = 0;
        stalled = 1'b0;
        source_index++;
        @(negedge clk);
      end

      // drive the upstream register and the ready
      bin_ready = cycle < ready_count ? ready_pattern[cycle][0] : 1'b1;
      word = source_index < source_count ? source[source_index] : '0;
      in_valid = word[41];
      {in_value, in_bin, in_tag} = word[40:0];
      in_last = word[0];

      // advance copies and flags against the scoreboard
      check(advance == {8{advance[0]}}, $sformatf("advance copies agree, got %02h", advance));
      check(advance[0] == (occupancy < ADVANCE_LIMIT),
            $sformatf("advance %0d with %0d entries at cycle %0d", advance[0], occupancy, cycle));
      check(bin_valid == (occupancy != 0),
            $sformatf("bin_valid %0d with %0d entries at cycle %0d", bin_valid, occupancy, cycle));
      if (stalled) begin
        check(bin_valid && {bin_value, bin_index, bin_tag} == stalled_fields,
              $sformatf("bin held while not ready at cycle %0d", cycle));
      end

      // transfers at the coming edge
      taking = advance[7];
      push = in_valid && taking;
      pop = bin_valid && bin_ready;
      if (pop) begin
        head_fields = queue[head % QUEUE_SIZE];
        check({bin_value, bin_index, bin_tag} == head_fields,
              $sformatf("bin %0d: got %04h %03h %04h, want %04h %03h %04h", pops, bin_value, bin_index,
                        bin_tag, head_fields[40:25], head_fields[24:16], head_fields[15:0]));
        head++;
        pops++;
      end
      if (push) begin
        queue[tail % QUEUE_SIZE] = word[40:0];
        tail++;
        pushes++;
      end
      if (push && pop) begin
        both++;
      end
      if (occupancy == ADVANCE_LIMIT) begin
        cycles_at_limit++;
      end
      occupancy = occupancy + int'(push) - int'(pop);
      if (occupancy > highest) begin
        highest = occupancy;
      end
      stalled = bin_valid && !bin_ready;
      stalled_fields = {bin_value, bin_index, bin_tag};
      ready_low_run = bin_ready ? 0 : ready_low_run + 1;
      if (ready_low_run > longest_ready_low) begin
        longest_ready_low = ready_low_run;
      end

      @(posedge clk);
      if (taking) begin
        source_index++;
      end
      cycle++;
      if (cycle % 2000 == 0) begin
        $display("bin_output: cycle %0d, %0d pushed, %0d popped, %0d entries", cycle, pushes, pops, occupancy);
      end
    end

    // coverage of the cases asked for
    check(cycle < CYCLE_LIMIT, "run ended before the cycle limit");
    check(occupancy == 0 && head == tail, "FIFO drained");
    check(highest == ADVANCE_LIMIT, $sformatf("FIFO reached %0d entries", highest));
    check(cycles_at_limit > 100, $sformatf("%0d cycles held at the limit", cycles_at_limit));
    check(both > 1000, $sformatf("%0d cycles with a push and a pop", both));
    check(longest_ready_low >= 300, $sformatf("bin_ready low for %0d cycles", longest_ready_low));

    $display("bin_output: %0d cycles, %0d pushed, %0d popped, %0d with both, highest %0d entries",
             cycle, pushes, pops, both, highest);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bin_output test failed");
    end
    $finish;
  end

endmodule
