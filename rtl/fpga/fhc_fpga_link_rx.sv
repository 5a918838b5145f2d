// Receive half of a source-synchronous LVDS link, geared 4:1 into the chip word.
module fhc_fpga_link_rx #(
  parameter int LANES = 11,
  parameter int DELAY_TAPS = 33
) (
  input  logic               clk_pin,
  input  logic [LANES-1:0]   data_pin,
  output logic               word_clk,
  output logic [4*LANES-1:0] word
);

  // CLOCKING
  logic edge_clk;

  ECLKSYNCB edge_sync (
    .ECLKI(clk_pin), .STOP(1'b0), .ECLKO(edge_clk)
  );

  // The word boundary is left where the divider starts, because the chip finds the rotation.
  CLKDIVF #(
    .DIV("2.0")
  ) word_divider (
    .CLKI(edge_clk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(word_clk)
  );

  // LANES
  // The clock arrives edge-aligned with the data, so each lane is delayed by half a bit
  // (0.833 ns at 600 Mb/s) to sample in the middle of the eye.
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_rx
    logic delayed;

    DELAYG #(
      .DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_TAPS)
    ) input_delay (
      .A(data_pin[lane]), .Z(delayed)
    );

    IDDRX2F deserializer (
      .D(delayed), .SCLK(word_clk), .ECLK(edge_clk), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(word[4*lane+3]), .Q1(word[4*lane+2]), .Q2(word[4*lane+1]), .Q3(word[4*lane])
    );
  end

endmodule
