// FFT delay line testbench

module delay_tb #(
  parameter int RING_MIN_DEPTH = 2
);

  localparam int DEPTHS       = 7;
  localparam int LINE_WORDS   = 1024;
  localparam int STALL_MAX    = 100;
  localparam int CORE_RESETS  = 6;
  localparam int RESET_HOLD   = 3;
  localparam int REPORT_LIMIT = 40;

  // gaps after each line of the traffic phase
  localparam int LINE_GAPS [12] = '{0, 0, 1, 2, 511, 0, 512, 2, 513, 1, 0, 0};

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        advance = 1'b0;
  logic        scan_en = 1'b0;
  logic [29:0] delay_in = '0;
  logic [29:0] delay_out [DEPTHS];

  for (genvar d = 0; d < DEPTHS; d++) begin : g_dut
    fft_delay #(
      .DEPTH          (1 << d),
      .RING_MIN_DEPTH (RING_MIN_DEPTH)
    ) u_delay (
      .clk       (clk),
      .rst_n     (rst_n),
      .advance   (advance),
      .scan_en   (scan_en),
      .delay_in  (delay_in),
      .delay_out (delay_out[d])
    );
  end

  always #5 clk = ~clk;

  // reference queues, the output word first
  typedef struct packed {
    logic        known;
    logic [29:0] word;
  } entry_t;

  entry_t reference [DEPTHS][1 << (DEPTHS - 1)];

  function automatic bit is_ring(int d);
    return (1 << d) >= RING_MIN_DEPTH && (1 << d) >= 2;
  endfunction

  function automatic void reset_reference();
    for (int d = 0; d < DEPTHS; d++) begin
      for (int i = 0; i < (1 << d); i++) begin
        reference[d][i] = '{known: 1'b0, word: {2'b00, 28'bx}};
      end
    end
  endfunction

  // In scan mode a ring loads every word with the input and the output
  // register with the oldest word, so the reference follows the same rule.
  function automatic void step_reference();
    entry_t written;
    written = '{known: 1'b1, word: delay_in};
    for (int d = 0; d < DEPTHS; d++) begin
      if (!rst_n) begin
        continue;
      end else if (scan_en && is_ring(d)) begin
        reference[d][0] = reference[d][1];
        for (int i = 1; i < (1 << d); i++) begin
          reference[d][i] = written;
        end
      end else if (scan_en || advance) begin
        for (int i = 0; i < (1 << d) - 1; i++) begin
          reference[d][i] = reference[d][i + 1];
        end
        reference[d][(1 << d) - 1] = written;
      end
    end
  endfunction

  // check counts
  string phase = "power-up";
  string phases [$];
  int    phase_passed [string];
  int    phase_failed [string];
  int    passed = 0;
  int    failed = 0;
  int    cycles = 0;
  bit    after_core_reset = 1'b0;
  int    reset_flag_checks [2] = '{0, 0};
  int    reset_flag_failures = 0;

  function automatic void record(bit ok, string what);
    if (!phase_passed.exists(phase)) begin
      phases.push_back(phase);
      phase_passed[phase] = 0;
      phase_failed[phase] = 0;
    end
    if (ok) begin
      passed++;
      phase_passed[phase]++;
    end else begin
      failed++;
      phase_failed[phase]++;
      if (failed <= REPORT_LIMIT) begin
        $error("%s, cycle %0d: %s", phase, cycles, what);
      end
    end
  endfunction

  // Flags are checked on every cycle, data only for words written since
  // the last reset. A word still left from a reset must come out with
  // both flags clear, which is the reset flag check.
  function automatic void check_outputs();
    entry_t expected;
    for (int d = 0; d < DEPTHS; d++) begin
      expected = reference[d][0];
      record(delay_out[d][29:28] === expected.word[29:28],
             $sformatf("depth %0d flags %b, want %b%s", 1 << d, delay_out[d][29:28], expected.word[29:28],
                       expected.known ? "" : " (reset flag check)"));
      if (expected.known) begin
        record(delay_out[d][27:0] === expected.word[27:0],
               $sformatf("depth %0d data %h, want %h", 1 << d, delay_out[d][27:0], expected.word[27:0]));
      end else begin
        reset_flag_checks[after_core_reset]++;
        if (delay_out[d][29:28] !== 2'b00) begin
          reset_flag_failures++;
        end
      end
    end
  endfunction

  // run one clock cycle
  task automatic cycle(logic enable, logic [29:0] word);
    advance = enable;
    delay_in = word;
    @(posedge clk);
    step_reference();
    cycles++;
    #1;
    check_outputs();
  endtask

  // stall schedule, by advance count
  int stall_at [int];
  int stall_runs = 0;
  int stall_cycles = 0;
  int stalls_inside = 0;
  bit stall_seen [1:STALL_MAX];
  int advances = 0;
  int lines = 0;

  function automatic logic [29:0] random_word();
    return 30'($urandom);
  endfunction

  task automatic send(logic [29:0] word, bit inside_line);
    int length;
    if (stall_at.exists(advances)) begin
      length = stall_at[advances];
      repeat (length) cycle(1'b0, random_word());
      stall_runs++;
      stall_cycles += length;
      stalls_inside += inside_line;
      stall_seen[length] = 1'b1;
    end
    cycle(1'b1, word);
    advances++;
  endtask

  // assert the reset between edges, release it after the hold
  task automatic core_reset();
    #2.3;
    rst_n = 1'b0;
    after_core_reset = 1'b1;
    reset_reference();
    #0.5;
    check_outputs();
    repeat (RESET_HOLD) cycle(1'b1, {2'b11, 28'($urandom)});
    #1.7;
    rst_n = 1'b1;
  endtask

  int core_resets = 0;
  int full_resets = 0;

  // count the delays that are full of valid words with one frame start
  function automatic int full_delays();
    int starts;
    int valid;
    int full = 0;
    for (int d = 0; d < DEPTHS; d++) begin
      starts = 0;
      valid = 0;
      for (int i = 0; i < (1 << d); i++) begin
        valid += (reference[d][i].known && reference[d][i].word[29]);
        starts += (reference[d][i].known && reference[d][i].word[28]);
      end
      full += (valid == (1 << d) && starts == 1);
    end
    return full;
  endfunction

  // Words of a line are valid, the first one a frame start. With reset_at
  // set, a core reset comes in ahead of that word, which is then written
  // in the first cycle after the release.
  task automatic send_line(int gap, int reset_at = -1);
    logic [29:0] word;
    int full;
    for (int i = 0; i < LINE_WORDS; i++) begin
      word = {1'b1, i == 0, 28'($urandom)};
      if (i == reset_at) begin
        full = full_delays();
        full_resets += (full == DEPTHS);
        core_resets++;
        $display("%s: core reset %0d ahead of line word %0d, %0d of %0d delays full of valid words with a frame start",
                 phase, core_resets, i, full, DEPTHS);
        core_reset();
        cycle(1'b1, word);
        advances++;
      end else begin
        send(word, 1'b1);
      end
    end
    repeat (gap) send({2'b00, 28'($urandom)}, 1'b0);
    lines++;
    $display("%s: line %0d sent with a gap of %0d, %0d advances, %0d cycles, %0d failed",
             phase, lines, gap, advances, cycles, failed);
  endtask

  // scan shift with advance low, or random with random_advance set
  int scan_edges = 0;

  task automatic scan_shift(int edges, bit random_advance);
    scan_en = 1'b1;
    repeat (edges) cycle(random_advance ? 1'($urandom) : 1'b0, random_word());
    scan_en = 1'b0;
    scan_edges += edges;
    $display("%s: %0d scan edges with advance %s, %0d failed",
             phase, edges, random_advance ? "random" : "low", failed);
  endtask

  // watchdog
  initial begin
    #10ms;
    $error("timed out after %0d cycles", cycles);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  int seed = 1;
  int lengths [$];
  int traffic_advances;
  int position;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("delay_tb: seed %0d, rings from depth %0d", seed, RING_MIN_DEPTH);
    for (int d = 0; d < DEPTHS; d++) begin
      $display("depth %0d: %s", 1 << d, is_ring(d) ? "ring" : "shift register");
    end

    // place every stall length once in the traffic phase
    traffic_advances = 0;
    foreach (LINE_GAPS[i]) begin
      traffic_advances += LINE_WORDS + LINE_GAPS[i];
    end
    for (int length = 1; length <= STALL_MAX; length++) begin
      lengths.push_back(length);
    end
    lengths.shuffle();
    foreach (lengths[i]) begin
      do begin
        position = $urandom_range(traffic_advances - 1, 1);
      end while (stall_at.exists(position));
      stall_at[position] = lengths[i];
    end

    // power-up reset
    #1;
    rst_n = 1'b0;
    reset_reference();
    #0.5;
    check_outputs();
    repeat (RESET_HOLD) cycle(1'b0, random_word());
    #1.7;
    rst_n = 1'b1;

    // lines with gaps and stalls
    phase = "lines";
    foreach (LINE_GAPS[i]) begin
      send_line(LINE_GAPS[i]);
    end
    $display("%s: %0d stall runs of %0d cycles, %0d inside lines", phase, stall_runs, stall_cycles, stalls_inside);

    // core resets in mid-line
    phase = "core reset";
    for (int r = 0; r < CORE_RESETS; r++) begin
      send_line(0, r < 3 ? 1 : $urandom_range(LINE_WORDS - 1, 2));
    end
    send_line(3);

    // Scan runs leave the reference in step with the storage, so
    // traffic resumes without a reset.
    phase = "scan";
    scan_shift(1, 1'b0);
    send_line(0);
    scan_shift(2, 1'b0);
    send_line(1);
    scan_shift(3, 1'b0);
    send_line(5);
    scan_shift(64, 1'b0);
    send_line(0);
    scan_shift(65, 1'b0);
    send_line(0);
    scan_shift(150, 1'b0);
    send_line(0);
    scan_shift(150, 1'b1);
    send_line(0);

    // drain the last line
    phase = "drain";
    repeat (80) send({2'b00, 28'($urandom)}, 1'b0);

    // coverage of the stimulus
    phase = "stimulus";
    for (int length = 1; length <= STALL_MAX; length++) begin
      record(stall_seen[length], $sformatf("no stall run of %0d cycles", length));
    end
    record(stalls_inside > 0, "no stall inside a line");
    record(full_resets > 0, "no core reset with every delay full");
    record(reset_flag_checks[1] > 0, "no reset flag check after a core reset");
    record(scan_edges > 0, "no scan edge");

    foreach (phases[i]) begin
      $display("%s phase: %0d checks passed and %0d failed", phases[i], phase_passed[phases[i]], phase_failed[phases[i]]);
    end
    $display("reset flag check: %0d words out from the power-up reset and %0d from %0d core resets (%0d with every delay full), %0d with a flag set",
             reset_flag_checks[0], reset_flag_checks[1], core_resets, full_resets, reset_flag_failures);
    $display("scan shift: %0d edges", scan_edges);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

// shift register build at every depth
module delay_shift_tb;

  delay_tb #(.RING_MIN_DEPTH(128)) u_bench ();

endmodule
