// Camera-side unit testbench

`timescale 1ns/1ps

module cam_tb;

  localparam int OP_END            = 0;
  localparam int OP_IDLE           = 1;
  localparam int OP_FRAME          = 2;
  localparam int OP_LINE           = 3;
  localparam int OP_PACKET         = 4;
  localparam int OP_CAM_RESET_LINE = 5;
  localparam int OP_WAIT_SLOTS     = 6;
  localparam int OP_STALL          = 7;
  localparam int OP_CORE_RESET     = 8;
  localparam int OP_DRAIN          = 9;
  localparam int OP_CAM_RESET_PKT  = 10;
  localparam int OP_CAM_RESET      = 11;
  localparam int OP_CORE_PERIOD    = 12;

  localparam int NOT_WRITTEN       = 1;
  localparam int WATCH_AFTER       = 24;

  localparam int KIND_LINE   = 1;
  localparam int KIND_PACKET = 2;
  localparam int MUST_DROP   = 1;
  localparam int MAY_DROP    = 2;
  localparam int LOST        = 4;

  localparam int TIMEOUT_CYCLES = 200000;

  // vectors
  logic [127:0] ops       [0:511];
  logic [159:0] items     [0:255];
  logic [23:0]  pixels    [0:65535];
  logic [23:0]  words     [0:8191];
  logic [31:0]  samples   [0:65535];
  logic [223:0] registers [0:63];
  logic [79:0]  tables    [0:1023];
  logic [31:0]  counts    [0:2];

  int op_count;
  int item_count;
  int table_count;

  // results
  int passed = 0;
  int failed = 0;

  function automatic void fail(string message);
    failed++;
    if (failed <= 30) begin
      $display("%0t ns  FAIL  %s", $time, message);
    end
  endfunction

  function automatic void pass(string message);
    passed++;
    $display("%0t ns  pass  %s", $time, message);
  endfunction

  // clocks and resets
  logic cam_clk = 1'b0;
  logic core_clk = 1'b0;
  logic cam_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  real core_half_ns = 4.1667;

  always #8.333 cam_clk = ~cam_clk;
  always #(core_half_ns) core_clk = ~core_clk;

  // camera inputs
  logic [23:0] cam_pixel = '0;
  logic        cam_line_valid = 1'b0;
  logic        cam_frame_valid = 1'b0;

  // camera side
  logic        ingest_valid;
  logic        ingest_packet;
  logic        ingest_first;
  logic [9:0]  ingest_index;
  logic [23:0] ingest_data;
  logic        ingest_end;
  logic        ingest_ok;
  logic [15:0] ingest_tag;
  logic [7:0]  bg_step;
  logic        reseed;
  logic        resume;
  logic        packet_dropped;

  cam_ingest u_cam_ingest (
    .clk             (cam_clk),
    .rst_n           (cam_rst_n),
    .cam_pixel       (cam_pixel),
    .cam_line_valid  (cam_line_valid),
    .cam_frame_valid (cam_frame_valid),
    .out_valid       (ingest_valid),
    .out_packet      (ingest_packet),
    .out_first       (ingest_first),
    .out_index       (ingest_index),
    .out_data        (ingest_data),
    .out_end         (ingest_end),
    .out_ok          (ingest_ok),
    .out_tag         (ingest_tag),
    .bg_step         (bg_step),
    .reseed          (reseed),
    .resume          (resume),
    .packet_dropped  (packet_dropped)
  );

  logic        sample_valid;
  logic        sample_packet;
  logic        sample_first;
  logic [9:0]  sample_index;
  logic [31:0] sample_data;
  logic        sample_end;
  logic        sample_ok;
  logic [15:0] sample_tag;

  // The resets reach the units directly here, so the memory ports stay enabled.
  bg_median u_bg_median (
    .clk        (cam_clk),
    .rst_n      (cam_rst_n),
    .mem_access (1'b1),
    .bg_step    (bg_step),
    .reseed     (reseed),
    .in_valid   (ingest_valid),
    .in_packet  (ingest_packet),
    .in_first   (ingest_first),
    .in_index   (ingest_index),
    .in_data    (ingest_data),
    .in_end     (ingest_end),
    .in_ok      (ingest_ok),
    .in_tag     (ingest_tag),
    .out_valid  (sample_valid),
    .out_packet (sample_packet),
    .out_first  (sample_first),
    .out_index  (sample_index),
    .out_data   (sample_data),
    .out_end    (sample_end),
    .out_ok     (sample_ok),
    .out_tag    (sample_tag)
  );

  logic [3:0]       bank_write_en;
  logic [7:0]       bank_write_addr;
  logic [31:0]      bank_write_data;
  logic [1:0]       half_full;
  logic [1:0]       half_taken;
  logic [1:0]       desc_packet;
  logic [1:0][25:0] desc_sum;
  logic [1:0][15:0] desc_tag;
  logic [1:0][1:0]  desc_seq;

  line_writer u_line_writer (
    .clk             (cam_clk),
    .rst_n           (cam_rst_n),
    .in_valid        (sample_valid),
    .in_packet       (sample_packet),
    .in_first        (sample_first),
    .in_index        (sample_index),
    .in_data         (sample_data),
    .in_end          (sample_end),
    .in_ok           (sample_ok),
    .in_tag          (sample_tag),
    .packet_dropped  (packet_dropped),
    .resume          (resume),
    .bank_write_en   (bank_write_en),
    .bank_write_addr (bank_write_addr),
    .bank_write_data (bank_write_data),
    .full            (half_full),
    .taken           (half_taken),
    .desc_packet     (desc_packet),
    .desc_sum        (desc_sum),
    .desc_tag        (desc_tag),
    .desc_seq        (desc_seq)
  );

  // line banks
  logic [3:0]       bank_read_en;
  logic [3:0][7:0]  bank_read_addr;
  logic [3:0][31:0] bank_read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_2p_256x32 u_bank (
      .write_clk    (cam_clk),
      .write_access (1'b1),
      .write_en     (bank_write_en[bank]),
      .write_addr   (bank_write_addr),
      .write_data   (bank_write_data),
      .read_clk     (core_clk),
      .read_access  (1'b1),
      .read_en      (bank_read_en[bank]),
      .read_addr    (bank_read_addr[bank]),
      .read_data    (bank_read_data[bank])
    );
  end

  // core side
  logic        advance = 1'b1;
  logic        pipeline_idle;
  logic        gather_read_en = 1'b0;
  logic [3:0][7:0] gather_read_addr;
  logic        gather_done = 1'b0;

  logic        line_valid;
  logic        line_first;
  logic        line_last;
  logic [41:0] line_info;
  logic        packet_valid;
  logic        packet_first;
  logic        packet_last;
  logic [23:0] packet_word;

  logic [47:0] reg_x0;
  logic [47:0] reg_d1;
  logic [47:0] reg_d2;
  logic [47:0] reg_d3;
  logic [8:0]  reg_zero_bins;
  logic        reg_mean_enable;
  logic        phase_write_en;
  logic [5:0]  phase_write_addr;
  logic        disp_write_en;
  logic [8:0]  disp_write_addr;
  logic [63:0] table_write_data;

  line_reader u_line_reader (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .advance          (advance),
    .full             (half_full),
    .taken            (half_taken),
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
    .out_valid        (line_valid),
    .out_first        (line_first),
    .out_last         (line_last),
    .out_info         (line_info),
    .pkt_valid        (packet_valid),
    .pkt_first        (packet_first),
    .pkt_last         (packet_last),
    .pkt_word         (packet_word)
  );

  core_config u_core_config (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
    .pkt_valid        (packet_valid),
    .pkt_first        (packet_first),
    .pkt_last         (packet_last),
    .pkt_word         (packet_word),
    .reg_x0           (reg_x0),
    .reg_d1           (reg_d1),
    .reg_d2           (reg_d2),
    .reg_d3           (reg_d3),
    .reg_zero_bins    (reg_zero_bins),
    .reg_mean_enable  (reg_mean_enable),
    .phase_write_en   (phase_write_en),
    .phase_write_addr (phase_write_addr),
    .disp_write_en    (disp_write_en),
    .disp_write_addr  (disp_write_addr),
    .table_write_data (table_write_data)
  );

  // expected item queue
  int item_index = 0;
  int drops_seen = 0;

  function automatic int item_kind(int index);
    return int'(items[index][159:152]);
  endfunction

  function automatic int item_flags(int index);
    return int'(items[index][151:144]);
  endfunction

  function automatic logic [15:0] item_tag(int index);
    return items[index][143:128];
  endfunction

  function automatic logic [25:0] item_sum(int index);
    return items[index][121:96];
  endfunction

  function automatic logic [15:0] item_mean(int index);
    return items[index][95:80];
  endfunction

  function automatic logic [8:0] item_zero_bins(int index);
    return items[index][72:64];
  endfunction

  function automatic int item_offset(int index);
    return int'(items[index][63:32]);
  endfunction

  function automatic int item_extra(int index);
    return int'(items[index][31:0]);
  endfunction

  // skip dropped items up to the one that same_item the delivery
  function automatic void skip_dropped(int kind, logic [15:0] tag, logic [25:0] sum);
    while (item_index < item_count) begin
      int flags;
      logic same_item;
      flags = item_flags(item_index);
      same_item = (item_kind(item_index) == kind) &&
                ((kind == KIND_PACKET) || ((item_tag(item_index) == tag) && (item_sum(item_index) == sum)));
      if ((flags & MUST_DROP) != 0) begin
        pass($sformatf("item %0d (tag %0d) dropped as expected", item_index, item_tag(item_index)));
      end else if (((flags & (MAY_DROP | LOST)) != 0) && !same_item) begin
        $display("%0t ns  note  item %0d (tag %0d) not delivered", $time, item_index, item_tag(item_index));
      end else begin
        break;
      end
      drops_seen++;
      item_index++;
    end
  endfunction

  // core-side consumer model
  logic       stall = 1'b0;
  int         idle_countdown = 0;
  logic       in_line = 1'b0;
  int         line_item;
  int         slot_count;
  int         line_errors;
  logic       line_half;
  int         line_offset;
  int         gather_group;
  logic       gather_half;
  logic       check_pending = 1'b0;
  int         check_group;
  logic [2:0] done_delay = '0;
  logic       in_packet = 1'b0;
  int         packet_item;
  int         packet_count;
  int         packet_errors;
  int         register_check = 0;
  int         register_row;
  int         table_index = 0;
  logic       previous_advance = 1'b1;
  logic [2:0] previous_stream;
  logic       core_reset_seen = 1'b0;
  int         cycles_after_core_reset = 0;

  assign pipeline_idle = (idle_countdown == 0);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      gather_read_addr[bank] = {gather_half, gather_group[6:0]};
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      if (in_line) begin
        if ((item_flags(line_item) & (LOST | MAY_DROP)) != 0) begin
          pass($sformatf("line tag %0d lost by the core reset at slot %0d", item_tag(line_item), slot_count));
        end else begin
          fail($sformatf("line tag %0d cut by a core reset", item_tag(line_item)));
        end
      end
      if (in_packet) begin
        fail("packet cut by a core reset");
      end
      in_line         <= 1'b0;
      in_packet       <= 1'b0;
      gather_read_en  <= 1'b0;
      check_pending   <= 1'b0;
      done_delay      <= '0;
      gather_done     <= 1'b0;
      idle_countdown  <= 0;
      register_check  <= 0;
      core_reset_seen <= 1'b1;
      cycles_after_core_reset <= 0;
      previous_advance <= 1'b1;
    end else begin
      advance <= !stall && ($urandom_range(99) < 97);

      // exercise the ports in the first cycles after a core reset
      if (core_reset_seen) begin
        cycles_after_core_reset <= cycles_after_core_reset + 1;
        if (cycles_after_core_reset == 0) begin
          advance        <= 1'b1;
          gather_read_en <= 1'b1;
          gather_half    <= 1'b0;
          gather_group   <= 0;
        end
        if (cycles_after_core_reset == 1) begin
          gather_read_en <= 1'b0;
        end
        if (cycles_after_core_reset < 2) begin
          if (line_valid || packet_valid || (half_taken != 2'b00)) begin
            fail("core side active in the first cycles after its reset");
          end
        end else begin
          core_reset_seen <= 1'b0;
          pass("no stream, packet or taken flag in the first cycles after the core reset");
        end
      end

      // outputs hold while advance is low
      if (!previous_advance && ({line_valid, line_first, line_last} != previous_stream)) begin
        fail("line stream changed while advance was low");
      end
      previous_advance <= advance;
      previous_stream  <= {line_valid, line_first, line_last};

      if (idle_countdown != 0) begin
        idle_countdown <= idle_countdown - 1;
      end

      // check the bank words read in the cycle before
      if (check_pending) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (bank_read_data[bank] !== samples[line_offset + 4 * check_group + bank]) begin
            line_errors++;
            fail($sformatf("bank %0d pair %0d: read %h, expected %h", bank, 4 * check_group + bank,
                           bank_read_data[bank], samples[line_offset + 4 * check_group + bank]));
          end
        end
      end
      check_pending <= gather_read_en && advance && in_line;
      check_group   <= gather_group;
      if (gather_read_en && advance && !core_reset_seen) begin
        gather_group <= gather_group + 1;
        if (gather_group == 127) begin
          gather_read_en <= 1'b0;
        end
      end

      // gather_done a few cycles after the last slot
      done_delay  <= {done_delay[1:0], 1'b0};
      gather_done <= done_delay[2];

      // slot stream
      if (line_valid && advance) begin
        idle_countdown <= 24;
        if (line_first) begin
          if (in_line) begin
            fail("first slot inside a line");
          end
          if (in_packet) begin
            fail("line slot inside a packet");
          end
          skip_dropped(KIND_LINE, line_info[24:9], desc_sum[line_info[41]]);
          line_item   = item_index;
          line_errors = 0;
          if (item_index >= item_count || item_kind(item_index) != KIND_LINE) begin
            fail($sformatf("unexpected line tag %0d", line_info[24:9]));
          end else begin
            if (line_info[24:9] !== item_tag(item_index)) begin
              line_errors++;
              fail($sformatf("line tag %0d, expected %0d", line_info[24:9], item_tag(item_index)));
            end
            if (desc_sum[line_info[41]] !== item_sum(item_index)) begin
              line_errors++;
              fail($sformatf("line sum %0d, expected %0d", $signed(desc_sum[line_info[41]]),
                             $signed(item_sum(item_index))));
            end
            if (line_info[40:25] !== item_mean(item_index)) begin
              line_errors++;
              fail($sformatf("line mean %0d, expected %0d", $signed(line_info[40:25]),
                             $signed(item_mean(item_index))));
            end
            if (line_info[8:0] !== item_zero_bins(item_index)) begin
              line_errors++;
              fail($sformatf("zero bins %0d, expected %0d", line_info[8:0], item_zero_bins(item_index)));
            end
            if (half_taken[line_info[41]] !== 1'b1) begin
              line_errors++;
              fail("line streamed from a half that is not taken");
            end
            line_offset = item_offset(item_index);
            item_index++;
          end
          in_line        <= 1'b1;
          slot_count     = 0;
          line_half      <= line_info[41];
          gather_half    <= line_info[41];
          gather_group   <= 0;
          gather_read_en <= 1'b1;
        end else if (!in_line) begin
          fail("slot outside a line");
        end
        if (line_last != (slot_count == 1023)) begin
          line_errors++;
          fail($sformatf("last flag %0b at slot %0d", line_last, slot_count));
        end
        slot_count = slot_count + 1;
        if (line_last) begin
          in_line       <= 1'b0;
          done_delay[0] <= 1'b1;
          if (line_errors == 0) begin
            pass($sformatf("line tag %0d: 1024 slots, info, sum and 512 bank pairs", item_tag(line_item)));
          end
        end
      end

      // packet words to core_config
      if (packet_valid) begin
        if (packet_first) begin
          if (!pipeline_idle || in_line) begin
            fail("packet started while the pipeline was busy");
          end
          skip_dropped(KIND_PACKET, '0, '0);
          packet_item   = item_index;
          packet_count  = 0;
          packet_errors = 0;
          if (item_index >= item_count || item_kind(item_index) != KIND_PACKET) begin
            fail("unexpected packet");
            packet_errors++;
          end else begin
            item_index++;
          end
          in_packet <= 1'b1;
        end else if (!in_packet) begin
          fail("packet word outside a packet");
        end
        if (packet_word !== words[item_offset(packet_item) + packet_count]) begin
          packet_errors++;
          fail($sformatf("packet word %0d: %h, expected %h", packet_count, packet_word,
                         words[item_offset(packet_item) + packet_count]));
        end
        packet_count = packet_count + 1;
        if (packet_last) begin
          in_packet <= 1'b0;
          if (packet_count != (item_extra(packet_item) & 16'hffff)) begin
            packet_errors++;
            fail($sformatf("packet of %0d words, expected %0d", packet_count, item_extra(packet_item) & 16'hffff));
          end
          register_check <= 3;
          register_row   <= item_extra(packet_item) >> 16;
        end
      end

      // registers after a packet
      if (register_check != 0) begin
        register_check <= register_check - 1;
        if (register_check == 1) begin
          if ({reg_x0, reg_d1, reg_d2, reg_d3, 7'b0, reg_zero_bins, 15'b0, reg_mean_enable} !==
              registers[register_row]) begin
            fail($sformatf("registers after packet %0d differ", packet_item));
          end else if (packet_errors == 0) begin
            pass($sformatf("packet %0d: %0d words and the core registers", packet_item, packet_count));
          end
        end
      end

      // table writes
      if (phase_write_en || disp_write_en) begin
        if (phase_write_en && disp_write_en) begin
          fail("PHASE and DISP written together");
        end else if (table_index >= table_count) begin
          fail("table write beyond the expected ones");
        end else if ({phase_write_en ? 4'd2 : 4'd3,
                      phase_write_en ? {6'b0, phase_write_addr} : {3'b0, disp_write_addr},
                      table_write_data} !== tables[table_index]) begin
          fail($sformatf("table write %0d: %s entry %0d = %h, expected %h", table_index,
                         phase_write_en ? "PHASE" : "DISP", phase_write_en ? phase_write_addr : disp_write_addr,
                         table_write_data, tables[table_index]));
        end else begin
          passed++;
        end
        table_index++;
      end
    end
  end

  // nothing leaves the camera side while it is in reset, sampled mid-cycle
  always @(negedge cam_clk) begin
    if (!cam_rst_n && ((bank_write_en != '0) || (half_full != '0) || ingest_valid || sample_valid || reseed)) begin
      fail("camera side active in reset");
    end
  end

  // measure the camera-to-bank and handoff latencies
  int   cam_cycle = 0;
  int   core_cycle = 0;
  int   pixel_cycle = -1;
  int   full_cycle = -1;
  logic line_pin_before = 1'b0;
  logic [1:0] full_before = '0;
  int   handoff_min = 1000;
  int   handoff_max = 0;

  always @(posedge cam_clk) begin
    cam_cycle <= cam_cycle + 1;
    line_pin_before <= cam_line_valid;
    if (cam_line_valid && !line_pin_before && cam_frame_valid && cam_rst_n) begin
      pixel_cycle <= cam_cycle;
    end
    if (bank_write_en[0] && (bank_write_addr[6:0] == '0) && (pixel_cycle >= 0)) begin
      $display("%0t ns  info  pair 0 sampled at the pins is written to its bank %0d cam cycles later",
               $time, cam_cycle - pixel_cycle);
      pixel_cycle <= -1;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    full_before <= half_full;
    if (((half_full & ~full_before) != '0) && !in_line && !line_valid && core_rst_n) begin
      full_cycle <= core_cycle;
    end
    if (stall) begin
      full_cycle <= -1;
    end else if (line_valid && line_first && (full_cycle >= 0)) begin
      if (core_cycle - full_cycle < handoff_min) handoff_min = core_cycle - full_cycle;
      if (core_cycle - full_cycle > handoff_max) handoff_max = core_cycle - full_cycle;
      full_cycle <= -1;
    end
  end

  // a line in the dropped-packet state must neither write a bank nor raise full
  int         watch_until = -1;
  int         watch_events;
  realtime    watch_start;
  logic [1:0] watch_full;

  always @(negedge cam_clk) begin
    if (watch_until >= 0) begin
      if (bank_write_en != '0 || (half_full & ~watch_full) != '0) begin
        watch_events++;
        if (watch_events == 1) begin
          fail($sformatf("line sent at %0t ns while lines are blocked: bank_write_en %b, full %b to %b",
                         watch_start, bank_write_en, watch_full, half_full));
        end
      end
      watch_full = half_full;
      if (cam_cycle >= watch_until) begin
        if (watch_events == 0) begin
          pass($sformatf("line sent at %0t ns: no bank write and no full while lines are blocked", watch_start));
        end
        watch_until = -1;
      end
    end
  end

  // camera driver
  task automatic cam_word(logic valid, logic [23:0] word);
    @(posedge cam_clk);
    cam_line_valid <= valid;
    cam_pixel      <= word;
  endtask

  task automatic wait_quiet(int target_items);
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    while (quiet < 64) begin
      @(posedge cam_clk);
      cycles++;
      if ((half_full == '0) && (half_taken == '0) && !in_line && !in_packet && (done_delay == '0)) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycles > TIMEOUT_CYCLES) begin
        fail("time-out waiting for the core side to drain");
        break;
      end
    end
    while (item_index < target_items) begin
      if ((item_flags(item_index) & MUST_DROP) != 0) begin
        pass($sformatf("item %0d (tag %0d) dropped as expected", item_index, item_tag(item_index)));
      end else if ((item_flags(item_index) & (MAY_DROP | LOST)) == 0) begin
        fail($sformatf("item %0d (tag %0d) never delivered", item_index, item_tag(item_index)));
      end
      item_index++;
    end
    if (table_index != table_count && target_items == item_count) begin
      fail($sformatf("%0d table writes, expected %0d", table_index, table_count));
    end
  endtask

  task automatic run_op(logic [127:0] op);
    int code;
    int a;
    int b;
    int c;
    int cycles;
    code = int'(op[127:96]);
    a    = int'(op[95:64]);
    b    = int'(op[63:32]);
    c    = int'(op[31:0]);
    case (code)
      OP_IDLE: begin
        repeat (a) cam_word(1'b0, '0);
      end
      OP_FRAME: begin
        @(posedge cam_clk);
        cam_frame_valid <= a[0];
      end
      OP_LINE: begin
        $display("%0t ns  line of %0d pairs%s", $time, a, c[0] ? ", lines blocked" : "");
        if ((c & NOT_WRITTEN) != 0) begin
          watch_events = 0;
          watch_full   = half_full;
          watch_start  = $time;
          watch_until  = cam_cycle + a + WATCH_AFTER;
        end
        for (int word = 0; word < a; word++) begin
          cam_word(1'b1, pixels[b + word]);
        end
        cam_word(1'b0, '0);
      end
      OP_PACKET: begin
        $display("%0t ns  packet of %0d words, header %h", $time, a, words[b]);
        for (int word = 0; word < a; word++) begin
          if (c != 0 && word == c) begin
            cam_frame_valid <= 1'b1;
          end
          cam_word(1'b1, words[b + word]);
        end
        cam_word(1'b0, '0);
      end
      OP_CAM_RESET_LINE: begin
        $display("%0t ns  line of %0d pairs with a cam reset at pair %0d", $time, a, c);
        for (int word = 0; word < a; word++) begin
          if (word == c) begin
            cam_rst_n <= 1'b0;
          end
          if (word == c + 4) begin
            cam_rst_n <= 1'b1;
          end
          cam_word(1'b1, pixels[b + word]);
        end
        cam_word(1'b0, '0);
      end
      OP_CAM_RESET_PKT: begin
        $display("%0t ns  packet of %0d words with a cam reset at word %0d", $time, a, c);
        for (int word = 0; word < a; word++) begin
          if (word == c) begin
            cam_rst_n <= 1'b0;
          end
          if (word == c + 4) begin
            cam_rst_n <= 1'b1;
          end
          cam_word(1'b1, words[b + word]);
        end
        cam_word(1'b0, '0);
      end
      OP_CAM_RESET: begin
        $display("%0t ns  cam reset for %0d cycles", $time, a);
        @(posedge cam_clk);
        cam_rst_n <= 1'b0;
        repeat (a - 1) @(posedge cam_clk);
        cam_rst_n <= 1'b1;
      end
      OP_CORE_PERIOD: begin
        $display("%0t ns  core_clk period %0d ps", $time, a);
        @(posedge core_clk);
        core_half_ns = real'(a) / 2000.0;
      end
      OP_WAIT_SLOTS: begin
        cycles = 0;
        while (!(in_line && slot_count >= a) && cycles < TIMEOUT_CYCLES) begin
          @(posedge cam_clk);
          cycles++;
        end
        if (cycles >= TIMEOUT_CYCLES) begin
          fail("time-out waiting for slots");
        end
      end
      OP_STALL: begin
        @(posedge core_clk);
        stall <= a[0];
      end
      OP_CORE_RESET: begin
        $display("%0t ns  core reset for %0d cycles", $time, a);
        @(posedge core_clk);
        core_rst_n <= 1'b0;
        repeat (a) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      OP_DRAIN: begin
        $display("%0t ns  drain up to item %0d", $time, a);
        wait_quiet(a);
      end
      default: begin
        fail($sformatf("unknown operation %0d", code));
      end
    endcase
  endtask

  // scenario
  initial begin
    string folder;
    $timeformat(-9, 3, "", 0);
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors";
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/ops.hex"}, ops);
    $readmemh({folder, "/items.hex"}, items);
    $readmemh({folder, "/pixels.hex"}, pixels);
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/registers.hex"}, registers);
    $readmemh({folder, "/tables.hex"}, tables);
    op_count    = int'(counts[0]);
    item_count  = int'(counts[1]);
    table_count = int'(counts[2]);
    if (op_count == 0 || $isunknown(counts[0])) begin
      fail($sformatf("no vectors in %s", folder));
      $fatal(1, "0 passed, 1 failed");
    end
    $display("%0d operations, %0d expected items, %0d table writes", op_count, item_count, table_count);

    // release both resets
    repeat (5) @(posedge cam_clk);
    cam_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;

    for (int index = 0; index < op_count; index++) begin
      if (int'(ops[index][127:96]) == OP_END) begin
        break;
      end
      run_op(ops[index]);
    end
    wait_quiet(item_count);

    $display("full rising to the first slot: %0d to %0d core cycles", handoff_min, handoff_max);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "camera-side unit test failed");
    end
    $finish;
  end

  // overall time limit
  initial begin
    #20ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time limit reached");
  end

endmodule
