// Integrated clock gate with a latch on the enable.
module fhc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

`ifdef FHC_FPGA
  // FPGA build: a marker cell that the gated-clock synthesis step removes, moving every
  // flop and RAM port behind it onto clk with the enable as clock enable.
  FHC_CLOCK_GATE_MARKER marker (
    .CLK(clk),
    .EN(enable | test_enable),
    .GCLK(gated_clk)
  );
`elsif FHC_FORMAL
  // Equivalence view: a falling-edge flop gives the latch's value at every rising edge
  // and maps exactly onto the single-clock model of the proof.
  logic enable_sampled;

  always_ff @(negedge clk)
    enable_sampled <= enable | test_enable;

  assign gated_clk = clk & enable_sampled;
`else
  logic enable_latched;

  always_latch begin
    if (!clk)
      enable_latched = enable | test_enable;
  end

  assign gated_clk = clk & enable_latched;
`endif

endmodule
