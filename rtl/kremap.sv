// Sample position remap

module kremap #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,
  input  logic [47:0] reg_x0,
  input  logic [47:0] reg_d1,
  input  logic [47:0] reg_d2,
  input  logic [47:0] reg_d3,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [41:0] in_info,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [41:0] out_info,
  output logic [12:0] out_base,
  output logic [5:0]  out_phase,
  output logic        idle
);

  localparam bit ODD = (TAPS % 2) == 1;
  localparam int BACK = ODD ? (TAPS - 1) / 2 : TAPS / 2 - 1;

  // gate the pipeline, the differences and the line information
  logic step;
  logic stage_clk;
  logic step_clk;
  logic info_clk;

  assign step = advance & in_valid;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  clock_gate u_info_gate (
    .clk       (clk),
    .enable    (step & in_first),
    .scan_en   (scan_en),
    .gated_clk (info_clk)
  );

  // take the registers at the line start
  // D3 is read straight from its register and never copied. Packets are applied only while
  // the unit is idle, so reg_d3 can't change inside a line.
  logic [47:0] position;
  logic [47:0] diff1;
  logic [47:0] diff2;
  logic [47:0] position_now;
  logic [47:0] diff1_now;
  logic [47:0] diff2_now;

  assign position_now = in_first ? reg_x0 : position;
  assign diff1_now = in_first ? reg_d1 : diff1;
  assign diff2_now = in_first ? reg_d2 : diff2;

  // split the position into window start and phase
  // The half-sample offset of odd tap counts only reaches bits 47:35, so a 13-bit add does.
  logic [12:0] whole;
  logic [5:0]  phase;
  logic [12:0] base;

  always_comb begin
    if (ODD) begin
      whole = {position_now[47], position_now[47:36]} + 13'(position_now[35]);
      phase = position_now[35:30] + 6'd32;
    end else begin
      whole = {position_now[47], position_now[47:36]};
      phase = position_now[35:30];
    end
    base = whole - 13'(BACK);
  end

  // step the forward differences
  always_ff @(posedge step_clk) begin
    position <= position_now + diff1_now;
    diff1    <= diff1_now + diff2_now;
    diff2    <= diff2_now + reg_d3;
  end

  // output stage
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_valid & in_first;
      out_last  <= in_valid & in_last;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_base  <= in_valid ? base : '0;
    out_phase <= in_valid ? phase : '0;
  end

  // line information
  always_ff @(posedge info_clk) begin
    out_info <= in_info;
  end

  assign idle = ~out_valid;

endmodule
