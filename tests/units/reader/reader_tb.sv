// Line reader against a writer model

module reader_tb;

  localparam int ITEM_LIMIT     = 4096;
  localparam int PAIRS          = 512;
  localparam int SLOTS          = 1024;
  localparam int ERRORS_SHOWN   = 20;
  localparam int DEPTH_LIMIT    = 8;
  localparam int WINDOW_CYCLES  = 2176;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int DRAIN_LIMIT    = 40000;
  localparam int NOTHING        = -1;
  localparam real CAM_PERIOD_NS = 16.667;

  // The interface allows 64 core cycles of bin_ready low in the 2,176 before a start. The FIFO
  // absorbs about 24 of them before advance falls, so 40 cycles of advance low are allowed here.
  localparam int STALL_ALLOWANCE = 40;

  // core register defaults
  localparam logic [8:0] DEFAULT_ZERO_BINS = 9'd8;
  localparam logic       DEFAULT_MEAN      = 1'b1;

  // writer fates
  localparam int PLANNED = 0;
  localparam int WRITING = 1;
  localparam int OFFERED = 2;
  localparam int DROPPED = 3;
  localparam int CUT     = 4;

  // random streams, one a process
  localparam int WRITER_STREAM    = 0;
  localparam int ADVANCE_STREAM   = 1;
  localparam int CORE_STREAM      = 2;
  localparam int CORE_RESET_STREAM = 3;
  localparam int CAM_RESET_STREAM = 4;
  localparam int STREAMS          = 5;

  // ports
  logic             core_clk = 1'b0;
  logic             cam_clk = 1'b0;
  logic             core_rst_n = 1'b1;
  logic             cam_rst_n = 1'b1;
  logic             advance = 1'b1;
  logic [1:0]       full = 2'b00;
  logic [1:0]       taken;
  logic [1:0]       desc_packet;
  logic [1:0][25:0] desc_sum;
  logic [1:0][15:0] desc_tag;
  logic [1:0][1:0]  desc_seq;
  logic [8:0]       reg_zero_bins = DEFAULT_ZERO_BINS;
  logic             reg_mean_enable = DEFAULT_MEAN;
  logic             pipeline_idle;
  logic             gather_read_en;
  logic [3:0][7:0]  gather_read_addr;
  logic             gather_done = 1'b0;
  logic [3:0]       bank_read_en;
  logic [3:0][7:0]  bank_read_addr;
  logic [3:0][31:0] bank_read_data;
  logic             out_valid;
  logic             out_first;
  logic             out_last;
  logic [41:0]      out_info;
  logic             pkt_valid;
  logic             pkt_first;
  logic             pkt_last;
  logic [23:0]      pkt_word;

  line_reader dut (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .advance          (advance),
    .full             (full),
    .taken            (taken),
    .desc_packet      (desc_packet),
    .desc_sum         (desc_sum),
    .desc_tag         (desc_tag),
    .desc_seq         (desc_seq),
    .reg_zero_bins    (reg_zero_bins),
    .reg_mean_enable  (reg_mean_enable),
    .pipeline_idle    (pipeline_idle),
    .gather_read_en   (gather_read_en),
    .gather_read_addr (gather_read_addr),
    .gather_done      (gather_done),
    .bank_read_en     (bank_read_en),
    .bank_read_addr   (bank_read_addr),
    .bank_read_data   (bank_read_data),
    .out_valid        (out_valid),
    .out_first        (out_first),
    .out_last         (out_last),
    .out_info         (out_info),
    .pkt_valid        (pkt_valid),
    .pkt_first        (pkt_first),
    .pkt_last         (pkt_last),
    .pkt_word         (pkt_word)
  );

  // run settings
  int     seed = 1;
  real    period_ns = 8.333;
  int     item_count = 1500;
  int     start_cycles = 544;
  real    window_ns = 0.0;
  int     errors = 0;
  bit     finished = 1'b0;
  bit     resets_enabled = 1'b1;
  int     lines_read = 0;
  int     packets_read = 0;
  int     core_resets = 0;
  int     cam_resets = 0;
  real    last_core_reset_ns = -1.0e9;
  real    last_cam_reset_ns = -1.0e9;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  // xorshift streams seeded from +seed
  longint unsigned random_state [STREAMS];

  function automatic int unsigned draw(int stream);
    longint unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    random_state[stream] = value;
    return value[63:32];
  endfunction

  function automatic int pick(int stream, int low, int high);
    return low + int'(draw(stream) % (32'(high - low + 1)));
  endfunction

  function automatic bit chance(int stream, int percent);
    return (draw(stream) % 100) < 32'(percent);
  endfunction

  // contents of an item's words
  function automatic logic [31:0] mix(int item, int index);
    logic [31:0] value;
    value = 32'(item) * 32'h9e3779b1 ^ 32'(index) * 32'h85ebca77 ^ 32'(seed) * 32'hc2b2ae3d;
    value ^= value >> 16;
    value *= 32'h7feb352d;
    value ^= value >> 15;
    value *= 32'h846ca68b;
    value ^= value >> 16;
    return value;
  endfunction

  // item records
  bit         item_packet  [ITEM_LIMIT];
  int         item_length  [ITEM_LIMIT];
  int         item_half    [ITEM_LIMIT];
  logic [1:0] item_seq     [ITEM_LIMIT];
  int         item_fate    [ITEM_LIMIT];
  bit         item_short   [ITEM_LIMIT];
  bit         item_cleared [ITEM_LIMIT];
  longint     item_arrival [ITEM_LIMIT];
  int         item_takes   [ITEM_LIMIT];
  int         item_starts  [ITEM_LIMIT];
  int         item_reads   [ITEM_LIMIT];
  bit         item_excused [ITEM_LIMIT];
  bit         item_retake  [ITEM_LIMIT];
  bit         item_lost    [ITEM_LIMIT];

  function automatic logic [31:0] packet_bank_word(int item, int word);
    logic [31:0] value;
    value = mix(item, 4096 + word);
    if (word == 0) value[8:0] = 9'(item_length[item]);
    return value;
  endfunction

  function automatic logic [25:0] line_sum(int item);
    return mix(item, 8192)[25:0];
  endfunction

  function automatic logic [15:0] line_tag(int item);
    return 16'(item);
  endfunction

  function automatic string describe(int item);
    if (item_packet[item]) return $sformatf("packet %0d", item);
    return $sformatf("line %0d", item);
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
    real    offset_ns;
    edge_count = 0;
    void'($value$plusargs("seed=%d", seed));
    offset_ns = 0.5 + real'(mix(seed, 1) % 16000) / 1000.0;
    #(offset_ns);
    forever begin
      edge_count++;
      #((offset_ns + real'(edge_count) * CAM_PERIOD_NS / 2.0) - $realtime);
      cam_clk = ~cam_clk;
    end
  end

  // bank models, read data registered one cycle after the read
  logic [31:0] bank [4][256];

  always @(posedge core_clk) begin : bank_read
    for (int index = 0; index < 4; index++) begin
      if (bank_read_en[index] === 1'b1) bank_read_data[index] <= bank[index][bank_read_addr[index]];
    end
  end

  // advance with long high runs
  bit stall_history [WINDOW_CYCLES];
  int stall_count = 0;
  int stall_position = 0;

  always @(posedge core_clk) begin : advance_drive
    int run;
    stall_count += int'(!advance) - int'(stall_history[stall_position]);
    stall_history[stall_position] = !advance;
    stall_position = (stall_position + 1) % WINDOW_CYCLES;
    if (run > 1) begin
      run--;
    end else if (advance) begin
      advance <= 1'b0;
      if (chance(ADVANCE_STREAM, 80)) run = pick(ADVANCE_STREAM, 1, 4);
      else if (chance(ADVANCE_STREAM, 85)) run = pick(ADVANCE_STREAM, 5, 20);
      else run = pick(ADVANCE_STREAM, 30, 120);
    end else begin
      advance <= 1'b1;
      run = pick(ADVANCE_STREAM, 200, 2000);
    end
  end

  // writer model on cam_clk
  logic [1:0] taken_stage1 = 2'b11;
  logic [1:0] taken_stage2 = 2'b11;
  logic [1:0] seq_count = 2'd0;
  int         half_item [2] = '{NOTHING, NOTHING};
  int         write_item = NOTHING;
  int         write_index = 0;
  int         desc_item = NOTHING;
  int         offer_item = NOTHING;
  longint     cam_cycle = 0;
  longint     next_start = 40;
  int         planned = 0;
  longint     free_since [2] = '{0, 0};
  logic [1:0] was_free = 2'b00;
  int         minimum_slack = 1 << 30;
  int         drops_allowed = 0;
  int         drops_unexpected = 0;
  int         items_cut = 0;
  int         lines_written = 0;
  int         packets_written = 0;
  logic       last_word_event = 1'b0;
  logic       release_event = 1'b0;
  logic       line_write_event = 1'b0;

  // Choose the item's kind and length, and the start of the next one.
  task automatic plan_item(int item);
    int words;
    item_packet[item] = chance(WRITER_STREAM, 35);
    if (!item_packet[item]) item_length[item] = PAIRS;
    else if (chance(WRITER_STREAM, 40)) item_length[item] = pick(WRITER_STREAM, 0, 8);
    else if (chance(WRITER_STREAM, 50)) item_length[item] = pick(WRITER_STREAM, 9, 200);
    else item_length[item] = pick(WRITER_STREAM, 400, 511);
    item_half[item] = NOTHING;
    item_arrival[item] = -1;
    words = item_packet[item] ? item_length[item] + 1 : PAIRS;
    if (item + 1 < ITEM_LIMIT) begin
      item_short[item + 1] = chance(WRITER_STREAM, 12);
      if (item_short[item + 1]) begin
        next_start = cam_cycle + longint'(pick(WRITER_STREAM, words + 3, start_cycles - 1));
      end else if (chance(WRITER_STREAM, 50)) begin
        next_start = cam_cycle + longint'(start_cycles);
      end else if (chance(WRITER_STREAM, 70)) begin
        next_start = cam_cycle + longint'(start_cycles) + longint'(pick(WRITER_STREAM, 1, start_cycles / 2));
      end else begin
        next_start = cam_cycle + longint'(start_cycles) + longint'(pick(WRITER_STREAM, 1, 4 * start_cycles));
      end
    end
    if (item % 100 == 0)
      $display("[%0.3f ns] item %0d of %0d: %0d lines and %0d packets read whole, %0d errors", $realtime, item,
               item_count, lines_read, packets_read, errors);
  endtask

  // Take the lower free half, or drop the item whole.
  task automatic start_item(int item, logic [1:0] seen, logic [1:0] busy);
    logic [1:0] free;
    bit         excused;
    int         half;
    int         slack;
    free = ~full & ~seen & ~busy;
    excused = item_short[item] || (item > 0 && item_short[item - 1]) ||
              ($realtime - last_core_reset_ns < window_ns) || ($realtime - last_cam_reset_ns < window_ns) ||
              stall_count > STALL_ALLOWANCE;
    if (free == 2'b00) begin
      item_fate[item] = DROPPED;
      if (excused) begin
        drops_allowed++;
        $display("[%0.3f ns] %s dropped at the writer with no free half, which is allowed here", $realtime,
                 describe(item));
      end else begin
        drops_unexpected++;
        fail($sformatf("writer: %s found no free half under the start rule (full %b, taken seen %b, %0d stall cycles)",
                       describe(item), full, seen, stall_count));
      end
      return;
    end
    half = free[0] ? 0 : 1;
    if (!excused) begin
      slack = int'(cam_cycle - ((free == 2'b11 && free_since[1] < free_since[0]) ? free_since[1] : free_since[half]));
      if (slack < minimum_slack) minimum_slack = slack;
    end
    item_half[item] = half;
    item_seq[item] = seq_count;
    seq_count++;
    half_item[half] = item;
    item_fate[item] = WRITING;
    write_item = item;
    write_index = 0;
    if (item_packet[item]) packets_written++;
    else lines_written++;
  endtask

  // Write one word of the item into its half.
  task automatic write_word();
    int          half;
    int          bank_index;
    logic [7:0]  address;
    logic [31:0] data;
    bit          last;
    logic [9:0]  word;
    half = item_half[write_item];
    word = 10'(write_index);
    bank_index = write_index % 4;
    address = {1'(half), word[8:2]};
    if (item_packet[write_item]) begin
      data = packet_bank_word(write_item, write_index);
      last = write_index == item_length[write_item];
    end else begin
      data = mix(write_item, write_index);
      last = write_index == PAIRS - 1;
    end
    if (taken[half] === 1'b1)
      fail($sformatf("check 1: the writer fills half %0d with %s while taken[%0d] is high", half, describe(write_item),
                     half));
    bank[bank_index][address] <= data;
    write_index++;
    if (last) begin
      desc_item = write_item;
      write_item = NOTHING;
      if (item_packet[desc_item]) last_word_event <= 1'b1;
    end
  endtask

  always @(posedge cam_clk) begin : writer
    logic [1:0] seen;
    logic [1:0] full_next;
    logic [1:0] busy;
    logic [1:0] free_now;
    int         half;
    cam_cycle++;
    last_word_event <= 1'b0;
    release_event <= 1'b0;
    line_write_event <= write_item != NOTHING && !item_packet[write_item == NOTHING ? 0 : write_item];
    full_next = full;

    if (cam_rst_n !== 1'b1) begin
      // clear full and the sequence, cut the item being written
      taken_stage1 = 2'b11;
      taken_stage2 = 2'b11;
      for (int index = 0; index < 2; index++) begin
        if (full[index] && half_item[index] != NOTHING) item_cleared[half_item[index]] = 1'b1;
      end
      full_next = 2'b00;
      seq_count = 2'd0;
      was_free = 2'b00;
      if (write_item != NOTHING) item_fate[write_item] = CUT;
      if (desc_item != NOTHING) item_fate[desc_item] = CUT;
      if (offer_item != NOTHING) item_fate[offer_item] = CUT;
      items_cut += int'(write_item != NOTHING) + int'(desc_item != NOTHING) + int'(offer_item != NOTHING);
      write_item = NOTHING;
      desc_item = NOTHING;
      offer_item = NOTHING;
      if (planned < item_count && cam_cycle >= next_start) begin
        plan_item(planned);
        item_fate[planned] = CUT;
        items_cut++;
        planned++;
      end
      last_cam_reset_ns = $realtime;
    end else begin
      seen = taken_stage2;
      taken_stage2 = taken_stage1;
      taken_stage1 = taken;

      // drop full on seeing taken
      for (int index = 0; index < 2; index++) begin
        if (full[index] && seen[index]) begin
          full_next[index] = 1'b0;
          release_event <= 1'b1;
        end
      end

      // offer the half whose descriptor was written last cycle
      if (offer_item != NOTHING) begin
        full_next[item_half[offer_item]] = 1'b1;
        item_fate[offer_item] = OFFERED;
        offer_item = NOTHING;
      end

      // descriptor after the last word
      if (desc_item != NOTHING) begin
        half = item_half[desc_item];
        desc_packet[half] <= item_packet[desc_item];
        desc_sum[half] <= item_packet[desc_item] ? mix(desc_item, 8193)[25:0] : line_sum(desc_item);
        desc_tag[half] <= item_packet[desc_item] ? mix(desc_item, 8194)[15:0] : line_tag(desc_item);
        desc_seq[half] <= item_seq[desc_item];
        offer_item = desc_item;
        desc_item = NOTHING;
      end

      // note when each half became free
      busy = 2'b00;
      if (write_item != NOTHING) busy[item_half[write_item]] = 1'b1;
      if (offer_item != NOTHING) busy[item_half[offer_item]] = 1'b1;
      free_now = ~full & ~full_next & ~seen & ~busy;
      for (int index = 0; index < 2; index++) begin
        if (free_now[index] && !was_free[index]) free_since[index] = cam_cycle;
      end
      was_free = free_now;

      // start the next item
      if (planned < item_count && cam_cycle >= next_start) begin
        plan_item(planned);
        start_item(planned, seen, busy | full_next);
        planned++;
      end

      // write a word
      if (write_item != NOTHING) write_word();
    end
    full <= full_next;
  end

  // core side with gather reads, gather_done, pipeline_idle and core registers
  int         gather_depth = 4;
  logic       stage_valid [DEPTH_LIMIT] = '{default: 1'b0};
  logic       stage_last  [DEPTH_LIMIT];
  logic       stage_read  [DEPTH_LIMIT];
  logic       stage_half  [DEPTH_LIMIT];
  int         stage_item  [DEPTH_LIMIT];
  logic [3:0][6:0] stage_word [DEPTH_LIMIT];
  logic       stream_half = 1'b0;
  int         stream_item = NOTHING;
  int         done_wait = NOTHING;
  int         tail = 0;

  always_comb begin
    gather_read_en = stage_valid[gather_depth - 1] && stage_read[gather_depth - 1];
    for (int index = 0; index < 4; index++)
      gather_read_addr[index] = {stage_half[gather_depth - 1], stage_word[gather_depth - 1][index]};
  end

  always_comb begin
    logic busy;
    busy = done_wait != NOTHING || gather_done || tail != 0;
    for (int index = 0; index < DEPTH_LIMIT; index++) busy |= index < gather_depth && stage_valid[index];
    pipeline_idle = !busy;
  end

  always @(posedge core_clk) begin : core_model
    int         delay;
    bit         read;
    bit         write;
    logic [9:0] first_pair;
    logic [9:0] pair;
    if (core_rst_n !== 1'b1) begin
      for (int index = 0; index < DEPTH_LIMIT; index++) stage_valid[index] <= 1'b0;
      done_wait <= NOTHING;
      tail <= 0;
      gather_done <= 1'b0;
      reg_zero_bins <= DEFAULT_ZERO_BINS;
      reg_mean_enable <= DEFAULT_MEAN;
    end else begin
      gather_done <= 1'b0;
      if (done_wait == 0) begin
        gather_done <= 1'b1;
        tail <= pick(CORE_STREAM, 2, 24);
      end
      if (done_wait != NOTHING) done_wait <= done_wait - 1;

      if (advance) begin
        // the dispersion stage drains
        if (tail > 0 && done_wait != 0) tail <= tail - 1;

        // gather_done some cycles after the line's last read
        if (stage_valid[gather_depth - 1] && stage_last[gather_depth - 1]) begin
          delay = pick(CORE_STREAM, 0, 3);
          if (delay == 0) begin
            gather_done <= 1'b1;
            tail <= pick(CORE_STREAM, 2, 24);
          end else begin
            done_wait <= delay - 1;
          end
        end

        // shift the gather pipe, half and line from the stream's first slot
        for (int index = 1; index < DEPTH_LIMIT; index++) begin
          stage_valid[index] <= stage_valid[index - 1];
          stage_last[index] <= stage_last[index - 1];
          stage_read[index] <= stage_read[index - 1];
          stage_half[index] <= stage_half[index - 1];
          stage_item[index] <= stage_item[index - 1];
          stage_word[index] <= stage_word[index - 1];
        end
        stage_valid[0] <= out_valid;
        stage_last[0] <= out_last;
        read = chance(CORE_STREAM, 88);
        stage_read[0] <= out_last || read;
        stage_half[0] <= out_first ? out_info[41] : stream_half;
        stage_item[0] <= out_first ? int'(out_info[24:9]) : stream_item;
        if (out_valid && out_first) begin
          stream_half <= out_info[41];
          stream_item <= int'(out_info[24:9]);
        end
        first_pair = 10'(pick(CORE_STREAM, 0, PAIRS - 1));
        for (int index = 0; index < 4; index++) begin
          pair = first_pair + ((10'(index) - first_pair) & 10'd3);
          stage_word[0][index] <= pair[8:2];
        end
      end

      // core registers written by a packet
      write = chance(CORE_STREAM, 50);
      if (pkt_valid && pkt_last && write) begin
        reg_zero_bins <= 9'(pick(CORE_STREAM, 0, 511));
        reg_mean_enable <= chance(CORE_STREAM, 50);
      end
    end
  end

  // checks at the reader
  longint     core_cycle = 0;
  bit         core_in_reset = 1'b0;
  logic [1:0] full_stage1 = 2'b00;
  logic [1:0] full_stage2 = 2'b00;
  logic [1:0] seen_before = 2'b00;
  logic [1:0] taken_before = 2'b00;
  int         reader_item [2] = '{NOTHING, NOTHING};
  bit         read_done [2];
  longint     packet_seen_cycle [2] = '{-1, -1};
  int         pending [$];
  int         started_lines [$];
  int         started_half [$];
  logic [8:0] started_zero [$];
  logic       started_mean [$];
  int         packet_reads [$];
  int         packet_current = NOTHING;
  int         packet_index = 0;
  int         line_current = NOTHING;
  int         line_slots = 0;
  int         gather_lines [$];
  int         gather_halves [$];
  bit         gather_check = 1'b0;
  int         gather_item = NOTHING;
  logic [7:0] gather_address [4];
  logic [8:0] zero_before = DEFAULT_ZERO_BINS;
  logic       mean_before = DEFAULT_MEAN;
  logic       idle_before = 1'b1;
  logic       out_valid_before = 1'b0;
  longint     last_progress = 0;
  int         gather_reads = 0;
  int         both_arrived = 0;
  int         both_upper_packet = 0;
  int         lines_lost = 0;
  int         packets_waiting = 0;
  int         drain_cycles = 0;
  int         quiet_cycles = 0;

  function automatic bit older(int first, int second);
    if (item_arrival[first] != item_arrival[second]) return item_arrival[first] < item_arrival[second];
    return item_seq[first] + 2'd1 == item_seq[second];
  endfunction

  // Order check when a line or packet starts, then take it off the pending list.
  function automatic void begin_item(int item);
    int position;
    position = NOTHING;
    foreach (pending[index]) begin
      if (pending[index] == item) position = index;
      else if (older(pending[index], item))
        fail($sformatf("check 3: %s started before %s, which arrived first", describe(item), describe(pending[index])));
    end
    if (position != NOTHING) pending.delete(position);
    if (item_packet[item] && position != NOTHING && pending.size() > 0) packets_waiting++;
  endfunction

  function automatic void remove_pending(int item);
    foreach (pending[index]) begin
      if (pending[index] == item) begin
        pending.delete(index);
        return;
      end
    end
  endfunction

  function automatic void take_half(int half);
    int item;
    item = half_item[half];
    if (item == NOTHING) begin
      fail($sformatf("check 4: taken[%0d] rose with nothing written to the half", half));
      return;
    end
    if (item_takes[item] > 0 && !item_retake[item])
      fail($sformatf("check 2: %s taken a second time with no core reset between", describe(item)));
    item_takes[item]++;
    item_retake[item] = 1'b0;
    item_excused[item] = 1'b0;
    item_starts[item] = 0;
    reader_item[half] = item;
    read_done[half] = 1'b0;
    last_progress = core_cycle;
    if (!item_packet[item]) begin
      if (packet_current != NOTHING || packet_reads.size() > 0)
        fail($sformatf("check 3: %s started while a packet is read", describe(item)));
      begin_item(item);
      started_lines.push_back(item);
      started_half.push_back(half);
      started_zero.push_back(zero_before);
      started_mean.push_back(mean_before);
    end
  endfunction

  function automatic void start_packet_read(int half);
    int item;
    item = half_item[half];
    if (item == NOTHING || !item_packet[item] || item_fate[item] != OFFERED) begin
      fail($sformatf("check 2: a packet read starts in half %0d, which holds no packet offered by the writer", half));
      return;
    end
    if (reader_item[half] != item)
      fail($sformatf("check 2: %s is read without being taken", describe(item)));
    if (item_starts[item] > 0)
      fail($sformatf("check 2: %s is read a second time after one take", describe(item)));
    if (!idle_before || out_valid_before)
      fail($sformatf("check 3: %s is read while a line is still in the pipeline", describe(item)));
    item_starts[item]++;
    begin_item(item);
    packet_reads.push_back(item);
  endfunction

  // A core reset loses what the reader holds, and offered halves arrive again.
  function automatic void reset_reader_view();
    for (int half = 0; half < 2; half++) begin
      if (reader_item[half] != NOTHING) item_excused[reader_item[half]] = 1'b1;
      reader_item[half] = NOTHING;
      read_done[half] = 1'b0;
      packet_seen_cycle[half] = -1;
    end
    foreach (started_lines[index]) item_excused[started_lines[index]] = 1'b1;
    foreach (packet_reads[index]) item_excused[packet_reads[index]] = 1'b1;
    if (packet_current != NOTHING) item_excused[packet_current] = 1'b1;
    if (line_current != NOTHING) item_excused[line_current] = 1'b1;
    pending.delete();
    started_lines.delete();
    started_half.delete();
    started_zero.delete();
    started_mean.delete();
    packet_reads.delete();
    gather_lines.delete();
    gather_halves.delete();
    packet_current = NOTHING;
    line_current = NOTHING;
    gather_check = 1'b0;
  endfunction

  // handshake
  function automatic void check_handshake();
    for (int half = 0; half < 2; half++) begin
      if (taken[half] && !taken_before[half]) begin
        if (!seen_before[half]) fail($sformatf("check 4: taken[%0d] rose while full[%0d] was not seen high", half, half));
        take_half(half);
      end else if (!taken[half] && taken_before[half]) begin
        if (seen_before[half])
          fail($sformatf("check 4: taken[%0d] fell while full[%0d] was still seen high", half, half));
        if (!read_done[half] && reader_item[half] != NOTHING)
          fail($sformatf("check 4: taken[%0d] fell before the read of %s was done", half,
                         describe(reader_item[half])));
        reader_item[half] = NOTHING;
      end
      if (packet_seen_cycle[half] == core_cycle - 1) begin
        if (!taken[half])
          fail($sformatf("check 4: %s offered in half %0d was not taken in the next cycle", describe(half_item[half]),
                         half));
        packet_seen_cycle[half] = -1;
      end
    end
  endfunction

  // arrivals and withdrawals at the reader's synchronizer
  function automatic void check_arrivals(logic [1:0] seen);
    int item;
    if (seen == 2'b11 && seen_before == 2'b00) begin
      both_arrived++;
      if (half_item[0] != NOTHING && half_item[1] != NOTHING && item_packet[half_item[1]] &&
          item_seq[half_item[1]] + 2'd1 == item_seq[half_item[0]])
        both_upper_packet++;
    end
    for (int half = 0; half < 2; half++) begin
      item = half_item[half];
      if (seen[half] && !seen_before[half]) begin
        if (item == NOTHING || item_fate[item] != OFFERED) begin
          fail($sformatf("writer model: full[%0d] seen with no item offered in the half", half));
        end else begin
          item_arrival[item] = core_cycle;
          pending.push_back(item);
          if (item_packet[item]) packet_seen_cycle[half] = core_cycle;
        end
      end else if (!seen[half] && seen_before[half] && item != NOTHING && !item_packet[item]) begin
        if (item_takes[item] == 0 || reader_item[half] != item) begin
          foreach (pending[index]) begin
            if (pending[index] == item) begin
              lines_lost++;
              item_lost[item] = 1'b1;
              if (!item_cleared[item]) fail($sformatf("%s withdrawn by the writer without a cam reset", describe(item)));
            end
          end
          remove_pending(item);
        end
      end
    end
  endfunction

  // ownership of bank reads, packet read starts, gather data
  function automatic void check_bank_reads();
    int half;
    if (gather_check) begin
      for (int index = 0; index < 4; index++) begin
        if (bank_read_data[index] !== mix(gather_item, int'(gather_address[index][6:0]) * 4 + index))
          fail($sformatf("check 1: gather read of line %0d, bank %0d word %0d gave %h, the writer wrote %h", gather_item,
                         index, gather_address[index][6:0], bank_read_data[index],
                         mix(gather_item, int'(gather_address[index][6:0]) * 4 + index)));
      end
      gather_check = 1'b0;
    end
    if (bank_read_en == 4'b0000) return;
    for (int index = 0; index < 4; index++) begin
      half = int'(bank_read_addr[index][7]);
      if (bank_read_en[index] && !taken[half])
        fail($sformatf("check 1: bank %0d read at word %0d of half %0d while taken[%0d] is low", index,
                       bank_read_addr[index][6:0], half, half));
    end
    if (bank_read_en == 4'b1111) begin
      gather_reads++;
      if (!(gather_read_en && advance) || bank_read_addr !== gather_read_addr)
        fail($sformatf("bank port: gather read at %h that the core model did not ask for", bank_read_addr));
      gather_item = stage_item[gather_depth - 1];
      gather_check = gather_item >= 0 && gather_item < planned && !item_packet[gather_item];
      for (int index = 0; index < 4; index++) gather_address[index] = bank_read_addr[index];
    end else if ($onehot(bank_read_en)) begin
      if (bank_read_en[0] && bank_read_addr[0][6:0] == 7'd0) start_packet_read(int'(bank_read_addr[0][7]));
    end else begin
      fail($sformatf("bank read enables %b fit neither a gather nor a packet read", bank_read_en));
    end
    if (gather_read_en && advance && bank_read_en != 4'b1111)
      fail("bank port: a gather read was not passed to the banks");
  endfunction

  // packet stream against the writer's words
  function automatic void follow_packets();
    logic [23:0] expected;
    int          half;
    if (pkt_valid !== 1'b1) return;
    if (pkt_first) begin
      if (packet_current != NOTHING)
        fail($sformatf("check 2: %s cut after %0d words by a new pkt_first", describe(packet_current), packet_index));
      packet_current = NOTHING;
      if (packet_reads.size() == 0) fail("check 2: pkt_first with no packet read started");
      else packet_current = packet_reads.pop_front();
      packet_index = 0;
    end
    if (packet_current == NOTHING) begin
      if (!pkt_first) fail("check 2: pkt_valid outside a packet");
      return;
    end
    expected = packet_bank_word(packet_current, packet_index)[23:0];
    if (pkt_word !== expected)
      fail($sformatf("check 2: %s word %0d is %h, the writer wrote %h", describe(packet_current), packet_index, pkt_word,
                     expected));
    if (pkt_last !== (packet_index == item_length[packet_current]))
      fail($sformatf("check 2: %s word %0d of %0d has pkt_last %b", describe(packet_current), packet_index,
                     item_length[packet_current], pkt_last));
    if (pkt_last || packet_index == item_length[packet_current]) begin
      item_reads[packet_current]++;
      packets_read++;
      half = item_half[packet_current];
      if (reader_item[half] == packet_current) read_done[half] = 1'b1;
      packet_current = NOTHING;
      last_progress = core_cycle;
    end else begin
      packet_index++;
    end
  endfunction

  // line stream against the descriptor of the line started
  function automatic void follow_lines();
    logic [41:0] expected;
    int          item;
    int          half;
    if (!(advance && out_valid === 1'b1)) return;
    if (out_first) begin
      if (line_current != NOTHING)
        fail($sformatf("check 3: %s cut after %0d slots by a new out_first", describe(line_current), line_slots));
      line_current = NOTHING;
      if (started_lines.size() == 0) begin
        fail("check 3: a line streams that the reader did not start");
      end else begin
        item = started_lines.pop_front();
        half = started_half.pop_front();
        expected = {1'(half), started_mean[0] ? line_sum(item)[25:10] : 16'd0, line_tag(item), started_zero[0]};
        void'(started_mean.pop_front());
        void'(started_zero.pop_front());
        if (out_info !== expected)
          fail($sformatf("check 3: %s streams with info %h, expected %h (half %0d)", describe(item), out_info, expected,
                         half));
        line_current = item;
        line_slots = 0;
        gather_lines.push_back(item);
        gather_halves.push_back(half);
      end
    end
    if (line_current == NOTHING) begin
      if (!out_first) fail("check 3: out_valid outside a line");
      return;
    end
    if (out_first !== (line_slots == 0) || out_last !== (line_slots == SLOTS - 1))
      fail($sformatf("check 3: %s slot %0d has out_first %b and out_last %b", describe(line_current), line_slots,
                     out_first, out_last));
    line_slots++;
    if (out_last || line_slots == SLOTS) begin
      item_reads[line_current]++;
      lines_read++;
      line_current = NOTHING;
      last_progress = core_cycle;
    end
  endfunction

  function automatic void follow_gather_done();
    int item;
    int half;
    if (!gather_done) return;
    if (gather_lines.size() == 0) begin
      fail("core model: gather_done with no line streamed");
      return;
    end
    item = gather_lines.pop_front();
    half = gather_halves.pop_front();
    if (reader_item[half] == item) read_done[half] = 1'b1;
  endfunction

  always @(posedge core_clk) begin : monitor
    logic [1:0] seen;
    core_cycle++;
    if (core_rst_n !== 1'b1) begin
      if (!core_in_reset) reset_reader_view();
      core_in_reset = 1'b1;
      for (int half = 0; half < 2; half++) begin
        if (full[half] && half_item[half] != NOTHING) item_retake[half_item[half]] = 1'b1;
      end
      full_stage1 = 2'b00;
      full_stage2 = 2'b00;
      seen_before = 2'b00;
      taken_before = 2'b00;
      last_core_reset_ns = $realtime;
      last_progress = core_cycle;
    end else begin
      core_in_reset = 1'b0;
      seen = full_stage2;
      if ($isunknown({taken, bank_read_en, out_valid, pkt_valid}) ||
          (out_valid && $isunknown({out_first, out_last})) || (pkt_valid && $isunknown({pkt_first, pkt_last})))
        fail($sformatf("unknown reader outputs: taken %b, bank_read_en %b, out_valid %b, pkt_valid %b", taken,
                       bank_read_en, out_valid, pkt_valid));
      check_handshake();
      check_arrivals(seen);
      check_bank_reads();
      follow_packets();
      follow_lines();
      follow_gather_done();

      // watchdog on reader progress
      if (taken == 2'b00 && pending.size() == 0) last_progress = core_cycle;
      if (core_cycle - last_progress > longint'(PROGRESS_LIMIT)) begin
        fail($sformatf("watchdog: no take or finished read in %0d core cycles with work waiting", PROGRESS_LIMIT));
        finish_test();
      end

      // after the last item, end once the reader is quiet
      if (planned == item_count) begin
        resets_enabled <= 1'b0;
        drain_cycles++;
        if (write_item == NOTHING && desc_item == NOTHING && offer_item == NOTHING && full == 2'b00 &&
            taken == 2'b00 && pending.size() == 0 && started_lines.size() == 0 && packet_reads.size() == 0 &&
            packet_current == NOTHING && line_current == NOTHING && pipeline_idle && cam_rst_n === 1'b1)
          quiet_cycles++;
        else
          quiet_cycles = 0;
        if (quiet_cycles == 10) finish_test();
        if (drain_cycles == DRAIN_LIMIT) begin
          fail($sformatf("the reader did not finish within %0d core cycles of the last item", DRAIN_LIMIT));
          finish_test();
        end
      end

      taken_before = taken;
      seen_before = seen;
      full_stage2 = full_stage1;
      full_stage1 = full;
      zero_before = reg_zero_bins;
      mean_before = reg_mean_enable;
      idle_before = pipeline_idle;
      out_valid_before = out_valid;
    end
  end

  // Reset drivers. They sample the reader from always blocks, like the checks, so that every simulator
  // sees the same edge.
  localparam int COUNT   = 0;
  localparam int TRIGGER = 1;
  localparam int DELAY   = 2;
  localparam int HOLD    = 3;
  localparam int POWER_UP_CAM  = 8;
  localparam int POWER_UP_CORE = 20;

  int         core_edges = 0;
  int         cam_edges = 0;

  int         core_reset_state = COUNT;
  int         core_reset_count = 4000;
  int         core_reset_mode = 0;
  int         core_reset_waited = 0;
  logic [1:0] core_reset_taken = 2'b00;
  logic [1:0] core_reset_full = 2'b00;

  // core resets, some just after a take and some inside reads
  always @(posedge core_clk) begin : core_reset_drive
    bit         hit;
    logic [1:0] rose;
    string reason;
    core_edges++;
    if (core_edges < POWER_UP_CORE) begin
      core_reset_count = pick(CORE_RESET_STREAM, 4000, 40000);
    end else if (core_edges == POWER_UP_CORE) begin
      core_rst_n <= 1'b1;
    end else if (resets_enabled) begin
      case (core_reset_state)
        COUNT: begin
          if (core_reset_count > 0) begin
            core_reset_count--;
          end else begin
            core_reset_mode = pick(CORE_RESET_STREAM, 0, 4);
            core_reset_waited = 0;
            core_reset_state = TRIGGER;
          end
        end
        TRIGGER: begin
          core_reset_waited++;
          rose = taken & ~core_reset_taken;
          hit = core_reset_mode == 0 || (core_reset_mode == 1 && rose != 2'b00) ||
                (core_reset_mode == 2 && pkt_valid) || (core_reset_mode == 3 && out_valid) ||
                (core_reset_mode == 4 && (full & ~core_reset_full & desc_packet & {taken[0], taken[1]}) != 2'b00);
          if (hit || core_reset_waited >= 20000) begin
            case (core_reset_mode)
              1, 4: core_reset_count = pick(CORE_RESET_STREAM, 0, 3);
              2: core_reset_count = pick(CORE_RESET_STREAM, 0, 40);
              3: core_reset_count = pick(CORE_RESET_STREAM, 0, 1100);
              default: core_reset_count = 0;
            endcase
            core_reset_state = DELAY;
          end
        end
        DELAY: begin
          if (core_reset_count > 0) begin
            core_reset_count--;
          end else begin
            if (chance(CORE_RESET_STREAM, core_reset_mode == 4 ? 70 : 40))
              core_reset_count = pick(CORE_RESET_STREAM, 2500, 5000);
            else core_reset_count = pick(CORE_RESET_STREAM, 4, 16);
            case (core_reset_mode)
              0: reason = "at random";
              1: reason = "after a take";
              2: reason = "in a packet read";
              3: reason = "in a line";
              default: reason = "at a packet's offer beside a taken half";
            endcase
            core_resets++;
            $display("[%0.3f ns] core reset for %0d cycles (%s)", $realtime, core_reset_count, reason);
            core_rst_n <= 1'b0;
            core_reset_state = HOLD;
          end
        end
        default: begin
          if (core_reset_count > 1) begin
            core_reset_count--;
          end else begin
            core_rst_n <= 1'b1;
            core_reset_count = pick(CORE_RESET_STREAM, 4000, 40000);
            core_reset_state = COUNT;
          end
        end
      endcase
    end else if (core_reset_state == HOLD) begin
      core_rst_n <= 1'b1;
      core_reset_state = COUNT;
    end
    core_reset_taken = taken;
    core_reset_full = full;
  end

  int cam_reset_state = COUNT;
  int cam_reset_count = 2000;
  int cam_reset_mode = 0;
  int cam_reset_waited = 0;

  // cam resets, some just after a packet's last word or a take
  always @(posedge cam_clk) begin : cam_reset_drive
    bit    hit;
    string reason;
    cam_edges++;
    if (cam_edges < POWER_UP_CAM) begin
      cam_reset_count = pick(CAM_RESET_STREAM, 2000, 20000);
    end else if (cam_edges == POWER_UP_CAM) begin
      cam_rst_n <= 1'b1;
    end else if (resets_enabled) begin
      case (cam_reset_state)
        COUNT: begin
          if (cam_reset_count > 0) begin
            cam_reset_count--;
          end else begin
            cam_reset_mode = pick(CAM_RESET_STREAM, 0, 3);
            cam_reset_waited = 0;
            cam_reset_state = TRIGGER;
          end
        end
        TRIGGER: begin
          cam_reset_waited++;
          hit = cam_reset_mode == 0 || (cam_reset_mode == 1 && last_word_event) ||
                (cam_reset_mode == 2 && line_write_event) || (cam_reset_mode == 3 && release_event);
          if (hit || cam_reset_waited >= 20000) begin
            case (cam_reset_mode)
              1: cam_reset_count = pick(CAM_RESET_STREAM, 0, 14);
              2: cam_reset_count = pick(CAM_RESET_STREAM, 0, 400);
              3: cam_reset_count = pick(CAM_RESET_STREAM, 0, 2);
              default: cam_reset_count = 0;
            endcase
            cam_reset_state = DELAY;
          end
        end
        DELAY: begin
          if (cam_reset_count > 0) begin
            cam_reset_count--;
          end else begin
            if (chance(CAM_RESET_STREAM, 20)) cam_reset_count = pick(CAM_RESET_STREAM, 300, 1500);
            else cam_reset_count = pick(CAM_RESET_STREAM, 4, 12);
            case (cam_reset_mode)
              0: reason = "at random";
              1: reason = "after a packet's last word";
              2: reason = "in a line write";
              default: reason = "after a take";
            endcase
            cam_resets++;
            $display("[%0.3f ns] cam reset for %0d cycles (%s)", $realtime, cam_reset_count, reason);
            cam_rst_n <= 1'b0;
            cam_reset_state = HOLD;
          end
        end
        default: begin
          if (cam_reset_count > 1) begin
            cam_reset_count--;
          end else begin
            cam_rst_n <= 1'b1;
            cam_reset_count = pick(CAM_RESET_STREAM, 2000, 20000);
            cam_reset_state = COUNT;
          end
        end
      endcase
    end else if (cam_reset_state == HOLD) begin
      cam_rst_n <= 1'b1;
      cam_reset_state = COUNT;
    end
  end

  // settings and power-up
  initial begin : power_up
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("items=%d", item_count));
    if (item_count > ITEM_LIMIT - 1) item_count = ITEM_LIMIT - 1;
    for (int stream = 0; stream < STREAMS; stream++)
      random_state[stream] = {mix(seed, 2 * stream + 11), mix(seed, 2 * stream + 12)} | 64'd1;
    gather_depth = pick(CORE_STREAM, 2, 6);
    start_cycles = int'(1088.0 * period_ns / CAM_PERIOD_NS);
    window_ns = 2.0 * real'(start_cycles) * CAM_PERIOD_NS;
    $display("reader test: seed %0d, core_clk %0.3f ns, cam_clk %0.3f ns, %0d items, start every %0d cam cycles, gather depth %0d",
             seed, period_ns, CAM_PERIOD_NS, item_count, start_cycles, gather_depth);

    // Assert the resets after time zero and before the first clock edge, so that their edge reaches
    // every flop. The reset drivers release them.
    #(0.2);
    cam_rst_n = 1'b0;
    core_rst_n = 1'b0;
  end

  // watchdog on simulated time
  initial begin : time_limit
    real limit_ns;
    #(2.0);
    limit_ns = 3.0 * real'(item_count + 10) * real'(start_cycles) * CAM_PERIOD_NS + 2.0e6;
    #(limit_ns);
    fail("watchdog: time limit reached");
    finish_test();
  end

  task automatic finish_test();
    int taken_items;
    int excused_items;
    if (finished) return;
    finished = 1'b1;

    // every offered item taken, every taken item read whole
    taken_items = 0;
    excused_items = 0;
    for (int item = 0; item < planned; item++) begin
      if (item_takes[item] > 0) taken_items++;
      if (item_fate[item] == OFFERED && item_takes[item] == 0 && !item_lost[item] && !item_cleared[item])
        fail($sformatf("check 2: %s offered and never taken", describe(item)));
      if (item_takes[item] > 0 && item_reads[item] == 0) begin
        if (item_excused[item]) excused_items++;
        else fail($sformatf("check 2: %s taken and never read whole", describe(item)));
      end
    end

    $display("[%0.3f ns] %0d items planned: %0d lines and %0d packets written, %0d cut by cam resets", $realtime,
             planned, lines_written, packets_written, items_cut);
    $display("writer: %0d drops where allowed, %0d under the start rule, least slack %0d cam cycles", drops_allowed,
             drops_unexpected, minimum_slack);
    $display("reader: %0d items taken, %0d lines and %0d packets read whole, %0d lost to core resets", taken_items,
             lines_read, packets_read, excused_items);
    $display("reader: %0d offered lines withdrawn by cam resets, %0d gather reads, %0d times both halves arrived together (%0d with the older a packet in half 1), %0d packet reads with an item waiting",
             lines_lost, gather_reads, both_arrived, both_upper_packet, packets_waiting);
    $display("resets: %0d core, %0d cam", core_resets, cam_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
