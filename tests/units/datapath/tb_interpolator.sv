// Interpolator unit testbench

`ifndef TB_TAPS
`define TB_TAPS 6
`endif

module tb_interpolator;

  localparam int TAPS = `TB_TAPS;
  localparam int LINES = 3;
  localparam int SAMPLES = LINES * 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic advance = 1'b0;

  always #5 clk = ~clk;

  // unit under test
  logic             in_valid;
  logic             in_first;
  logic             in_last;
  logic [41:0]      in_info;
  logic [12:0]      in_base;
  logic [5:0]       in_phase;
  logic             gather_read_en;
  logic [3:0][7:0]  gather_read_addr;
  logic             gather_done;
  logic [3:0][31:0] bank_read_data;
  logic             phase_write_en;
  logic [5:0]       phase_write_addr;
  logic [63:0]      table_write_data;
  logic             out_valid;
  logic             out_first;
  logic             out_last;
  logic [41:0]      out_info;
  logic [15:0]      out_sample;
  logic             idle;

  interpolator #(
    .TAPS (TAPS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .mem_access       (1'b1),
    .advance          (advance),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_info          (in_info),
    .in_base          (in_base),
    .in_phase         (in_phase),
    .gather_read_en   (gather_read_en),
    .gather_read_addr (gather_read_addr),
    .gather_done      (gather_done),
    .bank_read_data   (bank_read_data),
    .phase_write_en   (phase_write_en),
    .phase_write_addr (phase_write_addr),
    .table_write_data (table_write_data),
    .out_valid        (out_valid),
    .out_first        (out_first),
    .out_last         (out_last),
    .out_info         (out_info),
    .out_sample       (out_sample),
    .idle             (idle)
  );

  // vectors
  logic [63:0] tables [0:127];
  logic [15:0] samples [0:SAMPLES-1];
  logic [18:0] positions [0:SAMPLES-1];
  logic [41:0] infos [0:LINES-1];
  logic [15:0] expect_y [0:SAMPLES-1];

  initial begin
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "tests/cases/datapath";
    end
    $readmemh($sformatf("%s/interp_t%0d_tables.hex", dir, TAPS), tables);
    $readmemh($sformatf("%s/interp_t%0d_samples.hex", dir, TAPS), samples);
    $readmemh($sformatf("%s/interp_t%0d_positions.hex", dir, TAPS), positions);
    $readmemh($sformatf("%s/interp_t%0d_info.hex", dir, TAPS), infos);
    $readmemh($sformatf("%s/interp_t%0d_expect.hex", dir, TAPS), expect_y);
  end

  // four line banks answering the gather reads
  logic [31:0] banks [0:3][0:255];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (gather_read_en && advance) begin
        bank_read_data[bank] <= banks[bank][gather_read_addr[bank]];
      end
    end
  end

  task automatic fill_half(input int line);
    logic half;
    half = infos[line][41];
    for (int q = 0; q < 512; q++) begin
      banks[q % 4][{half, 7'(q >> 2)}] = {samples[line * 1024 + 2 * q + 1], samples[line * 1024 + 2 * q]};
    end
    $display("bank half %0d holds line %0d", half, line);
  endtask

  // advance pattern, with runs of stalls
  int stall_percent = 30;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
    end else begin
      advance <= ($urandom % 100) >= stall_percent;
    end
  end

  // sample source, one sample per advance cycle
  int  send_index = 0;
  int  send_limit = 0;
  int  send_line = 0;

  always_comb begin
    in_valid = send_index < send_limit;
    in_first = in_valid && (send_index % 1024) == 0;
    in_last = in_valid && (send_index % 1024) == 1023;
    in_info = in_first ? infos[send_index / 1024] : 42'h0;
    in_base = in_valid ? positions[send_index][18:6] : 13'h0;
    in_phase = in_valid ? positions[send_index][5:0] : 6'h0;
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
  int reads_made = 0;
  int done_count = 0;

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
    if (rst_n && gather_read_en && advance) begin
      reads_made <= reads_made + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && gather_done) begin
      done_count <= done_count + 1;
      check(reads_made == (done_count + 1) * 1024,
            $sformatf("gather_done after %0d reads, line %0d", reads_made, done_count));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && advance && out_valid) begin
      int line;
      line = receive_index / 1024;
      check(out_sample == expect_y[receive_index],
            $sformatf("sample %0d: got %0d, expected %0d", receive_index,
                      $signed(out_sample), $signed(expect_y[receive_index])));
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

  task automatic load_table(input int number);
    for (int entry = 0; entry < 64; entry++) begin
      @(negedge clk);
      phase_write_en = 1'b1;
      phase_write_addr = 6'(entry);
      table_write_data = tables[number * 64 + entry];
    end
    @(negedge clk);
    phase_write_en = 1'b0;
    $display("PHASE table %0d loaded", number);
  endtask

  task automatic wait_idle();
    while (!(idle && send_index == send_limit)) begin
      @(negedge clk);
    end
  endtask

  // test sequence
  initial begin
    int cycles;
    phase_write_en = 1'b0;
    phase_write_addr = '0;
    table_write_data = '0;
    $display("interpolator test, TAPS %0d", TAPS);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // first line alone, with the designed table
    fill_half(0);
    fill_half(1);
    load_table(0);
    send_limit = 1024;
    wait_idle();
    check(done_count == 1, "one gather_done after line 0");

    // second and third lines back to back, random table, half 0 refilled
    fill_half(2);
    load_table(1);
    stall_percent = 10;
    send_limit = 3072;
    wait_idle();
    repeat (4) @(negedge clk);

    check(receive_index == SAMPLES, $sformatf("%0d samples out", receive_index));
    check(done_count == LINES, $sformatf("%0d gather_done pulses", done_count));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("interpolator test failed");
    end
    $finish;
  end

  // guard against a hang
  initial begin
    #2000000;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("interpolator test timed out");
    $finish;
  end

endmodule
