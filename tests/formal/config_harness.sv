// Core configuration proof harness

// Reference core_config against the variant, all inputs free. The clock
// gates keep their latch model, so the proof runs on the global clock.
module config_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pkt_valid,
  input  logic        pkt_first,
  input  logic        pkt_last,
  input  logic [23:0] pkt_word
);

  // Start in reset. The first step comes from $initstate, because clk is a
  // free input here and a register on it would count clock edges.
  logic initial_step;

  first_step u_first_step (
    .active (initial_step)
  );

  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
    end
  end

  logic [47:0] reg_x0 [2];
  logic [47:0] reg_d1 [2];
  logic [47:0] reg_d2 [2];
  logic [47:0] reg_d3 [2];
  logic [8:0]  reg_zero_bins [2];
  logic        reg_mean_enable [2];
  logic        phase_write_en [2];
  logic [5:0]  phase_write_addr [2];
  logic        disp_write_en [2];
  logic [8:0]  disp_write_addr [2];
  logic [63:0] table_write_data [2];

  core_config u_reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pkt_valid        (pkt_valid),
    .pkt_first        (pkt_first),
    .pkt_last         (pkt_last),
    .pkt_word         (pkt_word),
    .reg_x0           (reg_x0[0]),
    .reg_d1           (reg_d1[0]),
    .reg_d2           (reg_d2[0]),
    .reg_d3           (reg_d3[0]),
    .reg_zero_bins    (reg_zero_bins[0]),
    .reg_mean_enable  (reg_mean_enable[0]),
    .phase_write_en   (phase_write_en[0]),
    .phase_write_addr (phase_write_addr[0]),
    .disp_write_en    (disp_write_en[0]),
    .disp_write_addr  (disp_write_addr[0]),
    .table_write_data (table_write_data[0])
  );

  core_config_variant u_variant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pkt_valid        (pkt_valid),
    .pkt_first        (pkt_first),
    .pkt_last         (pkt_last),
    .pkt_word         (pkt_word),
    .reg_x0           (reg_x0[1]),
    .reg_d1           (reg_d1[1]),
    .reg_d2           (reg_d2[1]),
    .reg_d3           (reg_d3[1]),
    .reg_zero_bins    (reg_zero_bins[1]),
    .reg_mean_enable  (reg_mean_enable[1]),
    .phase_write_en   (phase_write_en[1]),
    .phase_write_addr (phase_write_addr[1]),
    .disp_write_en    (disp_write_en[1]),
    .disp_write_addr  (disp_write_addr[1]),
    .table_write_data (table_write_data[1])
  );

  // The registers and gate latches without reset power up alike in both
  // copies, to any value.
  always_comb begin
    if (initial_step) begin
      assume (u_reference.entry_word0 == u_variant.entry_word0);
      assume (u_reference.entry_word1 == u_variant.entry_word1);
      assume (u_reference.table_write_data == u_variant.table_write_data);
    end
  end

  for (genvar index = 0; index < 10; index++) begin : g_register_latch
    always_comb begin
      if (initial_step) begin
        assume (u_reference.g_register_gate[index].u_gate.u_cell.enable_latched ==
                u_variant.g_register_gate[index].u_gate.u_cell.enable_latched);
      end
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_part_latch
    always_comb begin
      if (initial_step) begin
        assume (u_reference.g_part_gate[index].u_gate.u_cell.enable_latched ==
                u_variant.g_part_gate[index].u_gate.u_cell.enable_latched);
      end
    end
  end

`ifdef LEMMAS
  // Each register and gate latch matches its twin, except the address, which
  // the mutant holds inverted in bit 2 while part is 1. These assertions
  // make the comparison inductive.
  `define SAME(path) assert (u_reference.path == u_variant.path)

  always_comb begin
    `SAME(target);
    `SAME(part);
    assert (u_reference.part != 2'd3);
    assert (u_variant.address == (u_reference.address ^ ((u_reference.part == 2'd1) ? 10'd4 : 10'd0)));
    `SAME(value_low);
    `SAME(value_high);
    `SAME(reg_zero_bins);
    `SAME(reg_mean_enable);
    `SAME(entry_word0);
    `SAME(entry_word1);
    `SAME(table_write_data);
    `SAME(phase_write_en);
    `SAME(phase_write_addr);
    `SAME(disp_write_en);
    `SAME(disp_write_addr);
  end

  for (genvar index = 0; index < 10; index++) begin : g_register_latch_twin
    always_comb begin
      `SAME(g_register_gate[index].u_gate.u_cell.enable_latched);
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_part_latch_twin
    always_comb begin
      `SAME(g_part_gate[index].u_gate.u_cell.enable_latched);
    end
  end

  `undef SAME
`endif

  // compare every output
  always_comb begin
    assert (reg_x0[0] == reg_x0[1]);
    assert (reg_d1[0] == reg_d1[1]);
    assert (reg_d2[0] == reg_d2[1]);
    assert (reg_d3[0] == reg_d3[1]);
    assert (reg_zero_bins[0] == reg_zero_bins[1]);
    assert (reg_mean_enable[0] == reg_mean_enable[1]);
    assert (phase_write_en[0] == phase_write_en[1]);
    assert (phase_write_addr[0] == phase_write_addr[1]);
    assert (disp_write_en[0] == disp_write_en[1]);
    assert (disp_write_addr[0] == disp_write_addr[1]);
    assert (table_write_data[0] == table_write_data[1]);
  end

endmodule
