// Packets and resets at the line reader

// Set the precision here, because a netlist run reads the cell models first and their 10 ps
// precision would carry over, moving the clock edges off the times that the cases compute.
`timescale 1ns/1ps

module packet_reset_tb;

  localparam int PAIRS         = 512;
  localparam int SYNC_STAGES   = 3;
  localparam int RESET_CYCLES  = 6;
  localparam int LINE_LIMIT    = 4096;
  localparam int DRAIN_CYCLES  = 9000;
  localparam int ERRORS_SHOWN  = 20;
  localparam real CAM_HALF_NS   = 8.333;
  localparam real CAM_OFFSET_NS = 3.141;

  // packet targets and register addresses
  localparam int TARGET_CAM   = 0;
  localparam int TARGET_CORE  = 1;
  localparam int TARGET_PHASE = 2;
  localparam int TARGET_DISP  = 3;
  localparam int CONTROL      = 1;
  localparam int RESEED       = 1;
  localparam int ZERO_BINS    = 8;
  localparam int DEFAULT_ZERO = 8;
  localparam int CONFIG_ZERO  = 20;
  localparam logic [23:0] CORE_WORDS [10] = '{24'd0, 24'd0, 24'd0, 24'd4096, 24'd0, 24'd0, 24'd0, 24'd0,
                                             24'(CONFIG_ZERO), 24'd0};

  // Each impulse line is the epoch's baseline with one bright pixel. With the configured tables its
  // spectrum is flat, and every bin k at or above ZERO_BINS lies in the band below. A DISP entry of
  // zero phasors on the bright sample gives a line whose bins are all zero.
  localparam int IMPULSE_LEVEL = 4000;
  localparam int BIN_LOW       = 10240;
  localparam int BIN_HIGH      = 14336;
  localparam int NO_IMPULSE    = -1;
  localparam int DISP_ENTRIES  = 512;
  localparam int DISP_PACKET   = 128;
  localparam int QUARTER_PIXEL [4] = '{45, 301, 557, 813};
  localparam int FIRST_PIXEL   = 0;
  localparam int LAST_PIXEL    = 255;

  // expected values and fates of a line
  localparam int NO_VALUE = -2;
  localparam int ALL_ZERO = -1;
  localparam int ARRIVES  = 0;
  localparam int MAY_DROP = 1;
  localparam int LOST     = 2;

  // ZERO_BINS values of the cases
  localparam int R25_VALUE  = 40;
  localparam int TAIL_VALUE [2] = '{72, 104};
  localparam int SWEEP_VALUE [3] = '{16, 48, 80};
  localparam int TAKEN_VALUE  = 64;
  localparam int WAITING_VALUE = 96;
  localparam int OFFERED_VALUE = 128;

  // Cam reset sweep. A packet that waits behind a full line is read about 500 cam cycles after its
  // last word, so the sweep runs past the end of its read.
  localparam int SWEEP_END = 520;

  // Resets placed after a packet's last word: well after the take and well before a read that
  // waits behind a line, and about 40 core cycles into a DISP packet's read when nothing is ahead.
  // DISP is written at most one entry a cycle, so entry 0 is written before that reset and entry
  // 127 after it.
  localparam int WAIT_DELAY = 100;
  localparam int READ_DELAY = 27;

  // Cut window. Edge 0 is the cam_clk edge that samples a packet's last word, and edge n the first
  // one that samples cam_rst_n low. The writer raises full on edge 7, and the reader takes the half
  // on the third core edge counted from the first one that samples full high. In functional mode
  // the reset clears full on edge n + 2, so the packet is lost up to n = 5 at any phase. In test mode
  // it clears full at once, so n = 8 keeps the packet only if a core edge came between edge 7 and
  // the fall. Release 1.3's own figures count whole cam cycles from the last word on the pins.
  localparam int FULL_EDGE     = 7;
  localparam int TAKE_EDGE     = 3;
  localparam int CUT_LOST_FUNC = 5;
  localparam int CUT_LOST_TEST = 7;
  localparam int CUT_BAND_TEST = 8;

  // Fall of cam_rst_n in the long sweep, as a fraction of a cam cycle after edge n - 1, and the
  // phases and edges of the short sweeps
  localparam real SWEEP_PHASE      = 0.635;
  localparam int  PHASE_PERCENT [5] = '{5, 25, 50, 75, 95};
  localparam int  PHASE_FIRST_EDGE = 3;
  localparam int  PHASE_LAST_EDGE  = 11;

  // Edges closer than the margin are taken as a race. A packet for the take cases is held back
  // until edge 7 lies at least ALIGN_PS from every core edge, so that its take edge is known.
  localparam longint EDGE_MARGIN_PS = 100;
  localparam longint ALIGN_PS       = 800;

  // R29: cam reset and core release for a packet offered while the core is held, in cam cycles
  // after edge 0. The sweep moves the fall in thirds of a cam cycle across the last core edge that
  // can still see full.
  localparam int HELD_FALL_EDGE   = 20;
  localparam int HELD_RISE_CYCLES = 40;
  localparam int EARLY_RISE_CYCLES = 10;
  localparam int EARLY_FALL_EDGE  = 40;
  localparam int HELD_SWEEP_RISE  = 30;
  localparam int HELD_SWEEP_STEPS = 6;
  localparam real RISE_PHASE      = 0.21;

  // R31: core resets that reach the reader's logic from two core cycles before the take to five
  // after it. core_rst_n falls 0.87 of a core cycle after an edge.
  localparam int  TAKE_FIRST  = -2;
  localparam int  TAKE_LAST   = 5;
  localparam int  TAKE_BAND   = 2;
  localparam real FALL_PHASE  = 0.87;
  localparam int  TAKE_IDLE   = 24;

  // outcomes of a packet at a reset
  localparam int OUTCOME_NONE   = -1;
  localparam int OUTCOME_LOST   = 0;
  localparam int OUTCOME_KEPT   = 1;
  localparam int OUTCOME_EITHER = 2;

  // Reads packed together behind a stall. Holding the port after PACK_BINS bins of the first line
  // stops the second line's read until the third line is offered, so the third line's read follows
  // the second's directly. Its tail then passes the dispersion stage while the second line's last
  // bins leave, and a hold on those bins can keep it there with its half already released. The hold
  // starts in the middle of the third line's read and is moved from TAIL_FIRST bins on, until
  // TAIL_BEYOND points after the first at which a new line finds the half free.
  localparam int PACK_BINS      = 100;
  localparam int MID_READ_BINS  = 400;
  localparam int TAIL_FIRST     = 470;
  localparam int TAIL_LAST      = 500;
  localparam int TAIL_BEYOND    = 6;
  localparam int TAIL_INSIDE    = 2;

  typedef logic [23:0] words_t [$];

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
  int     sweep_step = 1;
  int     start_cycles = 544;
  int     errors = 0;
  bit     finished = 1'b0;
  string  case_name = "setup";

  // r131 judges by the edges above, r13 by release 1.3's statements
  string  rules = "r131";
  bit     release13_rules = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("[%0.3f ns] ERROR %s: %s", $realtime, case_name, message);
  endfunction

  // clock edges in ps, as the clock blocks place them
  localparam longint CAM_OFFSET_PS = longint'(CAM_OFFSET_NS * 1000.0);
  localparam longint CAM_HALF_PS   = longint'(CAM_HALF_NS * 1000.0);
  localparam longint CAM_PERIOD_PS = 2 * CAM_HALF_PS;

  // Take the time into a real first, because Verilator rounds $realtime to whole ns inside a cast.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic longint core_period_ps();
    return longint'(period_ns * 1000.0);
  endfunction

  function automatic longint cam_rise(longint index);
    return CAM_OFFSET_PS + (2 * index - 1) * CAM_HALF_PS;
  endfunction

  function automatic longint cam_index_after(longint time_ps);
    return (time_ps - CAM_OFFSET_PS + CAM_HALF_PS) / CAM_PERIOD_PS + 1;
  endfunction

  function automatic longint cam_fall_after(longint time_ps);
    if (time_ps < CAM_OFFSET_PS + CAM_PERIOD_PS) return CAM_OFFSET_PS + CAM_PERIOD_PS;
    return CAM_OFFSET_PS + ((time_ps - CAM_OFFSET_PS) / CAM_PERIOD_PS + 1) * CAM_PERIOD_PS;
  endfunction

  function automatic longint core_rise(longint index);
    return ((2 * index - 1) * core_period_ps() + 1) / 2;
  endfunction

  function automatic longint core_index_after(longint time_ps);
    longint index;
    index = time_ps / core_period_ps();
    if (index < 1) index = 1;
    while (index > 1 && core_rise(index - 1) > time_ps) index--;
    while (core_rise(index) <= time_ps) index++;
    return index;
  endfunction

  // distance from a time to the nearest core edge
  function automatic longint core_gap(longint time_ps);
    longint next;
    longint earlier;
    next = core_index_after(time_ps);
    earlier = next > 1 ? time_ps - core_rise(next - 1) : core_period_ps();
    return core_rise(next) - time_ps < earlier ? core_rise(next) - time_ps : earlier;
  endfunction

  function automatic string outcome_name(int outcome);
    if (outcome == OUTCOME_LOST) return "lost";
    if (outcome == OUTCOME_KEPT) return "kept";
    if (outcome == OUTCOME_EITHER) return "lost or kept";
    return "unknown";
  endfunction

  // Judge a packet's outcome against the rules in force. A point with no outcome fails.
  function automatic void judge_outcome(string point, int expected, int observed);
    $display("[%0.3f ns] %s: packet %s, %s rules give %s", $realtime, point, outcome_name(observed), rules,
             outcome_name(expected));
    if (observed != OUTCOME_LOST && observed != OUTCOME_KEPT)
      fail($sformatf("%s: the line showed neither outcome", point));
    else if (expected != OUTCOME_EITHER && observed != expected)
      fail($sformatf("%s: packet %s, the %s rules give %s", point, outcome_name(observed), rules,
                     outcome_name(expected)));
  endfunction

  // whole cam cycles from the last word on the pins, half a cycle before edge 0, to the fall
  function automatic longint pins_cycles(longint first_edge, longint fall_ps);
    return (fall_ps - (cam_rise(first_edge) - CAM_HALF_PS)) / CAM_PERIOD_PS;
  endfunction

  // outcome of a packet whose edge 0 is first_edge at a cam reset falling at fall_ps
  function automatic int cut_expect(longint first_edge, longint fall_ps);
    longint edge_number;
    longint full_ps;
    edge_number = cam_index_after(fall_ps) - first_edge;
    if (release13_rules) begin
      if (pins_cycles(first_edge, fall_ps) <= (test_mode ? CUT_LOST_TEST : CUT_LOST_FUNC)) return OUTCOME_LOST;
      return OUTCOME_KEPT;
    end
    if (!test_mode) return edge_number <= CUT_LOST_FUNC ? OUTCOME_LOST : OUTCOME_KEPT;
    if (edge_number <= CUT_LOST_TEST) return OUTCOME_LOST;
    if (edge_number > CUT_BAND_TEST) return OUTCOME_KEPT;

    // edge 8 in test mode: was full sampled by a core edge before the fall
    full_ps = cam_rise(first_edge + FULL_EDGE);
    if (core_rise(core_index_after(full_ps + EDGE_MARGIN_PS)) < fall_ps - EDGE_MARGIN_PS) return OUTCOME_KEPT;
    if (core_rise(core_index_after(full_ps - EDGE_MARGIN_PS)) > fall_ps + EDGE_MARGIN_PS) return OUTCOME_LOST;
    return OUTCOME_EITHER;
  endfunction

  // Outcome of a packet offered while the core is held, at a cam reset falling at fall_ps and a
  // core release at rise_ps. The packet is kept if the first core edge out of reset sees full.
  function automatic int held_expect(longint fall_ps, longint rise_ps);
    longint sample_ps;
    longint clear_ps;
    if (release13_rules) return OUTCOME_KEPT;
    sample_ps = core_rise(core_index_after(rise_ps) + (test_mode ? 0 : SYNC_STAGES));
    clear_ps = test_mode ? fall_ps : cam_rise(cam_index_after(fall_ps) + SYNC_STAGES - 1);
    if (sample_ps < clear_ps - EDGE_MARGIN_PS) return OUTCOME_KEPT;
    if (sample_ps > clear_ps + EDGE_MARGIN_PS) return OUTCOME_LOST;
    return OUTCOME_EITHER;
  endfunction

  // outcome of a taken packet at a core reset that reaches the reader's logic at reach_ps
  function automatic int take_expect(longint take_ps, longint reach_ps);
    longint cycles;
    if (reach_ps < take_ps) return OUTCOME_KEPT;
    if (release13_rules) return OUTCOME_LOST;
    cycles = (reach_ps - take_ps + core_period_ps() - 1) / core_period_ps();
    return cycles <= TAKE_BAND ? OUTCOME_EITHER : OUTCOME_LOST;
  endfunction

  function automatic logic [9:0] rev10(int value);
    logic [9:0] forward;
    logic [9:0] reversed;
    forward = value[9:0];
    for (int i = 0; i < 10; i++) reversed[i] = forward[9 - i];
    return reversed;
  endfunction

  function automatic string describe(int zero);
    if (zero == ALL_ZERO) return "all bins zero";
    if (zero == NO_VALUE) return "nothing";
    return $sformatf("bins below %0d zero", zero);
  endfunction

  // clocks with edges placed from the start
  initial begin : core_clock
    longint edge_count;
    longint period_ps;
    edge_count = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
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

  // expected lines
  int     line_tag    [LINE_LIMIT];
  int     line_zero_a [LINE_LIMIT];
  int     line_zero_b [LINE_LIMIT];
  int     line_fate   [LINE_LIMIT];
  int     line_result [LINE_LIMIT];
  longint line_sent   [LINE_LIMIT];
  int     lines_owed = 0;
  int     last_entry = -1;
  int     position = 0;
  int     bin_count = 0;
  bit     line_matched = 1'b0;
  int     misses [2];
  string  first_miss [2];
  int     lines_received = 0;
  int     lines_dropped = 0;
  longint last_bin_cycle = 0;
  bit     quiet = 1'b0;

  // Core side, followed from the port
  logic [SYNC_STAGES-1:0] core_sync = '1;
  bit     armed = 1'b0;
  bit     core_held = 1'b0;
  bit     first_after = 1'b0;
  int     core_resets = 0;
  longint core_cycle = 0;
  bit     held = 1'b0;
  logic [15:0] held_value = '0;
  logic [8:0]  held_index = '0;
  logic [15:0] held_tag = '0;

  // Check that the edges lie where the timing functions put them.
  longint cam_edges = 0;
  bit     checking_clocks = 1'b1;

  always @(posedge cam_clk) begin : cam_edge_check
    cam_edges++;
    if (checking_clocks && now_ps() != cam_rise(cam_edges)) begin
      fail($sformatf("cam_clk edge %0d at %0d ps, expected %0d ps", cam_edges, now_ps(), cam_rise(cam_edges)));
      checking_clocks = 1'b0;
    end
  end

  always @(posedge core_clk) begin : monitor
    bit held_now;
    core_cycle++;
    if (checking_clocks && now_ps() != core_rise(core_cycle)) begin
      fail($sformatf("core_clk edge %0d at %0d ps, expected %0d ps", core_cycle, now_ps(), core_rise(core_cycle)));
      checking_clocks = 1'b0;
    end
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
    end else if (core_held || first_after) begin
      if (bin_valid !== 1'b0) fail($sformatf("bin_valid %b while the core is in reset or just out of it", bin_valid));
      held = 1'b0;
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

  // Bin port hold. With hold_entry set, bin_ready falls once that many bins of the line are taken.
  int hold_entry = -1;
  int hold_count = 0;

  always @(negedge core_clk) begin : ready_drive
    bin_ready <= !(hold_entry >= 0 && position == hold_entry && bin_count >= hold_count);
  end

  task automatic cut_line();
    if (bin_count != 0 && !line_matched) begin
      bin_count = 0;
    end else if (bin_count != 0 && position < lines_owed) begin
      if (line_fate[position] == ARRIVES)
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
      if (line_fate[position] == ARRIVES) begin
        fail($sformatf("line tag %0d missing, tag %0d arrived", line_tag[position], tag));
      end else if (!quiet) begin
        $display("[%0.3f ns] line tag %0d dropped, which is allowed here", $realtime, line_tag[position]);
      end
      lines_dropped++;
      position++;
    end
    line_matched = position < lines_owed;
    if (!line_matched) begin
      fail($sformatf("unexpected line with tag %0d", tag));
      return;
    end
    if (line_fate[position] == LOST) fail($sformatf("line tag %0d came out, but it must be lost", tag));
    if (core_cycle < line_sent[position])
      fail($sformatf("line tag %0d arrived before its last pair was sent", tag));
    misses = '{0, 0};
    first_miss = '{"", ""};
  endtask

  function automatic bit bin_fits(int zero, int index, int value);
    if (zero == NO_VALUE) return 1'b0;
    if (zero == ALL_ZERO || index < zero) return value == 0;
    return value >= BIN_LOW && value < BIN_HIGH;
  endfunction

  task automatic take_bin();
    logic [9:0] index;
    int         value;
    int         zero [2];
    last_bin_cycle = core_cycle;
    if ($isunknown({bin_value, bin_index, bin_tag})) fail("bin fields unknown");
    if (bin_count == 0) start_line();

    // the rest of a line that nobody owed
    if (!line_matched) begin
      bin_count = (bin_count + 1) % PAIRS;
      return;
    end

    // check index, tag and value against both expectations
    index = rev10(2 * bin_count);
    value = int'(bin_value);
    if (bin_index !== index[8:0])
      fail($sformatf("line tag %0d: bin %0d arrived as index %0d, expected %0d", line_tag[position], bin_count,
                     bin_index, index));
    if (int'(bin_tag) != line_tag[position])
      fail($sformatf("line tag %0d: tag changed to %0d at bin %0d", line_tag[position], bin_tag, bin_count));
    zero = '{line_zero_a[position], line_zero_b[position]};
    for (int choice = 0; choice < 2; choice++) begin
      if (!bin_fits(zero[choice], int'(index), value)) begin
        if (misses[choice] == 0) first_miss[choice] = $sformatf("index %0d is %0d", index, value);
        misses[choice]++;
      end
    end

    // line complete
    bin_count++;
    if (bin_count == PAIRS) begin
      if (misses[0] == 0) begin
        line_result[position] = 0;
      end else if (zero[1] != NO_VALUE && misses[1] == 0) begin
        line_result[position] = 1;
      end else begin
        line_result[position] = 2;
        fail($sformatf("line tag %0d, expected %s%s: %0d values wrong, the first %s", line_tag[position],
                       describe(zero[0]), zero[1] == NO_VALUE ? "" : $sformatf(" or %s", describe(zero[1])),
                       misses[0], first_miss[0]));
      end
      if (!quiet && line_result[position] < 2)
        $display("[%0.3f ns] line tag %0d out whole, %s", $realtime, line_tag[position],
                 describe(zero[line_result[position]]));
      lines_received++;
      position++;
      bin_count = 0;
    end
  endtask

  // the value that a line showed, or NO_VALUE
  function automatic int shown(int entry);
    if (entry < 0 || line_result[entry] < 0 || line_result[entry] > 1) return NO_VALUE;
    return line_result[entry] == 0 ? line_zero_a[entry] : line_zero_b[entry];
  endfunction

  // camera stream
  int since_start = 544;
  int frame_tag = 0;
  int epoch = 0;
  int zero_now = DEFAULT_ZERO;

  function automatic logic [23:0] header(int target, int address, int length);
    return {target[1:0], 4'b0, address[8:0], length[8:0]};
  endfunction

  function automatic logic [23:0] pixel_pair(int pair, int bright);
    logic [11:0] pixels [2];
    for (int half = 0; half < 2; half++) begin
      pixels[half] = 12'(((2 * pair + half) * 13 + epoch * 29) % 96);
      if (2 * pair + half == bright) pixels[half] += 12'(IMPULSE_LEVEL);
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
    if (since_start < start_cycles) idle(start_cycles - since_start);
    since_start = 0;
  endtask

  task automatic set_frame(logic level);
    drive('0, 1'b0);
    cam_frame_valid = level;
    if (level) frame_tag = 0;
  endtask

  // Start a packet and leave its last word on the pins. packet_edge is the index of its edge 0.
  longint packet_edge = 0;

  task automatic send_words(logic [23:0] words [$]);
    wait_start();
    foreach (words[i]) drive(words[i], 1'b1);
    packet_edge = cam_index_after(now_ps());
  endtask

  // the same, started once edge 7 falls clear of every core edge
  task automatic send_aligned(logic [23:0] words [$]);
    longint last_pins;
    wait_start();
    last_pins = cam_fall_after(now_ps()) + (words.size() - 1) * CAM_PERIOD_PS;
    while (core_gap(cam_rise(cam_index_after(last_pins) + FULL_EDGE)) < ALIGN_PS) begin
      idle(1);
      last_pins = cam_fall_after(now_ps()) + (words.size() - 1) * CAM_PERIOD_PS;
    end
    since_start = 0;
    foreach (words[i]) drive(words[i], 1'b1);
    packet_edge = cam_index_after(now_ps());
  endtask

  task automatic send_packet(logic [23:0] words [$]);
    send_words(words);
    drive('0, 1'b0);
  endtask

  function automatic words_t register_words(int address, int value);
    words_t words;
    words.push_back(header(TARGET_CORE, address, 1));
    words.push_back(24'(value));
    return words;
  endfunction

  task automatic send_zero_bins(int value);
    words_t words;
    words = register_words(ZERO_BINS, value);
    $display("[%0.3f ns] packet ZERO_BINS %0d", $realtime, value);
    send_packet(words);
  endtask

  task automatic set_zero_bins(int value);
    send_zero_bins(value);
    zero_now = value;
  endtask

  task automatic send_reseed();
    words_t words;
    words = {};
    words.push_back(header(TARGET_CAM, CONTROL, 1));
    words.push_back(24'(RESEED));
    $display("[%0.3f ns] packet RESEED", $realtime);
    send_packet(words);
  endtask

  // DISP entries of phasor 1.0 (32767) with no imaginary part, or of zero
  function automatic words_t disp_words(int first, int entries, bit unity);
    words_t words;
    words.push_back(header(TARGET_DISP, first, 3 * entries));
    repeat (entries) begin
      words.push_back(unity ? 24'h007fff : 24'h000000);
      words.push_back(unity ? 24'h7fff00 : 24'h000000);
      words.push_back(24'h000000);
    end
    return words;
  endfunction

  task automatic load_disp(bit unity);
    words_t words;
    for (int part = 0; part < DISP_ENTRIES / DISP_PACKET; part++) begin
      words = disp_words(DISP_PACKET * part, DISP_PACKET, unity);
      send_packet(words);
    end
    $display("[%0.3f ns] DISP loaded with %s", $realtime, unity ? "unit phasors" : "zero phasors");
  endtask

  // Queue the line, then send its pairs. The line must show one of the two values given.
  task automatic send_line(int bright, int zero_a, int zero_b = NO_VALUE, int fate = ARRIVES);
    int entry;
    wait_start();
    entry = lines_owed;
    if (entry >= LINE_LIMIT) begin
      fail("too many lines for the bench");
      return;
    end
    line_tag[entry] = frame_tag;
    line_zero_a[entry] = zero_a;
    line_zero_b[entry] = zero_b;
    line_fate[entry] = fate;
    line_result[entry] = -1;
    line_sent[entry] = core_cycle + 1000000;
    lines_owed++;
    last_entry = entry;
    if (!quiet)
      $display("[%0.3f ns] line tag %0d sent, %s%s", $realtime, frame_tag,
               bright == NO_IMPULSE ? "no bright pixel" : $sformatf("bright pixel %0d", bright),
               fate == LOST ? ", must be lost" : fate == MAY_DROP ? ", may be dropped" : "");
    frame_tag++;
    for (int pair = 0; pair < PAIRS; pair++) drive(pixel_pair(pair, bright), 1'b1);
    @(posedge cam_clk);
    line_sent[entry] = core_cycle;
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
      if (line_fate[position] == ARRIVES) fail($sformatf("line tag %0d never arrived", line_tag[position]));
      else lines_dropped++;
      position++;
    end
  endtask

  // Wait on the cam side until a line is out or passed over.
  task automatic wait_line(int entry);
    longint start;
    start = core_cycle;
    while (position <= entry && core_cycle - (last_bin_cycle > start ? last_bin_cycle : start) < DRAIN_CYCLES)
      idle(1);
  endtask

  // Assert cam_rst_n the given number of cam cycles after the current word reached the pins, hold
  // it, and return once the cam logic is out of reset and its taken synchronizers have settled.
  task automatic cam_reset(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) drive('0, 1'b0);
    #(CAM_HALF_NS * 0.27);
    cam_reset_hold();
  endtask

  // the same with the fall at a given time, pins idle until then
  task automatic cam_reset_at(longint fall_ps);
    while (cam_fall_after(now_ps()) <= fall_ps) drive('0, 1'b0);
    wait_until(fall_ps);
    cam_reset_hold();
  endtask

  task automatic wait_until(longint time_ps);
    if (time_ps < now_ps()) fail($sformatf("reset placed %0d ps in the past", now_ps() - time_ps));
    else #(real'(time_ps - now_ps()) / 1000.0);
  endtask

  task automatic cam_reset_hold();
    cam_rst_n = 1'b0;
    if (!quiet) $display("[%0.3f ns] cam reset", $realtime);
    drive('0, 1'b0);
    cam_frame_valid = 1'b0;
    repeat (RESET_CYCLES - 1) drive('0, 1'b0);
    @(posedge cam_clk);
    #(CAM_HALF_NS * 0.25);
    cam_rst_n = 1'b1;
    idle(SYNC_STAGES + 8);
    epoch++;
  endtask

  // Assert core_rst_n the given number of cam cycles after the current word reached the pins.
  task automatic core_reset(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) drive('0, 1'b0);
    hold_core_reset();
    if (cycles == 0) drive('0, 1'b0);
    repeat (RESET_CYCLES) @(posedge core_clk);
    release_core_reset();
    pass_lost_lines();
  endtask

  // Lines in the core pipeline at a core reset never start, and a later frame reuses their tags.
  task automatic pass_lost_lines();
    while (position < lines_owed && bin_count == 0 && line_fate[position] == LOST) begin
      $display("[%0.3f ns] line tag %0d lost in the core reset", $realtime, line_tag[position]);
      lines_dropped++;
      position++;
    end
  endtask

  task automatic hold_core_reset();
    @(negedge core_clk);
    #(period_ns * 0.37);
    core_rst_n = 1'b0;
    $display("[%0.3f ns] core reset", $realtime);
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(period_ns * 0.21);
    core_rst_n = 1'b1;
    if (!test_mode) repeat (SYNC_STAGES) @(posedge core_clk);
    repeat (4) @(posedge core_clk);
    $display("[%0.3f ns] core reset released", $realtime);
  endtask

  // Let the hold take more bins, one at a time, so that the pipeline moves about two cycles for each.
  task automatic step_hold(int count);
    longint start;
    while (hold_count < count) begin
      hold_count++;
      start = core_cycle;
      while (bin_count < hold_count && position == hold_entry && core_cycle - start < 200) @(posedge core_clk);
      if (bin_count < hold_count || position != hold_entry)
        fail($sformatf("bin %0d of the held line never came", hold_count));
      repeat (8) @(posedge core_clk);
    end
  endtask

  task automatic wait_held(int entry, int count);
    longint start;
    start = core_cycle;
    while (!(position == entry && bin_count >= count) && position <= entry && core_cycle - start < 20000)
      @(posedge core_clk);
    if (!(position == entry && bin_count >= count)) fail($sformatf("the hold at bin %0d never took effect", count));
    repeat (60) @(posedge core_clk);
  endtask

  function automatic int other_tail(int value);
    return value == TAIL_VALUE[0] ? TAIL_VALUE[1] : TAIL_VALUE[0];
  endfunction

  // wait for the last case's lines
  task automatic begin_case(string name);
    drain();
    case_name = name;
    $display("[%0.3f ns] case: %s", $realtime, name);
  endtask

  // load PHASE, DISP and the core registers
  task automatic configure();
    words_t words;

    // ZERO_BINS 20 and MEAN_ENABLE 0, with x(n) = n
    words = {};
    words.push_back(header(TARGET_CORE, 0, 10));
    foreach (CORE_WORDS[i]) words.push_back(CORE_WORDS[i]);
    send_packet(words);
    zero_now = CONFIG_ZERO;

    // every phase passes its reference pixel with weight 1.0 (tap 2 of 6, 10 bits, 8 fraction bits)
    words = {};
    words.push_back(header(TARGET_PHASE, 0, 192));
    repeat (64) begin
      words.push_back(24'h000000);
      words.push_back(24'h000010);
      words.push_back(24'h000000);
    end
    send_packet(words);
    load_disp(1'b1);
    $display("[%0.3f ns] PHASE, DISP and the core registers loaded", $realtime);
  endtask

  task automatic send_core_words();
    words_t words;
    words = {};
    words.push_back(header(TARGET_CORE, 0, 10));
    foreach (CORE_WORDS[i]) words.push_back(CORE_WORDS[i]);
    send_packet(words);
    zero_now = CONFIG_ZERO;
    $display("[%0.3f ns] core registers loaded", $realtime);
  endtask

  // a frame whose lines each show one quarter of DISP and its first and last entries
  task automatic check_frame(bit seed);
    set_frame(1'b1);
    idle(8);
    if (seed) send_line(NO_IMPULSE, ALL_ZERO);
    foreach (QUARTER_PIXEL[quarter]) send_line(QUARTER_PIXEL[quarter], zero_now);
    send_line(FIRST_PIXEL, zero_now);
    send_line(LAST_PIXEL, zero_now);
    idle(4);
    set_frame(1'b0);
    drain();
  endtask

  // R25: a packet offered behind a line outlives a cam reset 100 cycles after its last word
  task automatic case_r25();
    words_t words;
    int verdict;
    begin_case("packet waiting behind a line, cam reset 100 cycles after its last word");
    set_zero_bins(DEFAULT_ZERO);
    set_frame(1'b1);
    idle(8);
    send_line(NO_IMPULSE, ALL_ZERO);
    send_line(QUARTER_PIXEL[1], DEFAULT_ZERO);
    idle(4);
    set_frame(1'b0);
    words = register_words(ZERO_BINS, R25_VALUE);
    $display("[%0.3f ns] packet ZERO_BINS %0d, cam reset %0d cycles after its last word", $realtime, R25_VALUE,
             WAIT_DELAY);
    send_words(words);
    cam_reset(WAIT_DELAY);
    set_frame(1'b1);
    idle(8);
    send_line(NO_IMPULSE, ALL_ZERO);
    send_line(QUARTER_PIXEL[1], R25_VALUE, DEFAULT_ZERO);
    verdict = last_entry;
    idle(4);
    set_frame(1'b0);
    drain();
    if (line_result[verdict] == 1)
      fail($sformatf("the packet was lost: the next frame ran on ZERO_BINS %0d", DEFAULT_ZERO));
    zero_now = R25_VALUE;
  endtask

  // DISP reloaded in four packets, the last one waiting behind a seeding line at a cam reset
  task automatic case_disp_load();
    words_t words;
    int first;
    begin_case("DISP load in four packets, cam reset while the last one waits");
    set_zero_bins(R25_VALUE);

    // load an old table of zero phasors
    load_disp(1'b0);
    set_frame(1'b1);
    idle(8);
    send_line(QUARTER_PIXEL[3], ALL_ZERO);
    idle(4);
    set_frame(1'b0);

    // load three parts of the new table
    for (int part = 0; part < 3; part++) begin
      words = disp_words(DISP_PACKET * part, DISP_PACKET, 1'b1);
      send_packet(words);
    end

    // The line ahead of the last part seeds the background, so its bins are zero whatever the table.
    send_reseed();
    set_frame(1'b1);
    idle(8);
    send_line(NO_IMPULSE, ALL_ZERO);
    idle(4);
    set_frame(1'b0);
    words = disp_words(DISP_PACKET * 3, DISP_PACKET, 1'b1);
    $display("[%0.3f ns] last DISP packet, cam reset %0d cycles after its last word", $realtime, WAIT_DELAY);
    send_words(words);
    cam_reset(WAIT_DELAY);

    // check that every quarter holds the new phasors
    set_frame(1'b1);
    idle(8);
    send_line(NO_IMPULSE, ALL_ZERO);
    first = lines_owed;
    foreach (QUARTER_PIXEL[quarter]) send_line(QUARTER_PIXEL[quarter], zero_now, ALL_ZERO);
    idle(4);
    set_frame(1'b0);
    drain();
    foreach (QUARTER_PIXEL[quarter]) begin
      if (line_result[first + quarter] == 1)
        fail($sformatf("DISP quarter %0d still holds the old phasors, so the line ran on a mixed table", quarter));
      else if (line_result[first + quarter] == 0)
        $display("[%0.3f ns] DISP quarter %0d holds the new phasors", $realtime, quarter);
    end
  endtask

  // Three lines whose second and third reads run back to back, then a packet behind the third. The
  // bin port is then held in the middle of the third line's read. Returns after the hold is on.
  int tail_line = -1;
  int front_line = -1;

  task automatic tail_setup(int value);
    words_t words;
    int first;
    send_reseed();
    set_frame(1'b1);
    idle(8);
    send_line(NO_IMPULSE, ALL_ZERO);
    first = last_entry;
    hold_entry = first;
    hold_count = PACK_BINS;
    send_line(QUARTER_PIXEL[1], zero_now);
    tail_line = last_entry;
    send_line(QUARTER_PIXEL[2], zero_now);
    front_line = last_entry;
    idle(4);
    set_frame(1'b0);
    idle(32);

    // release the first line's bins, then hold the second's
    hold_entry = tail_line;
    hold_count = MID_READ_BINS;
    wait_line(first);
    repeat (64) @(posedge core_clk);
    words = register_words(ZERO_BINS, value);
    if (!quiet)
      $display("[%0.3f ns] packet ZERO_BINS %0d behind line tag %0d", $realtime, value, line_tag[front_line]);
    send_packet(words);
    wait_held(tail_line, MID_READ_BINS);
  endtask

  task automatic release_hold();
    hold_entry = -1;
    hold_count = 0;
  endtask

  // R28: the line ahead of a taken packet is held in its read across a cam reset, then moved on
  // one bin at a time until a new line finds its half free. That line must run after the packet.
  int tail_first = -1;

  task automatic tail_point(int held_bins, output int outcome);
    int value;
    int old_value;
    int probe;
    old_value = zero_now;
    value = other_tail(zero_now);
    tail_setup(value);
    cam_reset(1);

    // send a seeding line that finds no free half
    set_frame(1'b1);
    idle(8);
    send_line(NO_IMPULSE, ALL_ZERO, NO_VALUE, LOST);
    step_hold(held_bins);
    send_line(QUARTER_PIXEL[0], value, old_value, MAY_DROP);
    probe = last_entry;
    idle(4);
    set_frame(1'b0);
    idle(16);
    release_hold();
    drain();
    zero_now = value;
    outcome = line_result[probe];
    if (outcome == 1)
      fail($sformatf("hold at bin %0d: the new line ran on the old ZERO_BINS, so the waiting packet was lost %s",
                     held_bins, "or applied after it"));
    $display("[%0.3f ns] hold moved to bin %0d: new line %s", $realtime, held_bins,
             outcome == 0 ? $sformatf("ran after the packet (ZERO_BINS %0d)", value) :
             outcome < 0 ? "dropped, no half free" : "wrong");
  endtask

  task automatic case_tail_window();
    int outcome;
    int last_dropped;
    int beyond;
    begin_case("line held in its read, packet waiting behind it, cam reset, new line");
    set_zero_bins(TAIL_VALUE[0]);
    cam_reset(start_cycles);
    last_dropped = -1;
    tail_first = -1;
    beyond = 0;
    quiet = 1'b1;
    for (int held_bins = TAIL_FIRST; held_bins <= TAIL_LAST && beyond < TAIL_BEYOND; held_bins++) begin
      tail_point(held_bins, outcome);
      if (outcome < 0) begin
        last_dropped = held_bins;
        if (tail_first >= 0)
          fail($sformatf("new line dropped at bin %0d after it ran at bin %0d", held_bins, tail_first));
      end else if (tail_first < 0) begin
        tail_first = held_bins;
      end
      if (tail_first >= 0) beyond++;
    end
    quiet = 1'b0;
    if (last_dropped < 0)
      fail($sformatf("the new line found a free half already at bin %0d, so the window was not reached", TAIL_FIRST));
    if (tail_first < 0) begin
      fail($sformatf("the new line never found a free half up to bin %0d", TAIL_LAST));
      tail_first = (TAIL_FIRST + TAIL_LAST) / 2;
    end else begin
      $display("[%0.3f ns] the held line's half is free from bin %0d on", $realtime, tail_first);
    end
  endtask

  // R28 with a packet after the reset: the older packet is applied first
  task automatic case_post_reset_packet();
    words_t words;
    int first_value;
    int second_value;
    int verdict;
    begin_case("packet waiting across a cam reset, then a packet to the same register");
    set_zero_bins(TAIL_VALUE[1]);
    first_value = other_tail(zero_now);
    second_value = SWEEP_VALUE[2];
    tail_setup(first_value);
    cam_reset(1);
    step_hold(tail_first + TAIL_INSIDE);
    words = register_words(ZERO_BINS, second_value);
    $display("[%0.3f ns] packet ZERO_BINS %0d after the reset, ZERO_BINS %0d still waiting", $realtime,
             second_value, first_value);
    send_packet(words);
    idle(32);
    release_hold();
    set_frame(1'b1);
    idle(8);
    send_line(NO_IMPULSE, ALL_ZERO);
    send_line(QUARTER_PIXEL[1], second_value, first_value);
    verdict = last_entry;
    idle(4);
    set_frame(1'b0);
    drain();
    if (line_result[verdict] == 1) fail("the packet sent before the reset was applied after the one sent after it");
    zero_now = second_value;
  endtask

  // two taken packets, one in each half, at a cam reset
  task automatic case_two_waiting();
    words_t words;
    int first_value;
    int second_value;
    int verdict;
    begin_case("two packets waiting, one in each half, at a cam reset");
    set_zero_bins(SWEEP_VALUE[2]);
    first_value = other_tail(zero_now);
    second_value = other_tail(first_value);
    if (second_value == zero_now) second_value = SWEEP_VALUE[0];
    tail_setup(first_value);
    step_hold(tail_first + TAIL_INSIDE);
    words = register_words(ZERO_BINS, second_value);
    $display("[%0.3f ns] packet ZERO_BINS %0d into the freed half, ZERO_BINS %0d waiting", $realtime,
             second_value, first_value);
    send_words(words);
    cam_reset(WAIT_DELAY);
    release_hold();
    set_frame(1'b1);
    idle(8);
    send_line(NO_IMPULSE, ALL_ZERO);
    send_line(QUARTER_PIXEL[1], second_value, first_value);
    verdict = last_entry;
    idle(4);
    set_frame(1'b0);
    drain();
    if (line_result[verdict] == 1) fail("the two packets were applied out of order");
    zero_now = second_value;
  endtask

  // Sweep the cam reset across packets that wait behind a line. Each point's frame carries the line
  // that the packet waits behind and shows what the point before it left in ZERO_BINS. The fall is
  // placed at the given fraction of a cam cycle after edge n - 1, so edge n samples it first.
  int sweep_kept    [SWEEP_END + 1];
  int sweep_expect  [SWEEP_END + 1];
  int sweep_counted [SWEEP_END + 1];

  task automatic cut_sweep(int first, int last, int step, real phase);
    words_t words;
    longint fall_ps;
    int previous_line;
    int judged_point;
    int previous_value;
    int previous_point;
    int value;
    int old_value;
    int last_lost;
    int first_kept;
    int unsure;
    set_zero_bins(SWEEP_VALUE[0]);
    cam_reset(start_cycles);
    for (int point = first; point <= last; point++) begin
      sweep_kept[point] = OUTCOME_NONE;
      sweep_expect[point] = OUTCOME_NONE;
    end
    previous_line = -1;
    judged_point = -1;
    previous_value = NO_VALUE;
    previous_point = -1;
    old_value = zero_now;
    quiet = 1'b1;
    for (int point = first; point <= last + step; point += step) begin
      set_frame(1'b1);
      idle(8);
      send_line(NO_IMPULSE, ALL_ZERO);

      // read the value that the last line showed, which judges the point before last
      if (previous_line >= 0) begin
        wait_line(previous_line);
        if (shown(previous_line) != NO_VALUE) old_value = shown(previous_line);
        if (judged_point >= 0) judge_point(judged_point, previous_line, phase);
      end
      send_line(QUARTER_PIXEL[1], old_value, previous_value);
      idle(4);
      set_frame(1'b0);
      previous_line = last_entry;
      judged_point = previous_point;
      if (point > last) break;

      // pick a value that differs from both that the line may show
      value = SWEEP_VALUE[0];
      foreach (SWEEP_VALUE[choice])
        if (SWEEP_VALUE[choice] != old_value && SWEEP_VALUE[choice] != previous_value) value = SWEEP_VALUE[choice];
      words = register_words(ZERO_BINS, value);
      send_words(words);
      fall_ps = cam_rise(packet_edge + point - 1) + longint'(phase * real'(CAM_PERIOD_PS));
      sweep_expect[point] = cut_expect(packet_edge, fall_ps);
      sweep_counted[point] = int'(pins_cycles(packet_edge, fall_ps));
      if (cam_index_after(fall_ps) - packet_edge != point)
        fail($sformatf("cam reset for edge %0d first sampled on edge %0d", point,
                       cam_index_after(fall_ps) - packet_edge));
      cam_reset_at(fall_ps);
      previous_value = value;
      previous_point = point;
    end
    drain();
    judge_point(judged_point, previous_line, phase);
    quiet = 1'b0;

    // find the boundary
    last_lost = -1;
    first_kept = -1;
    unsure = 0;
    for (int point = first; point <= last; point += step) begin
      if (sweep_kept[point] == OUTCOME_NONE) unsure++;
      else if (sweep_kept[point] == OUTCOME_LOST) last_lost = point;
      else if (first_kept < 0) first_kept = point;
    end
    $display("[%0.3f ns] cut window in %s mode at %0.3f ns, fall %0.3f of a cycle after an edge: %s %0d, %s %0d",
             $realtime, mode, period_ns, phase, "packet lost up to edge", last_lost, "kept from edge", first_kept);
    if (unsure != 0) fail($sformatf("%0d sweep points gave neither outcome", unsure));
    if (first_kept < 0) fail("the packet was never kept");
  endtask

  task automatic judge_point(int point, int verdict, real phase);
    int result;
    result = verdict < lines_owed ? line_result[verdict] : -1;
    if (result == 0 || result == 1) sweep_kept[point] = result == 1 ? OUTCOME_KEPT : OUTCOME_LOST;
    judge_outcome($sformatf("cam reset on edge %0d, %0.3f of a cycle after edge %0d, %0d cycles from the pins",
                            point, phase, point - 1, sweep_counted[point]),
                  sweep_expect[point], sweep_kept[point]);
  endtask

  task automatic case_cut_sweep();
    begin_case("cam reset swept from a packet's last word to the end of its read");
    cut_sweep(0, SWEEP_END, sweep_step, SWEEP_PHASE);
  endtask

  // R30: the cut window at several phases of the fall within the cam cycle
  task automatic case_cut_phases();
    foreach (PHASE_PERCENT[choice]) begin
      begin_case($sformatf("cam reset %0d%% of a cycle after an edge, edges %0d to %0d", PHASE_PERCENT[choice],
                           PHASE_FIRST_EDGE, PHASE_LAST_EDGE));
      cut_sweep(PHASE_FIRST_EDGE, PHASE_LAST_EDGE, 1, real'(PHASE_PERCENT[choice]) / 100.0);
    end
  endtask

  // core resets with a packet taken, in the middle of a table packet, and with a packet offered
  task automatic case_core_reset();
    words_t words;
    int verdict;
    int first;
    begin_case("core reset with a packet taken and waiting");
    set_zero_bins(TAKEN_VALUE);
    set_frame(1'b1);
    idle(8);
    send_line(QUARTER_PIXEL[1], TAKEN_VALUE, NO_VALUE, LOST);
    idle(4);
    set_frame(1'b0);
    words = register_words(ZERO_BINS, WAITING_VALUE);
    $display("[%0.3f ns] packet ZERO_BINS %0d, core reset %0d cycles after its last word", $realtime,
             WAITING_VALUE, WAIT_DELAY);
    send_words(words);
    core_reset(WAIT_DELAY);
    zero_now = DEFAULT_ZERO;
    set_frame(1'b1);
    idle(8);
    send_line(QUARTER_PIXEL[1], DEFAULT_ZERO, WAITING_VALUE);
    verdict = last_entry;
    idle(4);
    set_frame(1'b0);
    drain();
    if (line_result[verdict] == 1) fail("the taken packet was applied after the core reset");

    begin_case("core reset in the middle of a DISP packet's read");
    send_core_words();
    drain();
    words = disp_words(0, DISP_PACKET, 1'b0);
    $display("[%0.3f ns] DISP entries 0 to %0d set to zero, core reset %0d cycles after the last word",
             $realtime, DISP_PACKET - 1, READ_DELAY);
    send_words(words);
    core_reset(READ_DELAY);
    send_core_words();
    set_frame(1'b1);
    idle(8);
    send_line(FIRST_PIXEL, ALL_ZERO, CONFIG_ZERO);
    first = last_entry;
    send_line(LAST_PIXEL, CONFIG_ZERO, ALL_ZERO);
    idle(4);
    set_frame(1'b0);
    drain();
    if (line_result[first] != 0) fail("DISP entry 0 does not hold the zero phasors written before the reset");
    if (line_result[first + 1] != 0) fail("DISP entry 127 changed, so the reset did not cut the read");

    begin_case("packet offered while the core is in reset");
    hold_core_reset();
    send_zero_bins(OFFERED_VALUE);
    idle(40);
    release_core_reset();
    set_frame(1'b1);
    idle(8);
    send_line(QUARTER_PIXEL[1], OFFERED_VALUE, DEFAULT_ZERO);
    verdict = last_entry;
    idle(4);
    set_frame(1'b0);
    drain();
    if (line_result[verdict] == 1) fail("the packet offered during the core reset was not taken after it");

    // resend the whole configuration, then check a frame
    begin_case("configuration resent after the core resets");
    configure();
    check_frame(1'b0);
  endtask

  // A change of core_rst_n at a given time, made by a process of its own rather than a fork beside
  // the cam side's stimulus, since a long initial block compiled for coverage can be split between a
  // fork and its join.
  event   core_edge_start;
  longint core_edge_ps;
  logic   core_edge_level;
  logic   core_edge_busy = 1'b0;

  initial begin : core_edge_process
    forever begin
      @(core_edge_start);
      wait_until(core_edge_ps);
      core_rst_n = core_edge_level;
      if (!quiet && core_edge_level) $display("[%0.3f ns] core reset released", $realtime);
      core_edge_busy = 1'b0;
    end
  end

  // R29: hold the core in reset and send a packet, which the writer offers and the reader can't take
  task automatic held_send();
    words_t words;
    hold_core_reset();
    words = register_words(ZERO_BINS, OFFERED_VALUE);
    if (!quiet) $display("[%0.3f ns] packet ZERO_BINS %0d with the core in reset", $realtime, OFFERED_VALUE);
    send_words(words);
  endtask

  // Lower cam_rst_n and raise core_rst_n at the given times, then show ZERO_BINS in a frame.
  task automatic held_finish(string point, longint fall_ps, longint rise_ps);
    int expected;
    int verdict;
    int outcome;
    expected = held_expect(fall_ps, rise_ps);
    core_edge_ps = rise_ps;
    core_edge_level = 1'b1;
    core_edge_busy = 1'b1;
    -> core_edge_start;
    cam_reset_at(fall_ps);
    wait (!core_edge_busy);
    repeat (SYNC_STAGES + 8) @(posedge core_clk);

    // the first line after the cam reset seeds the background
    set_frame(1'b1);
    idle(8);
    send_line(NO_IMPULSE, ALL_ZERO);
    send_line(QUARTER_PIXEL[1], OFFERED_VALUE, DEFAULT_ZERO);
    verdict = last_entry;
    idle(4);
    set_frame(1'b0);
    drain();
    outcome = line_result[verdict] == 0 ? OUTCOME_KEPT : line_result[verdict] == 1 ? OUTCOME_LOST : OUTCOME_NONE;
    judge_outcome(point, expected, outcome);
    zero_now = outcome == OUTCOME_KEPT ? OFFERED_VALUE : DEFAULT_ZERO;
  endtask

  function automatic longint rise_after(int cycles);
    return core_rise(core_index_after(cam_rise(packet_edge + cycles))) + longint'(RISE_PHASE * real'(core_period_ps()));
  endfunction

  task automatic case_held_packet();
    longint fall_ps;
    longint rise_ps;
    longint boundary_ps;
    longint sample_ps;
    begin_case("packet sent with the core in reset, cam reset, then the core released");
    held_send();
    fall_ps = cam_rise(packet_edge + HELD_FALL_EDGE - 1) + longint'(SWEEP_PHASE * real'(CAM_PERIOD_PS));
    rise_ps = rise_after(HELD_RISE_CYCLES);
    held_finish($sformatf("cam reset on edge %0d, core released %0d cycles after edge 0", HELD_FALL_EDGE,
                          HELD_RISE_CYCLES), fall_ps, rise_ps);

    begin_case("packet sent with the core in reset, core released, then a cam reset");
    held_send();
    rise_ps = rise_after(EARLY_RISE_CYCLES);
    fall_ps = cam_rise(packet_edge + EARLY_FALL_EDGE - 1) + longint'(SWEEP_PHASE * real'(CAM_PERIOD_PS));
    held_finish($sformatf("core released %0d cycles after edge 0, cam reset on edge %0d", EARLY_RISE_CYCLES,
                          EARLY_FALL_EDGE), fall_ps, rise_ps);

    // Move the fall across the last time at which the first core edge out of reset still sees full.
    begin_case("cam reset swept across the core's release");
    quiet = 1'b1;
    for (int step = -HELD_SWEEP_STEPS; step < HELD_SWEEP_STEPS; step++) begin
      held_send();
      rise_ps = rise_after(HELD_SWEEP_RISE);
      sample_ps = core_rise(core_index_after(rise_ps) + (test_mode ? 0 : SYNC_STAGES));
      boundary_ps = test_mode ? sample_ps : cam_rise(cam_index_after(sample_ps) - SYNC_STAGES);
      fall_ps = boundary_ps + (2 * step + 1) * CAM_PERIOD_PS / 6;
      held_finish($sformatf("cam reset %0.3f cam cycles from the boundary, %0.3f ns from the core release",
                            real'(2 * step + 1) / 6.0, real'(fall_ps - rise_ps) / 1000.0), fall_ps, rise_ps);
    end
    quiet = 1'b0;

    // the interface asks for the whole configuration after a core reset
    configure();
  endtask

  // R31: a core reset around the take of a packet that waits behind a line
  task automatic take_point(int cycles);
    words_t words;
    longint take;
    longint fall_ps;
    longint reach_ps;
    int expected;
    int verdict;
    int outcome;
    set_frame(1'b1);
    idle(8);
    send_line(QUARTER_PIXEL[1], zero_now, NO_VALUE, LOST);
    idle(4);
    set_frame(1'b0);
    words = register_words(ZERO_BINS, WAITING_VALUE);
    send_aligned(words);

    // place the reset by the take edge
    take = core_index_after(cam_rise(packet_edge + FULL_EDGE)) + TAKE_EDGE - 1;
    if (test_mode) begin
      fall_ps = core_rise(take + cycles - 1) + longint'(FALL_PHASE * real'(core_period_ps()));
      reach_ps = fall_ps;
    end else begin
      fall_ps = core_rise(take + cycles - SYNC_STAGES) + longint'(FALL_PHASE * real'(core_period_ps()));
      reach_ps = core_rise(take + cycles);
    end
    expected = take_expect(core_rise(take), reach_ps);
    core_edge_ps = fall_ps;
    core_edge_level = 1'b0;
    core_edge_busy = 1'b1;
    -> core_edge_start;
    idle(TAKE_IDLE);
    wait (!core_edge_busy);
    repeat (RESET_CYCLES) @(posedge core_clk);
    release_core_reset();
    pass_lost_lines();

    // show ZERO_BINS
    set_frame(1'b1);
    idle(8);
    send_line(QUARTER_PIXEL[1], WAITING_VALUE, DEFAULT_ZERO);
    verdict = last_entry;
    idle(4);
    set_frame(1'b0);
    drain();
    outcome = line_result[verdict] == 0 ? OUTCOME_KEPT : line_result[verdict] == 1 ? OUTCOME_LOST : OUTCOME_NONE;
    judge_outcome($sformatf("core reset reaches the logic %0d core cycles from the take", cycles), expected, outcome);

    // resend the configuration, as after every core reset
    configure();
  endtask

  task automatic case_take_reset();
    begin_case("core reset around the take of a packet waiting behind a line");
    for (int cycles = TAKE_FIRST; cycles <= TAKE_LAST; cycles++) take_point(cycles);
  endtask

  // Two lines offered together after a core reset. With the port held in the second line, the third
  // stalls in its read in half 0 and the fourth waits in half 1. The reset loses the third, and a
  // fifth line written during the reset takes half 0. Both halves are then offered in the same cycle,
  // and the fourth line, older by sequence, must start first.
  task automatic case_both_offered();
    begin_case("two lines offered in the same cycle after a core reset, the older in half 1");
    set_frame(1'b1);
    idle(8);
    send_line(NO_IMPULSE, ALL_ZERO);
    send_line(NO_IMPULSE, ALL_ZERO, NO_VALUE, MAY_DROP);
    hold_entry = last_entry;
    hold_count = PACK_BINS;
    send_line(QUARTER_PIXEL[1], zero_now, NO_VALUE, LOST);
    send_line(QUARTER_PIXEL[1], DEFAULT_ZERO);
    hold_core_reset();
    send_line(QUARTER_PIXEL[2], DEFAULT_ZERO);
    idle(4);
    set_frame(1'b0);
    idle(16);
    release_core_reset();
    pass_lost_lines();
    release_hold();
    zero_now = DEFAULT_ZERO;
    drain();
    send_core_words();
  endtask

  initial begin : stimulus
    for (int i = 0; i < LINE_LIMIT; i++) begin
      line_tag[i] = -1;
      line_zero_a[i] = NO_VALUE;
      line_zero_b[i] = NO_VALUE;
      line_fate[i] = ARRIVES;
      line_result[i] = -1;
      line_sent[i] = 0;
    end
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("rules=%s", rules));
    if (rules == "r13") begin
      release13_rules = 1'b1;
    end else if (rules != "r131") begin
      fail($sformatf("unknown +rules=%s, use r131 or r13", rules));
      finish_test();
    end
    if (mode == "test") begin
      test_mode = 1'b1;
    end else if (mode != "func") begin
      fail($sformatf("unknown +mode=%s, use func or test", mode));
      finish_test();
    end
    if (sweep_step < 1) sweep_step = 1;

    // 1,088 core periods in whole cam cycles
    start_cycles = int'(1088.0 * period_ns / (2.0 * CAM_HALF_NS));
    since_start = start_cycles;
    $display("packets and resets: %s mode, core_clk %0.3f ns, cam_clk %0.3f ns, start every %0d cam cycles, %s rules",
             mode, period_ns, 2.0 * CAM_HALF_NS, start_cycles, rules);

    // Assert the power-up resets after time zero, so that in test mode their edge reaches every flop.
    #(1.0);
    cam_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (12) @(posedge cam_clk);
    #(CAM_HALF_NS * 0.4);
    cam_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    repeat (8) @(posedge cam_clk);
    configure();
    begin_case("configuration");
    check_frame(1'b1);

    case_r25();
    case_disp_load();
    case_tail_window();
    case_post_reset_packet();
    case_two_waiting();
    case_core_reset();
    case_held_packet();
    case_take_reset();
    case_cut_sweep();
    case_cut_phases();
    case_both_offered();
    finish_test();
  end

  // watchdog
  initial begin : time_limit
    #(40_000_000.0);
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
