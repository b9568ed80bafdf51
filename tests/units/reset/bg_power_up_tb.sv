// BG pins from power-up

module bg_power_up_tb;

  localparam int  RESET_CYCLES  = 6;
  localparam int  HIGH_CYCLES   = 40;
  localparam int  RUN_CYCLES    = 3000;
  localparam int  MIN_ENABLED   = 50;
  localparam int  ERRORS_SHOWN  = 20;
  localparam real CAM_HALF_NS   = 8.333;
  localparam real CAM_OFFSET_NS = 3.141;
  localparam real CORE_HALF_NS  = 4.1665;

  // Leave the resets and camera pins unknown at power-up.
  logic        cam_clk = 1'b0;
  logic        cam_rst_n;
  logic [23:0] cam_pixel;
  logic        cam_line_valid;
  logic        cam_frame_valid;
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        test_mode = 1'b0;
  logic [15:0] bin_value;
  logic [8:0]  bin_index;
  logic [15:0] bin_tag;
  logic        bin_valid;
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
    .bin_ready       (1'b1),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (10'd0),
    .scan_out        (scan_out)
  );

  string mode = "func";
  int    seed = 1;
  int    undriven = 0;
  int    errors = 0;
  int    edges = 0;
  bit    judging = 1'b0;
  bit    released = 1'b0;
  int    enabled [2] = '{0, 0};

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(CAM_OFFSET_NS);
    forever #(CAM_HALF_NS) cam_clk = ~cam_clk;
  end

  always @(posedge cam_clk) edges++;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  // Judge the pins at the falling edge, where they hold what the macro takes on the next rising edge.
  always @(negedge cam_clk) begin
    if (judging) begin
      if ($isunknown(dut.u_bg_median.u_bg.u_macro.A_MEN)) begin
        fail($sformatf("BG A_MEN unknown before edge %0d", edges + 1));
      end else if (dut.u_bg_median.u_bg.u_macro.A_MEN) begin
        enabled[0]++;
        if ($isunknown({dut.u_bg_median.u_bg.u_macro.A_WEN, dut.u_bg_median.u_bg.u_macro.A_ADDR})) begin
          fail($sformatf("BG port A enabled before edge %0d with A_WEN %b A_ADDR %b", edges + 1,
                         dut.u_bg_median.u_bg.u_macro.A_WEN, dut.u_bg_median.u_bg.u_macro.A_ADDR));
        end
        if ($isunknown(dut.u_bg_median.u_bg.u_macro.A_DIN)) begin
          fail($sformatf("BG port A enabled before edge %0d with A_DIN %h", edges + 1,
                         dut.u_bg_median.u_bg.u_macro.A_DIN));
        end
      end
      if ($isunknown(dut.u_bg_median.u_bg.u_macro.B_MEN)) begin
        fail($sformatf("BG B_MEN unknown before edge %0d", edges + 1));
      end else if (dut.u_bg_median.u_bg.u_macro.B_MEN) begin
        enabled[1]++;
        if ($isunknown({dut.u_bg_median.u_bg.u_macro.B_REN, dut.u_bg_median.u_bg.u_macro.B_ADDR})) begin
          fail($sformatf("BG port B enabled before edge %0d with B_REN %b B_ADDR %b", edges + 1,
                         dut.u_bg_median.u_bg.u_macro.B_REN, dut.u_bg_median.u_bg.u_macro.B_ADDR));
        end
      end
    end
  end

  // Drive the camera pins between edges, with both valids high across the release and drawn bursts after it.
  initial begin : camera
    #(1.0);
    void'($urandom(seed));
    forever begin
      if (released && undriven > 0) begin
        undriven--;
      end else begin
        cam_pixel = 24'($urandom());
        if (!released || edges < HIGH_CYCLES) begin
          cam_line_valid = 1'b1;
          cam_frame_valid = 1'b1;
        end else begin
          if ($urandom_range(7) == 0) cam_line_valid = !cam_line_valid;
          if ($urandom_range(63) == 0) cam_frame_valid = !cam_frame_valid;
        end
      end
      @(negedge cam_clk);
      #(0.5);
    end
  end

  initial begin : main
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("undriven=%d", undriven));
    if (mode == "test") begin
      test_mode = 1'b1;
    end else if (mode != "func") begin
      fail($sformatf("unknown +mode=%s, use func or test", mode));
    end
    $display("BG pins from power-up: %s mode, seed %0d, camera pins unknown for %0d edges after the release", mode,
             seed, undriven);

    // Force the access enable high to see the check fail.
    if ($test$plusargs("force_access")) begin
      force dut.cam_mem_access = 1'b1;
      $display("cam_mem_access forced high");
    end

    // Assert both resets with cam_clk running.
    #(1.0);
    cam_rst_n = 1'b0;
    core_rst_n = 1'b0;
    $display("[%0.3f ns] resets asserted", $realtime);

    // Judge from the second edge that samples the reset low, where the ports are disabled.
    @(posedge cam_clk);
    @(posedge cam_clk);
    #(1.0);
    judging = 1'b1;
    $display("[%0.3f ns] judging the BG pins from edge %0d", $realtime, edges + 1);

    // Release the cam reset with both valids high, then the core reset.
    repeat (RESET_CYCLES - 2) @(posedge cam_clk);
    #(CAM_HALF_NS * 0.4);

    // Leave the camera pins unknown for +undriven edges. With 3 or more, the edge that releases the
    // logic samples them unknown, which the check must catch.
    if (undriven > 0) begin
      cam_pixel = 'x;
      cam_line_valid = 1'bx;
      cam_frame_valid = 1'bx;
    end
    cam_rst_n = 1'b1;
    released = 1'b1;
    $display("[%0.3f ns] cam reset released after edge %0d", $realtime, edges);
    repeat (10) @(posedge core_clk);
    core_rst_n = 1'b1;

    // Run drawn bursts and report progress.
    while (edges < RUN_CYCLES) begin
      repeat (1000) @(posedge cam_clk);
      $display("[%0.3f ns] edge %0d: port A enabled on %0d edges, port B on %0d, %0d errors", $realtime, edges,
               enabled[0], enabled[1], errors);
    end

    // Check that both ports were in use.
    if (enabled[0] < MIN_ENABLED || enabled[1] < MIN_ENABLED) begin
      fail($sformatf("ports enabled on %0d and %0d edges, fewer than %0d", enabled[0], enabled[1], MIN_ENABLED));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
