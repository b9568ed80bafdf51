// FFT unit testbench

module fft_tb;

  localparam int SLOTS = 1024;
  localparam int MAX_FRAMES = 64;
  localparam int DRAIN_CYCLES = 4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  advance = 3'b111;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [41:0] in_info = '0;
  logic [13:0] in_re = '0;
  logic [13:0] in_im = '0;
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic [9:0]  out_index;
  logic [41:0] out_info;
  logic [13:0] out_re;
  logic [13:0] out_im;

  fft u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mem_access (1'b1),
    .advance    (advance),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_info    (in_info),
    .in_re      (in_re),
    .in_im      (in_im),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_index  (out_index),
    .out_info   (out_info),
    .out_re     (out_re),
    .out_im     (out_im)
  );

  always #4 clk = ~clk;

  // vectors
  logic [27:0] input_words    [MAX_FRAMES * SLOTS];
  logic [27:0] expected_words [MAX_FRAMES * SLOTS];
  logic [63:0] schedule       [MAX_FRAMES];
  int          frames;
  string       cases;

  initial begin
    for (int f = 0; f < MAX_FRAMES; f++) begin
      schedule[f] = '1;
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/fft";
    end
    $readmemh({cases, "/input.hex"}, input_words);
    $readmemh({cases, "/expected.hex"}, expected_words);
    $readmemh({cases, "/schedule.hex"}, schedule);
    frames = 0;
    while (frames < MAX_FRAMES && schedule[frames] !== '1) begin
      frames++;
    end
    if (frames == 0) begin
      $fatal(1, "no frames in %s/schedule.hex", cases);
    end
  end

  // count advance cycles, the time base of every latency
  longint advance_cycles = 0;
  longint held_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && advance[0]) begin
      advance_cycles <= advance_cycles + 1;
    end
    if (rst_n && !advance[0]) begin
      held_cycles <= held_cycles + 1;
    end
  end

  // drive advance, toggling at random while the frame asks for it
  logic toggle = 1'b0;

  always @(posedge clk) begin
    if (toggle && $urandom_range(99) < 35) begin
      advance <= 3'b000;
    end else begin
      advance <= 3'b111;
    end
  end

  // drive the frames
  longint first_in_cycle [MAX_FRAMES];
  bit     driving_done = 1'b0;

  // wait for the edge that takes the current input, then step to the falling edge
  task automatic hold_until_taken();
    @(posedge clk);
    while (!advance[0]) begin
      @(posedge clk);
    end
    @(negedge clk);
  endtask

  task automatic drive_idle();
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_info = '0;
    in_re = '0;
    in_im = '0;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("fft_tb: %0d frames from %s", frames, cases);
    for (int f = 0; f < frames; f++) begin
      int gap;
      gap = int'(schedule[f][63:48]);
      toggle = schedule[f][44];
      drive_idle();
      for (int g = 0; g < gap; g++) begin
        hold_until_taken();
      end
      for (int n = 0; n < SLOTS; n++) begin
        in_valid = 1'b1;
        in_first = (n == 0);
        in_last = (n == SLOTS - 1);
        in_info = (n == 0) ? schedule[f][41:0] : '0;
        in_re = input_words[f * SLOTS + n][27:14];
        in_im = input_words[f * SLOTS + n][13:0];
        if (n == 0) begin
          first_in_cycle[f] = advance_cycles;
        end
        hold_until_taken();
      end
    end
    drive_idle();
    toggle = 1'b0;
    driving_done = 1'b1;
  end

  // check every output sample
  int passed = 0;
  int failed = 0;
  int frame_out = 0;
  int slot = 0;
  int frame_errors = 0;

  always @(posedge clk) begin
    if (rst_n && advance[2] && out_valid) begin
      if (frame_out >= frames) begin
        failed++;
        if (failed < 20) begin
          $display("unexpected output at index %0d after the last frame", out_index);
        end
      end else begin
        logic [27:0] want;
        bit          good;
        want = expected_words[frame_out * SLOTS + slot];
        good = ({out_re, out_im} === want)
            && (out_index === 10'(slot))
            && (out_first === (slot == 0))
            && (out_last === (slot == SLOTS - 1))
            && (slot != 0 || out_info === schedule[frame_out][41:0]);
        if (good) begin
          passed++;
        end else begin
          failed++;
          frame_errors++;
          if (frame_errors <= 5) begin
            $display("frame %0d slot %0d: got re %0d im %0d index %0d first %0b last %0b, want re %0d im %0d",
                     frame_out, slot, $signed(out_re), $signed(out_im), out_index, out_first, out_last,
                     $signed(want[27:14]), $signed(want[13:0]));
          end
        end
        if (slot == 0) begin
          $display("frame %0d: first output %0d advance cycles after its first input",
                   frame_out, advance_cycles - first_in_cycle[frame_out]);
        end
        if (slot == SLOTS - 2) begin
          $display("frame %0d: slot 1022 %0d advance cycles after its first input",
                   frame_out, advance_cycles - first_in_cycle[frame_out]);
        end
        if (slot == SLOTS - 1) begin
          $display("frame %0d: %0d outputs checked, %0d failed", frame_out, SLOTS, frame_errors);
          frame_out++;
          slot = 0;
          frame_errors = 0;
        end else begin
          slot++;
        end
      end
    end
  end

  // finish once every frame is out, counting missing outputs as failures
  initial begin
    wait (driving_done);
    for (int c = 0; c < DRAIN_CYCLES && frame_out < frames; c++) begin
      @(posedge clk);
    end
    repeat (SLOTS) @(posedge clk);
    $display("advance was low in %0d cycles", held_cycles);
    if (frame_out < frames) begin
      $display("timed out with %0d of %0d frames out", frame_out, frames);
      failed += (frames - frame_out) * SLOTS - slot;
    end
    if (failed == 0 && frames > 0 && passed == frames * SLOTS) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end else begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
  end

endmodule
