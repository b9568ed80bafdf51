// First proof step

// High in the first step of a proof only. The Verilog frontend reads this
// file, because read_slang has no $initstate.
module first_step (
  output wire active
);

  assign active = $initstate;

endmodule
