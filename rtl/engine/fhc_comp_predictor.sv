// Six-tap linear predictor with exact accumulation, rounding and saturation.
module fhc_comp_predictor
  import fhc_pkg::*;
(
  input  logic               clk,
  input  logic signed [17:0] coefficient [TAPS],
  input  logic signed [15:0] history [TAPS],
  output logic signed [14:0] prediction
);

  // PRODUCTS
  logic signed [33:0] product [TAPS];

  always_ff @(posedge clk)
    for (int j = 0; j < TAPS; j++)
      product[j] <= coefficient[j] * history[j];

  // PAIR SUMS
  logic signed [34:0] pair [TAPS/2];

  always_ff @(posedge clk)
    for (int j = 0; j < TAPS / 2; j++)
      pair[j] <= 35'(product[2*j]) + 35'(product[2*j+1]);

  // TOTAL WITH ROUNDING
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [36:0] total;          // fraction bits drop after rounding
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [22:0] scaled;

  assign total = 37'(pair[0]) + 37'(pair[1]) + 37'(pair[2]) + 37'(1 << (COEF_FRAC - 1));

  always_ff @(posedge clk)
    scaled <= total[36:COEF_FRAC];

  // SATURATION

  always_ff @(posedge clk)
    if (scaled > 23'sd16383)
      prediction <= 15'sd16383;
    else if (scaled < -23'sd16384)
      prediction <= -15'sd16384;
    else
      prediction <= scaled[14:0];

endmodule
