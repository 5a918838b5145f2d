// Six-tap linear predictor with exact accumulation, rounding and saturation.
module fhc_comp_predictor
  import fhc_pkg::*;
(
  input  logic               clk,
  input  logic signed [17:0] coefficient [TAPS],
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [15:0] history [TAPS],     // bit 15 repeats bit 14
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [14:0] prediction
);

  // PRODUCTS
  // History words hold 15-bit reconstructions, so bit 15 only repeats the sign and the
  // products and sums are two bits narrower than the 16-bit words would suggest.
  logic signed [32:0] product [TAPS];

  always_ff @(posedge clk)
    for (int j = 0; j < TAPS; j++)
      product[j] <= coefficient[j] * $signed(history[j][14:0]);

  // PAIR SUMS
  logic signed [33:0] pair [TAPS/2];

  always_ff @(posedge clk)
    for (int j = 0; j < TAPS / 2; j++)
      pair[j] <= 34'(product[2*j]) + 34'(product[2*j+1]);

  // TOTAL WITH ROUNDING
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0] total;          // fraction bits drop after rounding
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [20:0] scaled;

  assign total = 35'(pair[0]) + 35'(pair[1]) + 35'(pair[2]) + 35'(1 << (COEF_FRAC - 1));

  always_ff @(posedge clk)
    scaled <= total[34:COEF_FRAC];

  // SATURATION

  always_ff @(posedge clk)
    if (scaled > 21'sd16383)
      prediction <= 15'sd16383;
    else if (scaled < -21'sd16384)
      prediction <= -15'sd16384;
    else
      prediction <= scaled[14:0];

endmodule
