// Log magnitude unit testbench

module tb_log_magnitude;

  localparam int MAX_SLOTS = 16384;
  localparam int MAX_BINS = 8192;
  localparam int MAX_CYCLES = 8192;
  localparam int CYCLE_LIMIT = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        advance = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [9:0]  in_index = '0;
  logic [41:0] in_info = '0;
  logic [13:0] in_re = '0;
  logic [13:0] in_im = '0;
  logic        out_valid;
  logic        out_last;
  logic [15:0] out_value;
  logic [8:0]  out_bin;
  logic [15:0] out_tag;

  log_magnitude dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_index  (in_index),
    .in_info   (in_info),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_value (out_value),
    .out_bin   (out_bin),
    .out_tag   (out_tag)
  );

  always #5 clk = ~clk;

  logic [83:0] stimulus [MAX_SLOTS];
  logic [43:0] expected [MAX_BINS];
  logic [3:0]  advance_pattern [MAX_CYCLES];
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

  initial begin
    string vectors;
    int slot_count;
    int bin_count;
    int cycle_count;
    int slot;
    int bin_number;
    int cycle;
    int line;
    int held;
    logic [83:0] word;
    logic [43:0] want;
    logic [41:0] got;

    // read the vectors
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    counts[0] = '0;
    $readmemh({vectors, "/lm_counts.hex"}, counts);
    $readmemh({vectors, "/lm_stimulus.hex"}, stimulus);
    $readmemh({vectors, "/lm_expected.hex"}, expected);
    $readmemh({vectors, "/lm_advance.hex"}, advance_pattern);
    slot_count = counts[0];
    bin_count = counts[1];
    cycle_count = counts[2];
    if (slot_count == 0 || bin_count == 0 || cycle_count == 0 || slot_count > MAX_SLOTS ||
        bin_count > MAX_BINS || cycle_count > MAX_CYCLES) begin
      $fatal(1, "vectors missing or too large in %s", vectors);
    end
    $display("log_magnitude: %0d slots, %0d bins expected", slot_count, bin_count);

    // hold reset with traffic at the inputs
    advance = 1'b1;
    in_valid = 1'b1;
    in_first = 1'b1;
    repeat (4) @(negedge clk);
    check(!out_valid, "out_valid low during reset");
    in_valid = 1'b0;
    in_first = 1'b0;
    rst_n = 1'b1;

    // stream the slots, taking outputs only on advance
    slot = 0;
    bin_number = 0;
    cycle = 0;
    line = 0;
    held = 0;
    while (bin_number < bin_count && cycle < CYCLE_LIMIT) begin
      @(negedge clk);
      advance = advance_pattern[cycle % cycle_count][0];
      word = slot < slot_count ? stimulus[slot] : '0;
      {in_valid, in_first, in_last, in_index, in_info, in_re, in_im} = word[82:0];
      if (!advance) begin
        held++;
      end

      if (advance && out_valid) begin
        want = expected[bin_number];
        got = {out_last, out_value, out_bin, out_tag};
        check(got == want[41:0],
              $sformatf("bin %0d: got last %0d value %0d k %0d tag %04h, want last %0d value %0d k %0d tag %04h",
                        bin_number, out_last, out_value, out_bin, out_tag,
                        want[41], want[40:25], want[24:16], want[15:0]));
        bin_number++;
        if (want[41]) begin
          $display("log_magnitude: line %0d done, tag %04h, %0d bins checked, cycle %0d",
                   line, want[15:0], bin_number, cycle);
          line++;
        end
      end

      @(posedge clk);
      if (advance) begin
        slot++;
      end
      cycle++;
    end
    check(bin_number == bin_count, $sformatf("%0d of %0d bins seen", bin_number, bin_count));
    check(held > 500, $sformatf("advance held for %0d cycles", held));

    // no bins beyond the expected ones
    @(negedge clk);
    advance = 1'b1;
    {in_valid, in_first, in_last, in_index, in_info, in_re, in_im} = '0;
    repeat (10) begin
      @(negedge clk);
      check(!out_valid, "no bin after the last expected one");
    end

    $display("log_magnitude: %0d cycles, advance low in %0d", cycle, held);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "log_magnitude test failed");
    end
    $finish;
  end

endmodule
