// Simulation view of the FPGA clock-gate marker, a latch gate like the ASIC cell.
`timescale 1ns/1ps

module FHC_CLOCK_GATE_MARKER (
  input  wire CLK,
  input  wire EN,
  output wire GCLK
);

  reg enable_latched = 1'b0;

  always @(CLK or EN)
    if (!CLK)
      enable_latched = EN;

  assign GCLK = CLK & enable_latched;

endmodule
