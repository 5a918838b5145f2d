// Residual quantizer by a power-of-two shift and an exact reciprocal multiply.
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
  // Every entry is c * 2^n with an odd part c of 1, 3 or 5. Because
  // floor(floor(x / 2^n) / c) = floor(x / d), the quotient is the numerator shifted down
  // by n and divided by c. For numerators below 2^16, multiplying by ceil(2^18 / c) and
  // dropping 18 bits gives floor(y / c) exactly, so no correction step is needed.
  localparam int RECIP_SHIFT = 18;

  function automatic int unsigned trailing_zeros(int unsigned value);
    trailing_zeros = 0;
    for (int i = 31; i >= 0; i--)
      if (value[i]) trailing_zeros = i;
  endfunction

  logic [3:0]  table_shift [32];
  logic [1:0]  table_odd [32];       // 0 for c = 1, 1 for c = 3, 2 for c = 5
  logic [10:0] table_half [32];

  for (genvar i = 0; i < 32; i++) begin : g_table
    localparam int unsigned STEP = int'(step_table(i));
    localparam int unsigned SHIFT = trailing_zeros(STEP);
    localparam int unsigned ODD = STEP >> SHIFT;

    if (ODD != 1 && ODD != 3 && ODD != 5) begin : g_bad
      $error("STEP_TABLE[%0d] = %0d has an odd part other than 1, 3 or 5", i, STEP);
    end

    assign table_shift[i] = 4'(SHIFT);
    assign table_odd[i]   = (ODD == 1) ? 2'd0 : (ODD == 3) ? 2'd1 : 2'd2;
    assign table_half[i]  = 11'(STEP >> 1);
  end

  // NUMERATOR
  logic        r_negative;
  logic [15:0] numerator_1;
  logic        negative_1;
  logic [3:0]  shift_1;
  logic [1:0]  odd_1;

  // |r| + d/2 in one adder: the inverted residual plus one is its magnitude.
  assign r_negative = residual[16];

  always_ff @(posedge clk) begin
    numerator_1 <= (residual[15:0] ^ {16{r_negative}}) + 16'(table_half[step_index])
                 + 16'(r_negative);
    negative_1  <= r_negative;
    shift_1     <= table_shift[step_index];
    odd_1       <= table_odd[step_index];
  end

  // POWER-OF-TWO PART
  logic [15:0] scaled_2;
  logic        negative_2;
  logic [3:0]  shift_2;
  logic [1:0]  odd_2;

  always_ff @(posedge clk) begin
    scaled_2   <= numerator_1 >> shift_1;
    negative_2 <= negative_1;
    shift_2    <= shift_1;
    odd_2      <= odd_1;
  end

  // ODD PART
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] estimate_full;     // quotient bits end well below bit 33
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] recip_2;
  logic [15:0] quotient_3, scaled_3;
  logic        negative_3;
  logic [3:0]  shift_3;
  logic [1:0]  odd_3;

  assign recip_2       = (odd_2 == 2'd1) ? 17'((2 ** RECIP_SHIFT + 2) / 3)
                                         : 17'((2 ** RECIP_SHIFT + 4) / 5);
  assign estimate_full = 34'(scaled_2) * 34'(recip_2);

  always_ff @(posedge clk) begin
    quotient_3 <= estimate_full[RECIP_SHIFT +: 16];
    scaled_3   <= scaled_2;
    negative_3 <= negative_2;
    shift_3    <= shift_2;
    odd_3      <= odd_2;
  end

  // RESULT
  logic [15:0] quotient, multiple;

  assign quotient = (odd_3 == 2'd0) ? scaled_3 : quotient_3;
  assign multiple = quotient + ((odd_3 == 2'd1) ? (quotient << 1)
                              : (odd_3 == 2'd2) ? (quotient << 2) : 16'd0);

  always_ff @(posedge clk) begin
    magnitude <= quotient;
    product   <= multiple << shift_3;
    negative  <= negative_3;
  end

endmodule
