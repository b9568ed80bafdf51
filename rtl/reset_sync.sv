// Reset synchronizer with memory access enable

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic access_en,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Sample the reset input on both edges of its level. The assertion is
  // synchronized too, so the memory ports are off for a whole cycle before
  // the flops behind their pins are cleared.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // In test mode the tester drives the reset directly, so scan capture sees a controllable reset.
  assign access_en = test_mode | stage2;
  assign rst_n_out = test_mode ? rst_n_in : stage3;

endmodule
