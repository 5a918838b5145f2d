// A gated clock used as data, which the gated-clock step must reject.
module gated_misuse (
  input  logic clk,
  input  logic enable,
  output logic seen
);

  logic gated_clk;

  fhc_clock_gate gate (
    .clk(clk),
    .enable(enable),
    .test_enable(1'b0),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge clk)
    seen <= gated_clk;

endmodule
