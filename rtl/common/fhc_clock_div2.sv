// Divide-by-two management clock, reset only at power-on.
module fhc_clock_div2 (
  input  logic clk,
  input  logic por_n,
  input  logic fpga_clk,
  output logic divided_clk
);

`ifdef FHC_FPGA
  // The FPGA takes the same edges from a second PLL output, because a fabric divider
  // would need its own global clock and adds skew against clk.
  assign divided_clk = fpga_clk;

  logic unused;
  assign unused = clk ^ por_n;
`else
  logic phase;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  assign divided_clk = phase;

  logic unused;
  assign unused = fpga_clk;
`endif

endmodule
