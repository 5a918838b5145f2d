(* blackbox *)
module FHC_CLOCK_GATE_MARKER (
  input  CLK,
  input  EN,
  output GCLK
);
endmodule
