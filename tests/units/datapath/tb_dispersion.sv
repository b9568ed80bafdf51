// Dispersion unit testbench

module tb_dispersion;

  localparam int LINES = 3;
  localparam int SAMPLES = LINES * 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic advance = 1'b0;

  always #5 clk = ~clk;

  // unit under test
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [41:0] in_info;
  logic [15:0] in_sample;
  logic        disp_write_en;
  logic [8:0]  disp_write_addr;
  logic [63:0] table_write_data;
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic [41:0] out_info;
  logic [13:0] out_re;
  logic [13:0] out_im;
  logic        idle;

  dispersion dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .mem_access       (1'b1),
    .advance          (advance),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_info          (in_info),
    .in_sample        (in_sample),
    .disp_write_en    (disp_write_en),
    .disp_write_addr  (disp_write_addr),
    .table_write_data (table_write_data),
    .out_valid        (out_valid),
    .out_first        (out_first),
    .out_last         (out_last),
    .out_info         (out_info),
    .out_re           (out_re),
    .out_im           (out_im),
    .idle             (idle)
  );

  // vectors
  logic [63:0] tables [0:1023];
  logic [15:0] samples [0:SAMPLES-1];
  logic [41:0] infos [0:LINES-1];
  logic [27:0] expect_complex [0:SAMPLES-1];

  initial begin
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "tests/cases/datapath";
    end
    $readmemh($sformatf("%s/disp_tables.hex", dir), tables);
    $readmemh($sformatf("%s/disp_samples.hex", dir), samples);
    $readmemh($sformatf("%s/disp_info.hex", dir), infos);
    $readmemh($sformatf("%s/disp_expect.hex", dir), expect_complex);
  end

  // advance pattern, with runs of stalls
  int stall_percent = 35;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
    end else begin
      advance <= ($urandom % 100) >= stall_percent;
    end
  end

  // sample source
  int send_index = 0;
  int send_limit = 0;

  always_comb begin
    in_valid = send_index < send_limit;
    in_first = in_valid && (send_index % 1024) == 0;
    in_last = in_valid && (send_index % 1024) == 1023;
    in_info = in_first ? infos[send_index / 1024] : 42'h0;
    in_sample = in_valid ? samples[send_index] : 16'h0;
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      send_index <= send_index + 1;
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
      check({out_re, out_im} == expect_complex[receive_index],
            $sformatf("sample %0d: got %0d %0d, expected %0d %0d", receive_index,
                      $signed(out_re), $signed(out_im),
                      $signed(expect_complex[receive_index][27:14]),
                      $signed(expect_complex[receive_index][13:0])));
      check(out_first == ((receive_index % 1024) == 0), $sformatf("first flag at %0d", receive_index));
      check(out_last == ((receive_index % 1024) == 1023), $sformatf("last flag at %0d", receive_index));
      if (out_first) begin
        check(out_info == infos[line], $sformatf("info of line %0d", line));
      end
      if ((receive_index % 1024) == 1023) begin
        $display("line %0d checked, %0d passed, %0d failed so far", line, passed, failed);
      end
      receive_index <= receive_index + 1;
    end
  end

  // zeros between lines
  always_ff @(posedge clk) begin
    if (rst_n && !out_valid) begin
      check(out_re == '0 && out_im == '0, "zero data while not valid");
    end
  end

  // read and capture spacing seen at the macro pins
  int read_cycles = 0;
  int last_read = -10;
  int cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && dut.disp_read) begin
      read_cycles <= read_cycles + 1;
      last_read <= cycle;
      check(cycle - last_read >= 2, $sformatf("read in cycle %0d follows a read", cycle));
    end
    if (rst_n && dut.disp_capture) begin
      check(cycle - last_read >= 2, $sformatf("capture in cycle %0d one cycle after its read", cycle));
    end
  end

  task automatic load_table(input int number);
    for (int entry = 0; entry < 512; entry++) begin
      @(negedge clk);
      disp_write_en = 1'b1;
      disp_write_addr = 9'(entry);
      table_write_data = tables[number * 512 + entry];
    end
    @(negedge clk);
    disp_write_en = 1'b0;
    $display("DISP table %0d loaded", number);
  endtask

  task automatic wait_idle();
    while (!(idle && send_index == send_limit)) begin
      @(negedge clk);
    end
  endtask

  // test sequence
  initial begin
    disp_write_en = 1'b0;
    disp_write_addr = '0;
    table_write_data = '0;
    $display("dispersion test");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    load_table(0);
    send_limit = 1024;
    wait_idle();

    load_table(1);
    stall_percent = 50;
    send_limit = 3072;
    wait_idle();
    repeat (4) @(negedge clk);

    check(receive_index == SAMPLES, $sformatf("%0d samples out", receive_index));
    check(read_cycles == SAMPLES / 2, $sformatf("%0d DISP reads", read_cycles));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("dispersion test failed");
    end
    $finish;
  end

  // guard against a hang
  initial begin
    #2000000;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("dispersion test timed out");
    $finish;
  end

endmodule
