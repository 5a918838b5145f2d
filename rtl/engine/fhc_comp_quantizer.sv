// Residual quantizer by reciprocal multiply and one correction step.
module fhc_comp_quantizer
  import fhc_pkg::*;
(
  input  logic               clk,
  input  logic signed [16:0] residual,
  input  logic [4:0]         step_index,
  output logic               negative,     // residual below zero
  output logic [15:0]        magnitude,    // |q|
  output logic [15:0]        product       // |q| * d
);

  // STEP TABLE
  // Every entry is 2^high or 2^high + 2^low, so d * q needs one add. The reciprocal
  // floor(2^16 / d) undershoots by less than one quotient step for numerators below
  // 2^16, so one correction upward is enough.
  function automatic int unsigned high_bit(int unsigned value);
    high_bit = 0;
    for (int i = 0; i < 32; i++)
      if (value[i]) high_bit = i;
  endfunction

  function automatic int unsigned low_bit(int unsigned value);
    low_bit = 0;
    for (int i = 31; i >= 0; i--)
      if (value[i]) low_bit = i;
  endfunction

  logic [11:0] table_step [32];
  logic [16:0] table_recip [32];
  logic [3:0]  table_high [32];
  logic [3:0]  table_low [32];
  logic        table_two [32];

  for (genvar i = 0; i < 32; i++) begin : g_table
    localparam int unsigned STEP = int'(STEP_TABLE[i]);
    assign table_step[i]  = 12'(STEP);
    assign table_recip[i] = 17'(65536 / STEP);
    assign table_high[i]  = 4'(high_bit(STEP));
    assign table_low[i]   = 4'(low_bit(STEP));
    assign table_two[i]   = (STEP != (1 << high_bit(STEP)));
  end

  // NUMERATOR
  logic        r_negative;
  logic [15:0] r_magnitude;
  logic [15:0] numerator_1;
  logic        negative_1;
  logic [16:0] recip_1;
  logic [11:0] step_1;
  logic [3:0]  high_1, low_1;
  logic        two_1;

  assign r_negative  = residual[16];
  assign r_magnitude = r_negative ? 16'(-residual) : residual[15:0];

  always_ff @(posedge clk) begin
    numerator_1 <= r_magnitude + 16'(table_step[step_index] >> 1);
    negative_1  <= r_negative;
    recip_1     <= table_recip[step_index];
    step_1      <= table_step[step_index];
    high_1      <= table_high[step_index];
    low_1       <= table_low[step_index];
    two_1       <= table_two[step_index];
  end

  // RECIPROCAL MULTIPLY
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] estimate_full;     // below 2^32 because the numerator is below 2^16
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] estimate_2, numerator_2;
  logic        negative_2;
  logic [11:0] step_2;
  logic [3:0]  high_2, low_2;
  logic        two_2;

  assign estimate_full = 32'(numerator_1 * recip_1);

  always_ff @(posedge clk) begin
    estimate_2  <= estimate_full[31:16];
    numerator_2 <= numerator_1;
    negative_2  <= negative_1;
    step_2      <= step_1;
    high_2      <= high_1;
    low_2       <= low_1;
    two_2       <= two_1;
  end

  // CORRECTION
  logic [15:0] estimate_product, remainder;
  logic [15:0] estimate_3, estimate_product_3;
  logic        raise_3, negative_3;
  logic [11:0] step_3;

  assign estimate_product = (estimate_2 << high_2) + (two_2 ? (estimate_2 << low_2) : 16'd0);
  assign remainder        = numerator_2 - estimate_product;

  always_ff @(posedge clk) begin
    estimate_3         <= estimate_2;
    estimate_product_3 <= estimate_product;
    raise_3            <= (remainder >= 16'(step_2));
    negative_3         <= negative_2;
    step_3             <= step_2;
  end

  // RESULT
  always_ff @(posedge clk) begin
    magnitude <= estimate_3 + 16'(raise_3);
    product   <= estimate_product_3 + (raise_3 ? 16'(step_3) : 16'd0);
    negative  <= negative_3;
  end

endmodule
