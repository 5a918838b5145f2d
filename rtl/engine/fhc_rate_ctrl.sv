// Per-engine rate controller that sets the step index of every BF from a bit bucket.
module fhc_rate_ctrl
  import fhc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              bf_start,         // engine cycle 0 of a BF
  input  logic              bf_symbol_start,
  input  logic              engine_start,     // the engine leaves discard at this BF
  input  logic              ratio_select,

  input  logic              used_valid,       // bit count of one BF complete
  input  logic [11:0]       used_bits,

  output logic [4:0]        step_index,       // from the cycle after bf_start
  output logic              ratio,            // 1 for ratio 4
  output logic signed [13:0] bucket
);

  localparam int BUCKET_BITS = RC_BUCKET_BITS;

  function automatic logic signed [BUCKET_BITS-1:0] target_bits(logic ratio_four);
    return ratio_four ? BUCKET_BITS'(TARGET_BITS_R4) : BUCKET_BITS'(TARGET_BITS_R2);
  endfunction

  function automatic logic [4:0] nominal_step(logic ratio_four);
    return ratio_four ? 5'(RC_STEP_NOMINAL_R4) : 5'(RC_STEP_NOMINAL_R2);
  endfunction

  // RESTART DECISION
  // The first BF after reset loads the ratio as a restart does. Later the controller
  // restarts at a symbol start where the engine starts or the ratio select changes.
  // Counts from before a restart read as T.
  logic first_bf, count_override;
  logic restart, ratio_next;

  assign restart    = bf_start && (first_bf || (bf_symbol_start
                      && (engine_start || ratio_select != ratio)));
  assign ratio_next = restart ? ratio_select : ratio;

  // BUCKET UPDATE
  // A restart takes T for the count and starts from zero, so its sum is the raw charge
  // alone. Otherwise the target and the charge fold into one constant.
  logic signed [BUCKET_BITS-1:0] used_last, target_next;
  logic signed [BUCKET_BITS-1:0] bucket_low, bucket_high;
  logic signed [BUCKET_BITS+1:0] bucket_sum, charge, offset;
  logic signed [BUCKET_BITS-1:0] bucket_next;

  assign target_next = target_bits(ratio_next);
  assign charge      = bf_symbol_start ? (BUCKET_BITS+2)'(RAW_CHARGE) : '0;
  assign offset      = charge - (BUCKET_BITS+2)'(target_bits(ratio));
  assign bucket_low  = -BUCKET_BITS'((1 << RC_GAIN_SHIFT) * int'(nominal_step(ratio_next)));
  assign bucket_high = BUCKET_BITS'((1 << RC_GAIN_SHIFT) * (32 - int'(nominal_step(ratio_next))) - 1);
  assign bucket_sum  = restart ? charge
                     : (BUCKET_BITS+2)'(bucket) + (BUCKET_BITS+2)'(used_last) + offset;

  // Both limits sit on multiples of 2^RC_GAIN_SHIFT, so the clamp only compares the
  // step offset D >>> 7, and the step index is that offset clamped to 0 to 31.
  localparam int OFFSET_BITS = BUCKET_BITS + 2 - RC_GAIN_SHIFT;

  logic signed [OFFSET_BITS-1:0] step_offset, offset_low, offset_high;
  logic                          below_low, above_high;

  assign step_offset = bucket_sum[BUCKET_BITS+1:RC_GAIN_SHIFT];
  assign offset_low  = -OFFSET_BITS'(nominal_step(ratio_next));
  assign offset_high = OFFSET_BITS'(31 - int'(nominal_step(ratio_next)));
  assign below_low   = (step_offset < offset_low);
  assign above_high  = (step_offset > offset_high);

  always_comb
    if (below_low)
      bucket_next = bucket_low;
    else if (above_high)
      bucket_next = bucket_high;
    else
      bucket_next = bucket_sum[BUCKET_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bucket          <= '0;
      ratio           <= 1'b0;
      step_index      <= 5'(RC_STEP_NOMINAL_R2);
      first_bf        <= 1'b1;
    end else if (bf_start) begin
      bucket          <= bucket_next;
      ratio           <= ratio_next;
      step_index      <= below_low ? 5'd0 : above_high ? 5'd31
                       : nominal_step(ratio_next) + 5'(step_offset);
      first_bf        <= 1'b0;
    end

  // BIT COUNTS
  // The count of BF b-1 arrives during BF b, after the update of BF b has used the
  // count of BF b-2. A restart replaces the count still in flight by the new target.
  logic [1:0] counts_pending;    // BFs started whose count has not arrived

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      counts_pending <= '0;
    else
      counts_pending <= counts_pending + 2'(bf_start) - 2'(used_valid);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      used_last      <= BUCKET_BITS'(TARGET_BITS_R2);
      count_override <= 1'b0;
    end else begin
      if (used_valid) begin
        used_last      <= count_override ? target_bits(ratio) : BUCKET_BITS'(used_bits);
        count_override <= 1'b0;
      end
      if (restart) begin
        used_last      <= target_next;
        count_override <= (counts_pending != 2'd0);
      end
    end

endmodule
