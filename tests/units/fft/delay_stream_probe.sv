// FFT delay line stream probe

module delay_stream_probe (
  input logic clk,
  input logic fft_in_valid
);

  localparam int FIRST_STAGE = 4;
  localparam int LAST_STAGE  = 10;

  string  stream_dir = "build/trial_rings/stream";
  int     window_cycles = 20000;
  longint cycle = 0;
  longint start_cycle = -1;
  int     written = 0;
  bit     done = 1'b0;
  int     files [FIRST_STAGE:LAST_STAGE];

  // open one file a stage, named by its depth
  initial begin
    void'($value$plusargs("stream_dir=%s", stream_dir));
    void'($value$plusargs("stream_cycles=%d", window_cycles));
    for (int s = FIRST_STAGE; s <= LAST_STAGE; s++) begin
      files[s] = $fopen($sformatf("%s/delay_%0d.txt", stream_dir, 1 << (10 - s)), "w");
      if (files[s] == 0) $error("stream probe: %s/delay_%0d.txt not opened", stream_dir, 1 << (10 - s));
    end
    $display("stream probe: %0d core cycles from the first FFT input into %s", window_cycles, stream_dir);
  end

  // Sample at the clock edge, before the nonblocking updates, so that each line holds what the
  // delay's registers take at that edge.
  logic        advance   [FIRST_STAGE:LAST_STAGE];
  logic [29:0] delay_in  [FIRST_STAGE:LAST_STAGE];
  logic [29:0] delay_out [FIRST_STAGE:LAST_STAGE];

  for (genvar s = FIRST_STAGE; s <= LAST_STAGE; s++) begin : g_tap
    assign advance[s]   = ascan_tb.dut.u_fft.g_stage[s].g_flops.u_delay.advance;
    assign delay_in[s]  = ascan_tb.dut.u_fft.g_stage[s].g_flops.u_delay.delay_in;
    assign delay_out[s] = ascan_tb.dut.u_fft.g_stage[s].g_flops.u_delay.delay_out;
  end

  always @(posedge clk) begin
    cycle++;
    if (start_cycle < 0 && fft_in_valid === 1'b1) begin
      start_cycle = cycle;
      $display("[%0t] stream probe: window opens at core cycle %0d", $time, cycle);
    end
    if (start_cycle >= 0 && !done) begin
      for (int s = FIRST_STAGE; s <= LAST_STAGE; s++) begin
        $fdisplay(files[s], "%b %h %h", advance[s], delay_in[s], delay_out[s]);
      end
      written++;
      if (written == window_cycles) begin
        done = 1'b1;
        for (int s = FIRST_STAGE; s <= LAST_STAGE; s++) $fclose(files[s]);
        $display("[%0t] stream probe: window closes at core cycle %0d, %0d cycles written", $time, cycle, written);
      end
    end
  end

  final begin
    if (!done) $display("stream probe: window incomplete, %0d of %0d cycles written", written, window_cycles);
  end

endmodule

bind ascan_tb delay_stream_probe u_delay_stream_probe (
  .clk          (dut.u_fft.clk),
  .fft_in_valid (dut.u_fft.in_valid)
);
