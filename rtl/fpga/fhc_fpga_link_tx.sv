// Transmit half of a source-synchronous LVDS link with an edge-aligned forwarded clock.
module fhc_fpga_link_tx #(
  parameter int LANES = 11
) (
  input  logic               fast_clk,
  input  logic               word_clk,
  input  logic [4*LANES-1:0] word,
  output logic               clk_pin,
  output logic [LANES-1:0]   data_pin
);

  // CLOCKING
  logic edge_clk;

  ECLKSYNCB edge_sync (
    .ECLKI(fast_clk), .STOP(1'b0), .ECLKO(edge_clk)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_tx
    ODDRX2F serializer (
      .SCLK(word_clk), .ECLK(edge_clk), .RST(1'b0),
      .D0(word[4*lane+3]), .D1(word[4*lane+2]), .D2(word[4*lane+1]), .D3(word[4*lane]),
      .Q(data_pin[lane])
    );
  end

  // FORWARDED CLOCK
  // A fifth serializer with a constant 1010 word rises with the first bit of every word.
  ODDRX2F clock_serializer (
    .SCLK(word_clk), .ECLK(edge_clk), .RST(1'b0),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .Q(clk_pin)
  );

endmodule
