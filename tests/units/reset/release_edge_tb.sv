// First edges after a reset

module release_edge_tb;

  localparam int PAIRS          = 512;
  localparam int SYNC_STAGES    = 3;
  localparam int START_CYCLES   = 544;
  localparam int RESET_CYCLES   = 6;
  localparam int LINE_LIMIT     = 64;
  localparam int DRAIN_CYCLES   = 9000;
  localparam int EDGES_SHOWN    = 4;
  localparam int ERRORS_SHOWN   = 20;
  localparam real CAM_HALF_NS   = 8.333;
  localparam real CAM_OFFSET_NS = 3.141;

  // packet targets and core register addresses
  localparam int TARGET_CAM   = 0;
  localparam int TARGET_CORE  = 1;
  localparam int TARGET_PHASE = 2;
  localparam int TARGET_DISP  = 3;
  localparam int ZERO_BINS    = 8;
  localparam int DEFAULT_ZERO = 8;
  localparam logic [23:0] CORE_WORDS [10] = '{24'd0, 24'd0, 24'd0, 24'd4096, 24'd0, 24'd0, 24'd0, 24'd0, 24'd20,
                                             24'd0};

  // Each non-seeding line is the epoch's baseline with one bright pixel, so that after the seeding
  // line every sample is zero but one. Its spectrum is flat, and every bin k at or above ZERO_BINS
  // lies between these values with the tables below (11,248 to 12,950 in the reference model).
  localparam int IMPULSE_PIXEL = 301;
  localparam int IMPULSE_LEVEL = 4000;
  localparam int BIN_LOW       = 10240;
  localparam int BIN_HIGH      = 14336;

  // expected values of a line
  localparam int ALL_ZERO = -1;

  // ports
  logic        cam_clk = 1'b0;
  logic        cam_rst_n = 1'b1;
  logic [23:0] cam_pixel = '0;
  logic        cam_line_valid = 1'b0;
  logic        cam_frame_valid = 1'b0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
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

  string  mode = "func";
  real    period_ns = 8.333;
  int     errors = 0;
  bit     finished = 1'b0;
  string  case_name = "setup";

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("[%0.3f ns] ERROR %s: %s", $realtime, case_name, message);
  endfunction

  function automatic logic [9:0] rev10(int value);
    logic [9:0] forward;
    logic [9:0] reversed;
    forward = value[9:0];
    for (int i = 0; i < 10; i++) reversed[i] = forward[9 - i];
    return reversed;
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

  // Cam edges after each release, counted from the port
  // In functional mode R is the third edge that samples cam_rst_n high. In test mode the logic leaves
  // reset at the release itself, so R is the last edge before it and R + 1 the first edge after it.
  logic [SYNC_STAGES-1:0] cam_sync = '1;
  int cam_offset = 1000;
  int line_rise_offset = -1;
  int frame_rise_offset = -1;
  bit line_high_at_release = 1'b0;
  bit frame_high_at_release = 1'b0;

  always @(posedge cam_clk) begin : cam_edges
    bit held;
    held = test_mode ? !cam_rst_n : !cam_sync[SYNC_STAGES-1];
    cam_sync = {cam_sync[SYNC_STAGES-2:0], cam_rst_n};
    if (held) begin
      cam_offset = 0;
      line_rise_offset = -1;
      frame_rise_offset = -1;
      line_high_at_release = cam_line_valid;
      frame_high_at_release = cam_frame_valid;
    end else if (cam_offset <= EDGES_SHOWN) begin
      cam_offset++;
      if (cam_line_valid && !line_high_at_release && line_rise_offset < 0) begin
        line_rise_offset = cam_offset;
        $display("[%0.3f ns] cam_line_valid first sampled high on R + %0d", $realtime, cam_offset);
      end
      if (cam_frame_valid && !frame_high_at_release && frame_rise_offset < 0) begin
        frame_rise_offset = cam_offset;
        $display("[%0.3f ns] cam_frame_valid first sampled high on R + %0d", $realtime, cam_offset);
      end
    end
  end

  // expected lines
  int     line_tag      [LINE_LIMIT];
  int     line_zero     [LINE_LIMIT];
  bit     line_may_drop [LINE_LIMIT];
  int     line_resets   [LINE_LIMIT];
  longint line_sent     [LINE_LIMIT];
  int     lines_owed = 0;
  int     position = 0;
  int     bin_count = 0;
  bit     line_matched = 1'b0;
  int     value_misses = 0;
  string  first_miss = "";
  int     zero_used = 0;
  int     lines_received = 0;
  int     lines_dropped = 0;
  longint last_bin_cycle = 0;

  // Core side, followed from the port
  logic [SYNC_STAGES-1:0] core_sync = '1;
  bit     armed = 1'b0;
  bit     core_held = 1'b0;
  bit     first_after = 1'b0;
  int     core_resets = 0;
  int     first_after_checks = 0;
  longint core_cycle = 0;
  bit     held = 1'b0;
  logic [15:0] held_value = '0;
  logic [8:0]  held_index = '0;
  logic [15:0] held_tag = '0;

  always @(posedge core_clk) begin : monitor
    bit held_now;
    core_cycle++;
    held_now = test_mode ? !core_rst_n : !core_sync[SYNC_STAGES-1];
    core_sync = {core_sync[SYNC_STAGES-2:0], core_rst_n};
    first_after = core_held && !held_now;
    if (held_now && !core_held) begin
      if (armed) begin
        core_resets++;
        $display("[%0.3f ns] core logic in reset", $realtime);
      end
      armed = 1'b1;
      held = 1'b0;
      cut_line();
    end
    core_held = held_now;

    // judge the outputs of the cycle that ends at this edge
    if (!armed) begin
      held = 1'b0;
    end else if (core_held) begin
      if (bin_valid !== 1'b0) fail("bin_valid not low while the core is in reset");
    end else if (first_after) begin
      first_after_checks++;
      if (bin_valid !== 1'b0) fail($sformatf("bin_valid %b in the first cycle after the core reset", bin_valid));
      else $display("[%0.3f ns] first cycle after the core reset: bin_valid 0, bin_ready %b", $realtime, bin_ready);
    end else begin
      if ($isunknown(bin_valid)) fail("bin_valid unknown");
      if (held && bin_valid !== 1'b1)
        fail($sformatf("bin_valid fell before the bin was taken (tag %0d, index %0d)", held_tag, held_index));
      else if (held && (bin_value !== held_value || bin_index !== held_index || bin_tag !== held_tag))
        fail($sformatf("bin changed while held (tag %0d, index %0d)", held_tag, held_index));
      if (bin_valid === 1'b1 && bin_ready === 1'b1) take_bin();
      held = bin_valid === 1'b1 && bin_ready !== 1'b1;
      held_value = bin_value;
      held_index = bin_index;
      held_tag = bin_tag;
    end
  end

  task automatic cut_line();
    if (bin_count != 0 && !line_matched) begin
      bin_count = 0;
    end else if (bin_count != 0 && position < lines_owed) begin
      if (!line_may_drop[position])
        fail($sformatf("line tag %0d cut by the core reset after %0d bins", line_tag[position], bin_count));
      else
        $display("[%0.3f ns] line tag %0d cut by the core reset after %0d bins", $realtime, line_tag[position],
                 bin_count);
      lines_dropped++;
      position++;
      bin_count = 0;
    end
  endtask

  // match a line's first bin to the next line owed with its tag
  task automatic start_line();
    int tag;
    tag = int'(bin_tag);
    while (position < lines_owed && line_tag[position] != tag) begin
      if (line_may_drop[position]) begin
        $display("[%0.3f ns] line tag %0d dropped, which is allowed here", $realtime, line_tag[position]);
        lines_dropped++;
      end else begin
        fail($sformatf("line tag %0d missing, tag %0d arrived", line_tag[position], tag));
      end
      position++;
    end
    line_matched = position < lines_owed;
    if (!line_matched) begin
      fail($sformatf("unexpected line with tag %0d", tag));
      return;
    end
    if (core_cycle < line_sent[position])
      fail($sformatf("line tag %0d arrived before its last pair was sent", tag));

    value_misses = 0;

    // A core reset since the line was sent returns ZERO_BINS to its default.
    zero_used = core_resets > line_resets[position] && line_zero[position] != ALL_ZERO
                ? DEFAULT_ZERO : line_zero[position];
  endtask

  function automatic void miss_value(string message);
    if (value_misses == 0) first_miss = message;
    value_misses++;
  endfunction

  task automatic take_bin();
    logic [9:0] index;
    int         value;
    last_bin_cycle = core_cycle;
    if ($isunknown({bin_value, bin_index, bin_tag})) fail("bin fields unknown");
    if (bin_count == 0) start_line();

    // the rest of a line that nobody owed
    if (!line_matched) begin
      bin_count = (bin_count + 1) % PAIRS;
      return;
    end

    // index, tag and value
    index = rev10(2 * bin_count);
    value = int'(bin_value);
    if (bin_index !== index[8:0])
      fail($sformatf("line tag %0d: bin %0d arrived as index %0d, expected %0d", line_tag[position], bin_count,
                     bin_index, index));
    if (int'(bin_tag) != line_tag[position])
      fail($sformatf("line tag %0d: tag changed to %0d at bin %0d", line_tag[position], bin_tag, bin_count));
    if (zero_used == ALL_ZERO || int'(index) < zero_used) begin
      if (value != 0) miss_value($sformatf("index %0d is %0d, expected 0", index, value));
    end else if (value < BIN_LOW || value >= BIN_HIGH) begin
      miss_value($sformatf("index %0d is %0d, expected %0d to %0d", index, value, BIN_LOW, BIN_HIGH - 1));
    end

    // line complete
    bin_count++;
    if (bin_count == PAIRS) begin
      if (value_misses != 0)
        fail($sformatf("line tag %0d, %s: %0d values wrong, the first %s", line_tag[position],
                       zero_used == ALL_ZERO ? "seeding" : $sformatf("ZERO_BINS %0d", zero_used), value_misses,
                       first_miss));
      else
        $display("[%0.3f ns] line tag %0d out whole, %s", $realtime, line_tag[position],
                 zero_used == ALL_ZERO ? "all bins zero" : $sformatf("bins below %0d zero", zero_used));
      lines_received++;
      position++;
      bin_count = 0;
    end
  endtask

  // camera stream
  int since_start = START_CYCLES;
  int frame_tag = 0;
  int epoch = 0;

  function automatic logic [23:0] header(int target, int address, int length);
    return {target[1:0], 4'b0, address[8:0], length[8:0]};
  endfunction

  function automatic logic [23:0] pixel_pair(int pair, bit impulse);
    logic [11:0] pixels [2];
    for (int half = 0; half < 2; half++) begin
      pixels[half] = 12'(((2 * pair + half) * 13 + epoch * 29) % 96);
      if (impulse && 2 * pair + half == IMPULSE_PIXEL) pixels[half] += 12'(IMPULSE_LEVEL);
    end
    return {pixels[1], pixels[0]};
  endfunction

  task automatic drive(logic [23:0] word, logic line_valid);
    @(negedge cam_clk);
    cam_pixel = word;
    cam_line_valid = line_valid;
    since_start++;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive('0, 1'b0);
  endtask

  task automatic wait_start();
    if (since_start < START_CYCLES) idle(START_CYCLES - since_start);
    since_start = 0;
  endtask

  task automatic set_frame(logic level);
    drive('0, 1'b0);
    cam_frame_valid = level;
    if (level) frame_tag = 0;
  endtask

  task automatic send_packet(logic [23:0] words [$]);
    since_start = 0;
    foreach (words[i]) drive(words[i], 1'b1);
    drive('0, 1'b0);
  endtask

  task automatic send_two_words(logic [23:0] first, logic [23:0] second);
    logic [23:0] words [$];
    words = {};
    words.push_back(first);
    words.push_back(second);
    send_packet(words);
  endtask

  task automatic send_zero_bins(int count);
    $display("[%0.3f ns] packet ZERO_BINS %0d", $realtime, count);
    send_two_words(header(TARGET_CORE, ZERO_BINS, 1), 24'(count));
  endtask

  // Queue the line as owed, then send its pairs. A burst that is no line is sent with owed clear.
  task automatic send_line(bit impulse, int zero, bit owed = 1'b1, bit may_drop = 1'b0);
    int entry;
    wait_start();
    entry = lines_owed;
    if (owed) begin
      if (entry >= LINE_LIMIT) begin
        fail("too many lines for the bench");
        return;
      end
      line_tag[entry] = frame_tag;
      line_zero[entry] = impulse ? zero : ALL_ZERO;
      line_may_drop[entry] = may_drop;
      line_resets[entry] = core_resets;
      line_sent[entry] = core_cycle + 1000000;
      lines_owed++;
      $display("[%0.3f ns] line tag %0d sent%s", $realtime, frame_tag, impulse ? "" : ", seeding");
    end else begin
      $display("[%0.3f ns] burst of %0d pairs sent, which must not come out", $realtime, PAIRS);
    end
    frame_tag++;
    for (int pair = 0; pair < PAIRS; pair++) drive(pixel_pair(pair, impulse), 1'b1);
    @(posedge cam_clk);
    if (owed) line_sent[entry] = core_cycle;
    drive('0, 1'b0);
  endtask

  // Wait for every owed line, and report those that never came.
  task automatic drain();
    longint start;
    longint waited;
    start = core_cycle;
    waited = 0;
    while ((position < lines_owed || bin_count != 0) && waited < DRAIN_CYCLES) begin
      @(posedge core_clk);
      waited = core_cycle - (last_bin_cycle > start ? last_bin_cycle : start);
    end
    repeat (20) @(posedge core_clk);
    if (bin_count != 0 && line_matched) begin
      fail($sformatf("line tag %0d stopped after %0d bins", line_tag[position], bin_count));
      position++;
    end
    bin_count = 0;
    while (position < lines_owed) begin
      if (line_may_drop[position]) lines_dropped++;
      else fail($sformatf("line tag %0d never arrived", line_tag[position]));
      position++;
    end
  endtask

  // Take the cam domain through a reset with its inputs low. The levels given are those that edge R
  // samples, and the task returns after R, so the next word is sampled on R + 1.
  task automatic cam_reset(logic [23:0] word, logic line_valid, logic frame_valid);
    @(negedge cam_clk);
    #(CAM_HALF_NS * 0.27);
    cam_rst_n = 1'b0;
    cam_pixel = '0;
    cam_line_valid = 1'b0;
    cam_frame_valid = 1'b0;
    $display("[%0.3f ns] cam reset", $realtime);
    repeat (RESET_CYCLES - 1) @(posedge cam_clk);
    if (test_mode) begin
      drive(word, line_valid);
      cam_frame_valid = frame_valid;
      @(posedge cam_clk);
      #(CAM_HALF_NS * 0.25);
      cam_rst_n = 1'b1;
    end else begin
      @(posedge cam_clk);
      #(CAM_HALF_NS * 0.25);
      cam_rst_n = 1'b1;
      repeat (SYNC_STAGES - 1) @(posedge cam_clk);
      drive(word, line_valid);
      cam_frame_valid = frame_valid;

      // step past R, so that the edge monitor has seen it
      @(posedge cam_clk);
      #(1.0);
    end
    $display("[%0.3f ns] cam reset released", $realtime);
    epoch++;
    if (frame_valid) frame_tag = 0;
  endtask

  // check where the stimulus put the first rise, once the edge after the last drive has sampled it
  task automatic expect_rise(string signal, ref int found, input int wanted);
    @(posedge cam_clk);
    #(1.0);
    if (found != wanted && wanted < 0) fail($sformatf("%s rose on R + %0d, the case needs no rise", signal, found));
    else if (found != wanted) fail($sformatf("%s rose on R + %0d, the case needs R + %0d", signal, found, wanted));
  endtask

  // a seeding line, then a line that shows ZERO_BINS
  task automatic frame_of_two(int zero);
    send_line(1'b0, 0);
    send_line(1'b1, zero);
    idle(4);
    set_frame(1'b0);
  endtask

  // Set ZERO_BINS well ahead of the case, and wait for the last case's lines.
  task automatic begin_case(string name, int zero);
    wait_start();
    send_zero_bins(zero);
    drain();
    case_name = name;
    $display("[%0.3f ns] %s, ZERO_BINS %0d", $realtime, name, zero);
  endtask

  // load PHASE, DISP and the core registers
  task automatic configure();
    logic [23:0] words [$];

    // ZERO_BINS 20 and MEAN_ENABLE 0, with x(n) = n
    words = {};
    words.push_back(header(TARGET_CORE, 0, 10));
    foreach (CORE_WORDS[i]) words.push_back(CORE_WORDS[i]);
    wait_start();
    send_packet(words);

    // every phase passes its reference pixel with weight 1.0 (tap 2 of 6, 10 bits, 8 fraction bits)
    words = {};
    words.push_back(header(TARGET_PHASE, 0, 192));
    repeat (64) begin
      words.push_back(24'h000000);
      words.push_back(24'h000010);
      words.push_back(24'h000000);
    end
    wait_start();
    send_packet(words);

    // phasors of 1.0 (32767) with no imaginary part
    for (int part = 0; part < 4; part++) begin
      words = {};
      words.push_back(header(TARGET_DISP, 128 * part, 384));
      repeat (128) begin
        words.push_back(24'h007fff);
        words.push_back(24'h7fff00);
        words.push_back(24'h000000);
      end
      wait_start();
      send_packet(words);
    end
    $display("[%0.3f ns] PHASE, DISP and the core registers loaded", $realtime);
  endtask

  // A core reset during a line's writes, with bin_ready low across it until the first cycle after it
  task automatic core_reset_during_line(int delay);
    repeat (delay) @(posedge core_clk);
    @(negedge core_clk);
    bin_ready = 1'b0;
    repeat (30) @(posedge core_clk);
    #(period_ns * 0.37);
    core_rst_n = 1'b0;
    $display("[%0.3f ns] core reset with bin_valid %b and bin_ready low", $realtime, bin_valid);
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(period_ns * 0.21);
    core_rst_n = 1'b1;

    // raise bin_ready for the first cycle after the logic leaves reset
    if (!test_mode) repeat (SYNC_STAGES) @(posedge core_clk);
    @(negedge core_clk);
    bin_ready = 1'b1;
  endtask

  initial begin : stimulus
    int first_checks;
    for (int i = 0; i < LINE_LIMIT; i++) begin
      line_tag[i] = -1;
      line_zero[i] = 0;
      line_may_drop[i] = 1'b0;
      line_resets[i] = 0;
      line_sent[i] = 0;
    end
    void'($value$plusargs("mode=%s", mode));
    if (mode == "test") begin
      test_mode = 1'b1;
    end else if (mode != "func") begin
      fail($sformatf("unknown +mode=%s, use func or test", mode));
      finish_test();
    end
    $display("release edges: %s mode, core_clk %0.3f ns, cam_clk %0.3f ns", mode, period_ns, 2.0 * CAM_HALF_NS);

    // Assert the power-up resets after time zero, so that in test mode their edge reaches every flop.
    #(1.0);
    cam_rst_n = 1'b0;
    core_rst_n = 1'b0;

    // release them apart
    repeat (12) @(posedge cam_clk);
    #(CAM_HALF_NS * 0.4);
    cam_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    repeat (8) @(posedge cam_clk);
    configure();

    begin_case("packet header on R + 1", 20);
    cam_reset('0, 1'b0, 1'b0);
    send_zero_bins(100);
    expect_rise("cam_line_valid", line_rise_offset, 1);
    set_frame(1'b1);
    frame_of_two(100);

    // A header that promises two data words, with one sent, is dropped, so the seeding line behind
    // it is dropped at the writer until RESUME. That line still seeds the background.
    begin_case("short packet header on R + 1", 20);
    cam_reset('0, 1'b0, 1'b0);
    send_two_words(header(TARGET_CORE, ZERO_BINS, 2), 24'd200);
    expect_rise("cam_line_valid", line_rise_offset, 1);
    set_frame(1'b1);
    idle(8);
    send_line(1'b0, 0, 1'b0);
    idle(4);
    set_frame(1'b0);
    wait_start();
    $display("[%0.3f ns] packet RESUME", $realtime);
    send_two_words(header(TARGET_CAM, 1, 1), 24'd2);
    set_frame(1'b1);
    idle(8);
    send_line(1'b1, 20);
    idle(4);
    set_frame(1'b0);

    begin_case("frame rise on R + 1", 64);
    cam_reset('0, 1'b0, 1'b0);
    set_frame(1'b1);
    expect_rise("cam_frame_valid", frame_rise_offset, 1);
    idle(8);
    frame_of_two(64);

    // A burst already running at the release is no packet, so ZERO_BINS stays as it was.
    begin_case("packet burst high at R", 120);
    cam_reset(header(TARGET_CORE, ZERO_BINS, 1), 1'b1, 1'b0);
    if (!line_high_at_release) fail("cam_line_valid was not high on R");
    since_start = 0;
    drive(24'd300, 1'b1);
    drive('0, 1'b0);
    expect_rise("cam_line_valid", line_rise_offset, -1);
    set_frame(1'b1);
    frame_of_two(120);

    // A frame already high at the release has no lines, and the next frame counts from tag 0. Its
    // first line repeats the burst, so it comes out as zeros whether or not the burst seeded the
    // background.
    begin_case("frame high at R", 72);
    cam_reset('0, 1'b0, 1'b1);
    if (!frame_high_at_release) fail("cam_frame_valid was not high on R");
    idle(8);
    send_line(1'b0, 0, 1'b0);
    expect_rise("cam_frame_valid", frame_rise_offset, -1);
    idle(4);
    set_frame(1'b0);
    idle(8);
    set_frame(1'b1);
    frame_of_two(72);

    begin_case("packet header on R + 2", 20);
    cam_reset('0, 1'b0, 1'b0);
    idle(1);
    send_zero_bins(50);
    expect_rise("cam_line_valid", line_rise_offset, 2);
    set_frame(1'b1);
    frame_of_two(50);

    begin_case("frame rise on R + 2", 36);
    cam_reset('0, 1'b0, 1'b0);
    idle(1);
    set_frame(1'b1);
    expect_rise("cam_frame_valid", frame_rise_offset, 2);
    idle(8);
    frame_of_two(36);

    // Lines 1 and 2 are in the core at the reset. Line 3 is being written and must come out after
    // it with the default registers, as must line 4.
    begin_case("core reset alone", 50);
    first_checks = first_after_checks;
    set_frame(1'b1);
    idle(8);
    send_line(1'b1, 50);
    send_line(1'b1, 50, 1'b1, 1'b1);
    send_line(1'b1, 50, 1'b1, 1'b1);
    fork
      send_line(1'b1, DEFAULT_ZERO);
      core_reset_during_line(570);
    join
    send_line(1'b1, DEFAULT_ZERO);
    idle(4);
    set_frame(1'b0);
    drain();
    if (first_after_checks != first_checks + 1)
      fail($sformatf("%0d first cycles after a core reset checked, expected 1", first_after_checks - first_checks));
    finish_test();
  end

  // watchdog
  initial begin : time_limit
    #(4_000_000.0);
    fail("time limit reached");
    finish_test();
  end

  task automatic finish_test();
    if (finished) return;
    finished = 1'b1;
    case_name = "end";
    $display("[%0.3f ns] %0d lines received, %0d dropped where allowed, %0d core resets after power-up",
             $realtime, lines_received, lines_dropped, core_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
