// Long shift register for the hold-check test of the timing summary.
module hold_shift (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [511:0] stages;

  always_ff @(posedge clk) stages <= {stages[510:0], d};

  assign q = stages[511];

endmodule
