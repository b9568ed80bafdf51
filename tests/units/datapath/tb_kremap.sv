// Position remap unit testbench

`ifndef TB_TAPS
`define TB_TAPS 6
`endif

module tb_kremap;

  localparam int TAPS = `TB_TAPS;
  localparam int LINES = 4;
  localparam int SAMPLES = LINES * 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic advance = 1'b0;

  always #5 clk = ~clk;

  // unit under test
  logic [47:0] reg_x0;
  logic [47:0] reg_d1;
  logic [47:0] reg_d2;
  logic [47:0] reg_d3;
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [41:0] in_info;
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic [41:0] out_info;
  logic [12:0] out_base;
  logic [5:0]  out_phase;
  logic        idle;

  kremap #(
    .TAPS (TAPS)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .scan_en   (1'b0),
    .reg_x0    (reg_x0),
    .reg_d1    (reg_d1),
    .reg_d2    (reg_d2),
    .reg_d3    (reg_d3),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_info   (in_info),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_last  (out_last),
    .out_info  (out_info),
    .out_base  (out_base),
    .out_phase (out_phase),
    .idle      (idle)
  );

  // vectors, five words a line: x0, d1, d2, d3, info
  logic [47:0] regs [0:5*LINES-1];
  logic [18:0] expect_position [0:SAMPLES-1];

  initial begin
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "tests/cases/datapath";
    end
    $readmemh($sformatf("%s/kremap_t%0d_regs.hex", dir, TAPS), regs);
    $readmemh($sformatf("%s/kremap_t%0d_expect.hex", dir, TAPS), expect_position);
  end

  // advance pattern
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
    end else begin
      advance <= ($urandom % 100) >= 25;
    end
  end

  // sample source, lines back to back except for a gap after the second
  int send_index = 0;
  int gap = 0;
  int line_now;

  // The registers change only as a new line starts, as packets do between lines.
  always_comb begin
    line_now = send_index / 1024;
    in_valid = send_index < SAMPLES && gap == 0;
    in_first = in_valid && (send_index % 1024) == 0;
    in_last = in_valid && (send_index % 1024) == 1023;
    in_info = in_first ? regs[5 * line_now + 4][41:0] : 42'h0;
    if (line_now < LINES) begin
      reg_x0 = regs[5 * line_now];
      reg_d1 = regs[5 * line_now + 1];
      reg_d2 = regs[5 * line_now + 2];
      reg_d3 = regs[5 * line_now + 3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && advance) begin
      if (gap > 0) begin
        gap <= gap - 1;
      end else if (in_valid) begin
        send_index <= send_index + 1;
        if (send_index == 2047) begin
          gap <= 7;
        end
      end
    end
  end

  // result checks
  int passed = 0;
  int failed = 0;
  int receive_index = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  always_ff @(posedge clk) begin
    if (rst_n && advance && out_valid) begin
      int line;
      line = receive_index / 1024;
      check({out_base, out_phase} == expect_position[receive_index],
            $sformatf("sample %0d: base %0d phase %0d, expected base %0d phase %0d", receive_index,
                      $signed(out_base), out_phase, $signed(expect_position[receive_index][18:6]),
                      expect_position[receive_index][5:0]));
      check(out_first == ((receive_index % 1024) == 0), $sformatf("first flag at %0d", receive_index));
      check(out_last == ((receive_index % 1024) == 1023), $sformatf("last flag at %0d", receive_index));
      if (out_first) begin
        check(out_info == regs[5 * line + 4][41:0], $sformatf("info of line %0d", line));
      end
      if ((receive_index % 1024) == 1023) begin
        $display("line %0d checked, %0d passed, %0d failed so far", line, passed, failed);
      end
      receive_index <= receive_index + 1;
    end
  end

  // test sequence
  initial begin
    $display("kremap test, TAPS %0d", TAPS);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (!(idle && send_index == SAMPLES)) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    check(receive_index == SAMPLES, $sformatf("%0d samples out", receive_index));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("kremap test failed");
    end
    $finish;
  end

  // guard against a hang
  initial begin
    #2000000;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("kremap test timed out");
    $finish;
  end

endmodule
