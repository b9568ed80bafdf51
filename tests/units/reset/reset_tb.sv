// Memory pins at resets

module reset_tb;

  import sram_pin_check_pkg::*;

  localparam int MACROS        = 10;
  localparam int PORTS         = 18;
  localparam int RESETS        = 20;
  localparam int HOLD_MIN      = 4;
  localparam int HOLD_MAX      = 30;
  localparam int SETTLE_CYCLES = 8;
  localparam int LINES_A_FRAME = 8;
  localparam int START_CYCLES  = 544;
  localparam int TRIGGER_LIMIT = 100000;
  localparam int MIN_DURING    = 3;
  localparam real CAM_HALF_NS   = 8.333;
  localparam real CAM_OFFSET_NS = 3.141;
  localparam real EDGE_GUARD_NS = 0.3;

  // core reset kinds
  localparam int AT_PHASE_LOAD = 0;
  localparam int AT_BANK_READ  = 1;
  localparam int AT_DISP_LOAD  = 2;
  localparam int AT_ANY_TIME   = 3;
  localparam int AT_LINE_READ  = 4;
  localparam int CORE_KINDS    = 5;

  // cam reset kinds and bursts
  localparam int AT_LINE_WRITE   = 0;
  localparam int AT_PACKET_WRITE = 1;
  localparam int FIRST_TABLE     = 2;
  localparam int LAST_TABLE      = 6;
  localparam int BURST_NONE      = 0;
  localparam int BURST_LINE      = 1;
  localparam int BURST_PACKET    = 2;

  // ports
  logic        cam_clk = 1'b0;
  logic        cam_rst_n = 1'b0;
  logic [23:0] cam_pixel = '0;
  logic        cam_line_valid = 1'b0;
  logic        cam_frame_valid = 1'b0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [15:0] bin_value;
  logic [8:0]  bin_index;
  logic [15:0] bin_tag;
  logic        bin_valid;
  logic        bin_ready = 1'b1;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_out;

  ascan dut (
    .cam_clk         (cam_clk),
    .cam_rst_n       (cam_rst_n),
    .cam_pixel       (cam_pixel),
    .cam_line_valid  (cam_line_valid),
    .cam_frame_valid (cam_frame_valid),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .bin_value       (bin_value),
    .bin_index       (bin_index),
    .bin_tag         (bin_tag),
    .bin_valid       (bin_valid),
    .bin_ready       (bin_ready),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (10'd0),
    .scan_out        (scan_out)
  );

  real   period_ns = 8.333;
  int    seed = 1;
  int    resets = RESETS;
  int    passed = 0;
  int    failed = 0;

  // give each process its own stream from the run's seed
  function automatic void seed_process(int stream);
    process own;
    void'($value$plusargs("seed=%d", seed));
    own = process::self();
    own.srandom(seed * 7919 + stream);
  endfunction

  function automatic void pass(string message);
    passed++;
    $display("[%0.3f ns] pass  %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    failed++;
    $display("[%0.3f ns] FAIL  %s", $realtime, message);
  endfunction

  // clocks with edges placed from the start
  initial begin : core_clock
    longint edge_count;
    longint period_ps;
    edge_count = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    forever begin
      edge_count++;
      #((real'((edge_count * period_ps + 1) / 2) / 1000.0) - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : cam_clock
    longint edge_count;
    edge_count = 0;
    #(CAM_OFFSET_NS);
    forever begin
      edge_count++;
      #((CAM_OFFSET_NS + edge_count * CAM_HALF_NS) - $realtime);
      cam_clk = ~cam_clk;
    end
  end

  // true within the guard of an edge of either clock
  function automatic bit near_edge(realtime at);
    real core_phase;
    real cam_phase;
    core_phase = at - $floor(at / (period_ns / 2.0)) * (period_ns / 2.0);
    cam_phase = (at - CAM_OFFSET_NS) - $floor((at - CAM_OFFSET_NS) / CAM_HALF_NS) * CAM_HALF_NS;
    return core_phase < EDGE_GUARD_NS || core_phase > period_ns / 2.0 - EDGE_GUARD_NS ||
           cam_phase < EDGE_GUARD_NS || cam_phase > CAM_HALF_NS - EDGE_GUARD_NS;
  endfunction

  // wait a random fraction of a period, clear of every clock edge
  task automatic off_edge_delay(real period);
    #(period * real'($urandom_range(950, 50)) / 1000.0);
    while (near_edge($realtime)) #(0.37);
  endtask

  // Memory activity at the pins, from the pin checkers. A port's enable and
  // its latest edge are recorded together, so they agree whenever they are read.
  function automatic bit written_at_last_edge(string name);
    return wen_edge[name] == edge_last[name];
  endfunction

  function automatic bit read_at_last_edge(string name);
    return ren_edge[name] == edge_last[name];
  endfunction

  function automatic bit bank_enabled_at_last_edge(string port);
    string name;
    for (int bank = 0; bank < 4; bank++) begin
      name = $sformatf("BANK%0d port %s", bank, port);
      if (men_edge[name] == edge_last[name]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // camera traffic
  int  burst_kind = BURST_NONE;
  int  burst_word = 0;
  int  burst_length = 0;
  int  packet_number = 0;
  int  frames = 0;
  bit  traffic_done = 1'b0;

  function automatic logic [23:0] header(int target, int address, int length);
    return {target[1:0], 4'b0, address[8:0], length[8:0]};
  endfunction

  task automatic drive(logic [23:0] word, logic valid);
    @(negedge cam_clk);
    cam_pixel = word;
    cam_line_valid = valid;
  endtask

  // send a burst and idle to the next start slot
  task automatic send_burst(int kind, logic [23:0] words [$]);
    burst_kind = kind;
    burst_length = words.size();
    if (kind == BURST_PACKET) packet_number++;
    for (int i = 0; i < words.size(); i++) begin
      burst_word = i;
      drive(words[i], 1'b1);
    end
    burst_kind = BURST_NONE;
    repeat (START_CYCLES - words.size()) drive('0, 1'b0);
  endtask

  task automatic send_packet(int target, int address, logic [23:0] data [$]);
    logic [23:0] words [$];
    words = data;
    words.push_front(header(target, address, data.size()));
    send_burst(BURST_PACKET, words);
  endtask

  function automatic void random_words(ref logic [23:0] words [$], input int count);
    words.delete();
    repeat (count) words.push_back(24'($urandom()));
  endfunction

  // registers, both tables and RESUME between frames, then lines at the full rate
  initial begin : traffic
    logic [23:0] words [$];
    seed_process(1);
    wait (cam_rst_n && core_rst_n);
    repeat (8) drive('0, 1'b0);
    while (!traffic_done) begin
      frames++;
      packet_number = 0;
      $display("[%0.3f ns] frame %0d: configuration", $realtime, frames);
      words = '{24'd0, 24'd0, 24'd0, 24'd4096, 24'd0, 24'd0, 24'd0, 24'd0, 24'd8, 24'd1};
      send_packet(1, 0, words);
      random_words(words, 192);
      send_packet(2, 0, words);
      for (int part = 0; part < 4; part++) begin
        random_words(words, 384);
        send_packet(3, 128 * part, words);
      end
      words = '{24'd4, 24'd2};
      send_packet(0, 0, words);

      @(negedge cam_clk);
      cam_frame_valid = 1'b1;
      repeat (8) drive('0, 1'b0);
      for (int line = 0; line < LINES_A_FRAME; line++) begin
        random_words(words, 512);
        send_burst(BURST_LINE, words);
      end
      @(negedge cam_clk);
      cam_frame_valid = 1'b0;
      repeat (8) drive('0, 1'b0);
    end
  end

  // bin_ready low one cycle in eight
  initial begin : ready_driver
    seed_process(2);
    forever begin
      @(negedge core_clk);
      bin_ready = $urandom_range(7) != 0;
    end
  end

  // resets
  int core_resets = 0;
  int cam_resets = 0;
  int during_phase = 0;
  int during_disp = 0;
  int during_read = 0;
  int during_line = 0;
  int during_packet = 0;
  bit core_done = 1'b0;
  bit cam_done = 1'b0;

  function automatic string core_kind_name(int kind);
    case (kind)
      AT_PHASE_LOAD: return "at a PHASE load";
      AT_BANK_READ:  return "at bank reads";
      AT_DISP_LOAD:  return "at a DISP load";
      AT_LINE_READ:  return "at line reads";
      default:       return "at any time";
    endcase
  endfunction

  // wait for a core edge with the chosen activity at the pins
  task automatic wait_core_trigger(int kind, int occurrence, output bit found);
    int cycles;
    cycles = 0;
    found = 1'b1;
    case (kind)
      AT_PHASE_LOAD: begin
        while (!written_at_last_edge("PHASE port A") && cycles < TRIGGER_LIMIT) begin
          @(posedge core_clk);
          cycles++;
        end
        repeat ($urandom_range(40)) @(posedge core_clk);
      end
      AT_DISP_LOAD: begin
        while (!written_at_last_edge("DISP port A") && cycles < TRIGGER_LIMIT) begin
          @(posedge core_clk);
          cycles++;
        end
        repeat ($urandom_range(80)) @(posedge core_clk);
      end
      AT_BANK_READ: begin
        repeat ($urandom_range(300)) @(posedge core_clk);
        while (!bank_enabled_at_last_edge("B") && cycles < TRIGGER_LIMIT) begin
          @(posedge core_clk);
          cycles++;
        end
      end
      AT_LINE_READ: begin
        @(negedge core_clk);
        while (!read_at_last_edge("DISP port A") && cycles < TRIGGER_LIMIT) begin
          @(negedge core_clk);
          cycles++;
        end

        // DISP reads come every other cycle in a line. Asserting the reset
        // one edge after this read puts the logic reset edge on a read, and
        // two edges after it the edge that removes access. PHASE and FFT
        // reads are under way at both.
        repeat (1 + occurrence % 2) @(posedge core_clk);
      end
      default: ;
    endcase
    if (cycles >= TRIGGER_LIMIT) found = 1'b0;
  endtask

  initial begin : core_resetter
    int      kind;
    int      hold;
    int      violations_before;
    bit      found;
    string   during;
    realtime asserted;
    seed_process(3);
    wait (armed);
    for (int index = 0; index < resets; index++) begin
      kind = index % CORE_KINDS;
      repeat ($urandom_range(1500, 200)) @(posedge core_clk);
      wait_core_trigger(kind, index / CORE_KINDS, found);
      if (!found) begin
        fail($sformatf("core reset %0d: no core edge %s within %0d cycles", index + 1,
                       core_kind_name(kind), TRIGGER_LIMIT));
        continue;
      end
      off_edge_delay(period_ns);

      // note what the memories were doing
      during = "";
      if ($realtime - wen_edge["PHASE port A"] < 4.0 * period_ns) begin
        during = {during, " PHASE load"};
        during_phase++;
      end
      if ($realtime - wen_edge["DISP port A"] < 4.0 * period_ns) begin
        during = {during, " DISP load"};
        during_disp++;
      end
      if (bank_enabled_at_last_edge("B")) begin
        during = {during, " bank read"};
        during_read++;
      end
      if (during == "") during = " idle memories";

      violations_before = violations;
      asserted = $realtime;
      core_rst_n = 1'b0;
      core_resets++;
      fork watch_order("core"); join_none
      hold = $urandom_range(HOLD_MAX, HOLD_MIN);
      repeat (hold) @(posedge core_clk);
      off_edge_delay(period_ns);
      core_rst_n = 1'b1;
      repeat (SETTLE_CYCLES) @(posedge core_clk);
      if (violations == violations_before) begin
        pass($sformatf("core reset %0d %s, asserted at %0.3f ns for %0d cycles during%s: no pin off an edge",
                       index + 1, core_kind_name(kind), asserted, hold, during));
      end else begin
        fail($sformatf("core reset %0d %s, asserted at %0.3f ns for %0d cycles during%s: %0d pin changes off an edge",
                       index + 1, core_kind_name(kind), asserted, hold, during, violations - violations_before));
      end
    end
    core_done = 1'b1;
  end

  initial begin : cam_resetter
    int      kind;
    int      hold;
    int      violations_before;
    int      cycles;
    int      target_word;
    int      target_packet;
    string   during;
    realtime asserted;
    seed_process(4);
    wait (armed);
    for (int index = 0; index < resets; index++) begin
      kind = index % 3;
      repeat ($urandom_range(3000, 300)) @(posedge cam_clk);

      // Wait for the chosen burst to reach a random word. Banks take the
      // words in turn, so the word's place mod 4 steps from one reset of a
      // kind to the next, and the reset edge meets a write to each bank.
      cycles = 0;
      if (kind == AT_LINE_WRITE) begin
        target_word = 4 * $urandom_range(119, 5) + (index / 3) % 4;
        while (!(burst_kind == BURST_LINE && burst_word == target_word) && cycles < TRIGGER_LIMIT) begin
          @(posedge cam_clk);
          cycles++;
        end
      end else if (kind == AT_PACKET_WRITE) begin
        target_word = 4 * $urandom_range(42, 5) + (index / 3) % 4;
        target_packet = $urandom_range(LAST_TABLE, FIRST_TABLE);
        while (!(burst_kind == BURST_PACKET && packet_number == target_packet && burst_word == target_word) &&
               cycles < TRIGGER_LIMIT) begin
          @(posedge cam_clk);
          cycles++;
        end
      end
      if (cycles >= TRIGGER_LIMIT) begin
        fail($sformatf("cam reset %0d: the burst never came within %0d cycles", index + 1, TRIGGER_LIMIT));
        continue;
      end
      off_edge_delay(2.0 * CAM_HALF_NS);

      during = "";
      if (bank_enabled_at_last_edge("A")) begin
        if (burst_kind == BURST_PACKET) begin
          during = " packet bank writes";
          during_packet++;
        end else begin
          during = " line bank writes";
          during_line++;
        end
      end else begin
        during = " no bank write";
      end

      violations_before = violations;
      asserted = $realtime;
      cam_rst_n = 1'b0;
      cam_resets++;
      fork watch_order("cam"); join_none
      hold = $urandom_range(HOLD_MAX, HOLD_MIN);
      repeat (hold) @(posedge cam_clk);
      off_edge_delay(2.0 * CAM_HALF_NS);
      cam_rst_n = 1'b1;
      repeat (SETTLE_CYCLES) @(posedge cam_clk);
      if (violations == violations_before) begin
        pass($sformatf("cam reset %0d, asserted at %0.3f ns for %0d cycles during%s: no pin off an edge",
                       index + 1, asserted, hold, during));
      end else begin
        fail($sformatf("cam reset %0d, asserted at %0.3f ns for %0d cycles during%s: %0d pin changes off an edge",
                       index + 1, asserted, hold, during, violations - violations_before));
      end
    end
    cam_done = 1'b1;
  end

  // power-up resets, then arm the checkers
  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    if ($test$plusargs("test_mode")) test_mode = 1'b1;
    $display("memory pin check at resets: seed %0d, core_clk %0.3f ns, %0d resets a domain", seed, period_ns,
             resets);
    if (test_mode) $display("test_mode high: the reset synchronizers are bypassed");

    repeat (12) @(posedge cam_clk);
    #(CAM_HALF_NS * 0.4);
    cam_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    repeat (8) @(posedge cam_clk);
    armed = 1'b1;
    order_skipped = test_mode;

    // every macro has its checkers
    foreach (macro_paths[i]) $display("checking %s (%s)", macro_name(macro_paths[i]), macro_paths[i]);
    if (macro_paths.size() == MACROS && port_count == PORTS) begin
      pass($sformatf("%0d macros with %0d ports checked", MACROS, PORTS));
    end else begin
      fail($sformatf("%0d macros with %0d ports found, expected %0d with %0d", macro_paths.size(), port_count,
                     MACROS, PORTS));
    end
    if ($test$plusargs("force_access_on") && !sync_probed) begin
      fail("+force_access_on needs reset_sync_probe.sv in the file list");
    end

    wait (core_done && cam_done);
    traffic_done = 1'b1;
    repeat (2000) @(posedge core_clk);
    finish_test();
  end

  initial begin : time_limit
    #(20_000_000.0);
    fail("time limit reached");
    finish_test();
  end

  task automatic finish_test();
    $display("[%0.3f ns] %0d frames, %0d core and %0d cam resets", $realtime, frames, core_resets, cam_resets);

    // every port was used
    foreach (port_names[i]) begin
      string name;
      name = port_names[i];
      $display("%s enabled on %0d edges, %0d pin changes off an edge%s", name, port_enabled[name],
               port_violations[name], port_violations[name] != 0 ?
               $sformatf(", the first at %0.3f ns", first_violation[name]) : "");
      if (port_enabled[name] == 0) fail($sformatf("%s never enabled", name));
      else passed++;
    end

    // resets met each kind of memory traffic
    $display("resets during a PHASE load %0d, a DISP load %0d, bank reads %0d, line writes %0d, packet writes %0d",
             during_phase, during_disp, during_read, during_line, during_packet);
    if (during_phase < MIN_DURING || during_disp < MIN_DURING || during_read < MIN_DURING ||
        during_line < MIN_DURING || during_packet < MIN_DURING) begin
      fail($sformatf("fewer than %0d resets during some kind of memory traffic", MIN_DURING));
    end else begin
      pass("resets met PHASE and DISP loads, bank reads and line and packet writes");
    end
    if (violations != 0) fail($sformatf("%0d pin changes off an edge in all", violations));

    check_order_results();

    $display("reset: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
      $error("memory pin check failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Find the edges of a reset that remove access and reset the logic,
  // counted from the reset input as the synchronizer counts them.
  task automatic watch_order(string domain);
    realtime access_edge;
    realtime reset_edge;
    if (order_skipped) return;
    if (domain == "cam") begin
      repeat (2) @(posedge cam_clk);
      access_edge = $realtime;
      @(posedge cam_clk);
      reset_edge = $realtime;
      @(negedge cam_clk);
    end else begin
      repeat (2) @(posedge core_clk);
      access_edge = $realtime;
      @(posedge core_clk);
      reset_edge = $realtime;
      @(negedge core_clk);
    end
    judge_order(domain, access_edge, reset_edge);
  endtask

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  // Every port saw each reset of its domain, and at least one of them came
  // while the port was enabled at the last edge before access was removed.
  function automatic void check_order_results();
    string name;
    int    domain_resets;
    if (order_skipped) begin
      $display("reset order check skipped: test_mode bypasses the reset synchronizers");
      return;
    end
    $display("reset order, per port: resets checked, in use as access was removed, enabled at the logic reset");
    foreach (port_names[i]) begin
      name = port_names[i];
      domain_resets = port_domains[name] == "cam" ? cam_resets : core_resets;
      $display("  %s %s %3d %3d %3d", padded(name, 16), padded(port_domains[name], 4), order_checked[name],
               order_in_use[name], order_enabled[name]);
      if (order_checked[name] != domain_resets) begin
        fail($sformatf("%s checked at %0d of %0d %s resets", name, order_checked[name], domain_resets,
                       port_domains[name]));
      end else if (order_in_use[name] == 0) begin
        fail($sformatf("%s never in use at a reset, so its order check proves nothing", name));
      end else begin
        passed++;
      end
    end
    if (order_failures == 0) begin
      pass("every SRAM port was disabled before the logic behind its pins was reset");
    end else begin
      fail($sformatf("%0d reset order faults", order_failures));
      if (forced_domain != "") begin
        $display("expected with +force_access_on=%s: nothing but the access enable keeps a port off in that cycle",
                 forced_domain);
      end
    end
  endfunction

endmodule
