// FFT delay line replay

module delay_replay_tb;

  int    depth = 0;
  string stream_file = "";
  string vcd_file = "";
  real   period_ns = 8.333;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        advance = 1'b0;
  logic [29:0] delay_in = '0;
  logic [29:0] delay_out;

  fft_delay dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .scan_en   (1'b0),
    .delay_in  (delay_in),
    .delay_out (delay_out)
  );

  // stream as captured, one entry a core cycle
  bit          stream_advance [$];
  logic [29:0] stream_in      [$];

  // words written so far, and the checks against them
  logic [29:0] written [$];
  int          errors = 0;
  longint      checked = 0;

  always #(period_ns / 2.0) clk = ~clk;

  task automatic read_stream();
    int          file;
    int          count;
    bit          bit_advance;
    logic [29:0] word_in;
    logic [29:0] word_out;
    file = $fopen(stream_file, "r");
    if (file == 0) begin
      $error("replay: stream %s not opened", stream_file);
      $finish;
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%b %h %h\n", bit_advance, word_in, word_out);
      if (count == 3) begin
        stream_advance.push_back(bit_advance);
        stream_in.push_back(word_in);
      end else if (count > 0) begin
        $error("replay: line %0d of %s unparsed", stream_in.size() + 1, stream_file);
        $finish;
      end else begin
        break;
      end
    end
    $fclose(file);
  endtask

  // Compare after each edge, once the line has taken depth words, with the word written depth
  // advances before.
  task automatic check_output();
    logic [29:0] expected;
    if (written.size() < depth) return;
    expected = written[written.size() - depth];
    checked++;
    if (delay_out !== expected) begin
      errors++;
      if (errors <= 10) begin
        $error("replay: delay_out %h, expected %h, after %0d advances", delay_out, expected, written.size());
      end
    end
  endtask

  // drive one pass of the stream, each entry half a cycle ahead of its edge
  task automatic play(string name);
    for (int i = 0; i < stream_in.size(); i++) begin
      advance = stream_advance[i];
      delay_in = stream_in[i];
      @(posedge clk);
      if (advance) written.push_back(delay_in);
      @(negedge clk);
      check_output();
    end
    $display("[%0t] replay: %s pass done, %0d advances, %0d outputs checked, %0d errors",
             $time, name, written.size(), checked, errors);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("depth=%d", depth));
    void'($value$plusargs("stream=%s", stream_file));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (depth < 1 || stream_file == "" || vcd_file == "") begin
      $error("replay: +depth, +stream and +vcd are required");
      $finish;
    end
    read_stream();
    $display("replay: %0d cycles of %s, delay of %0d expected", stream_in.size(), stream_file, depth);
    if (stream_in.size() <= depth) begin
      $error("replay: stream shorter than the delay");
      $finish;
    end

    // reset the line for two cycles
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Play the window twice and dump the second pass only, so that every register holds words
    // of the stream when the activity is counted.
    play("fill");
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    play("measured");
    $dumpflush;

    if (errors == 0 && checked > 0) begin
      $display("REPLAY PASS depth %0d: %0d outputs checked", depth, checked);
    end else begin
      $error("REPLAY FAIL depth %0d: %0d of %0d outputs wrong", depth, errors, checked);
    end
    $finish;
  end

endmodule
