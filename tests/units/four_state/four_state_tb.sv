// Four-state reset testbench

module four_state_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real CAM_PERIOD = 16.666;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_SYNC_EDGES = 3;
  localparam int RUN_CYCLES = 400;

  logic        cam_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        cam_rst_n;
  logic        core_rst_n;
  logic [15:0] bin_value;
  logic [8:0]  bin_index;
  logic [15:0] bin_tag;
  logic        bin_valid;
  logic [9:0]  scan_out;

  // Inputs are held at known values, functional mode.
  ascan dut (
    .cam_clk         (cam_clk),
    .cam_rst_n       (cam_rst_n),
    .cam_pixel       (24'd0),
    .cam_line_valid  (1'b0),
    .cam_frame_valid (1'b0),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .bin_value       (bin_value),
    .bin_index       (bin_index),
    .bin_tag         (bin_tag),
    .bin_valid       (bin_valid),
    .bin_ready       (1'b1),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (10'd0),
    .scan_out        (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(3.141);
    forever #(CAM_PERIOD / 2) cam_clk = ~cam_clk;
  end

  // sample counts: 0 reset, 1 released
  typedef enum int {BIN_VALID, SCAN_OUT, BIN_VALUE, BIN_INDEX, BIN_TAG, OUTPUTS} output_e;
  string names [OUTPUTS] = '{"bin_valid", "scan_out", "bin_value", "bin_index", "bin_tag"};
  bit control [OUTPUTS] = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
  int samples [OUTPUTS][2];
  int unknown [OUTPUTS][2];
  bit checking = 1'b0;
  bit released = 1'b0;
  int reports = 0;

  function automatic void sample(output_e port, logic [15:0] value, int width, string clock);
    logic [15:0] bits;
    bits = value & ((17'd1 << width) - 1);
    samples[port][released]++;
    if ($isunknown(bits)) begin
      unknown[port][released]++;
      if (control[port] && reports < 10) begin
        reports++;
        $display("%0.1f ns: control output %s is %b at %s", $realtime, names[port], bits, clock);
      end
    end
  endfunction

  // check every output between edges of each clock
  always @(negedge core_clk) begin
    if (checking) begin
      sample(BIN_VALID, {15'd0, bin_valid}, 1, "core_clk");
      sample(SCAN_OUT, {6'd0, scan_out}, 10, "core_clk");
      sample(BIN_VALUE, bin_value, 16, "core_clk");
      sample(BIN_INDEX, {7'd0, bin_index}, 9, "core_clk");
      sample(BIN_TAG, bin_tag, 16, "core_clk");
    end
  end
  always @(negedge cam_clk) begin
    if (checking) sample(SCAN_OUT, {6'd0, scan_out}, 10, "cam_clk");
  end

  // Assert both resets from unknown, release them apart, then run on.
  initial begin
    int failures;
    cam_rst_n = 1'bx;
    core_rst_n = 1'bx;
    #(1.0);
    cam_rst_n = 1'b0;
    core_rst_n = 1'b0;
    $display("resets asserted at %0.1f ns", $realtime);

    // The logic enters reset on the third edge that samples the input low, so outputs are judged from then on.
    repeat (RESET_SYNC_EDGES) @(posedge core_clk);
    #(1.0);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge cam_clk);
    #(1.0);
    core_rst_n = 1'b1;
    repeat (3) @(posedge cam_clk);
    #(2.0);
    cam_rst_n = 1'b1;
    released = 1'b1;
    $display("core reset released, cam reset released at %0.1f ns", $realtime);
    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;

    // summary
    failures = 0;
    for (int port = 0; port < OUTPUTS; port++) begin
      $display("output %s %s: %0d of %0d samples unknown in reset, %0d of %0d after release",
               names[port], control[port] ? "control" : "data",
               unknown[port][0], samples[port][0], unknown[port][1], samples[port][1]);
      if (control[port] && (unknown[port][0] + unknown[port][1] != 0 || samples[port][1] == 0)) failures++;
    end
    if (failures != 0) begin
      $error("%0d control outputs unknown after reset", failures);
      $display("FOUR STATE FAIL");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
