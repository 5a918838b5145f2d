// Dequantizer, six-tap predictor and sign-LMS update of one decompressor engine.
module fhc_decomp_datapath
  import fhc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Stage R: state read
  input  logic        read_valid,
  input  logic [6:0]  read_cycle,
  input  logic        read_symbol,

  // Stage E2: decoded item
  input  logic        item_valid,
  input  logic [3:0]  item_cycle,        // component
  input  logic        item_raw,
  input  logic        item_mute,
  input  logic [14:0] item_raw_sample,
  input  logic signed [18:0] item_q,
  input  logic [4:0]  item_step,

  // Stage E5: reconstruction
  output logic        out_valid,
  output logic [14:0] out_sample,
  output logic        out_mute
);

  localparam int STATE_BITS = 36;

  typedef logic signed [COEF_BITS-1:0] coef_t;
  typedef logic signed [HIST_BITS-1:0] hist_t;

  // STATE RAMS
  logic             state_write;
  logic [3:0]       state_write_address;
  logic [STATE_BITS-1:0] state_write_data [TAPS];
  logic [STATE_BITS-1:0] state_read_data  [TAPS];

  for (genvar j = 0; j < TAPS; j++) begin : g_state
    fhc_sram_1r1w #(.WIDTH(STATE_BITS), .DEPTH(COMPONENTS), .BLOCK(1'b1)) state_ram (
      .clk          (clk),
      .write_enable (state_write),
      .write_address(state_write_address),
      .write_data   (state_write_data[j]),
      .read_enable  (read_valid),
      .read_address (read_cycle[3:0]),
      .read_data    (state_read_data[j])
    );
  end

  // STAGE D: STATE IN, RESTART
  logic  d_restart;
  coef_t w_d [TAPS];
  hist_t h_d [TAPS];
  logic  h_zero_d [TAPS];

  always_ff @(posedge clk)
    d_restart <= read_symbol && read_cycle < 7'(COMPONENTS);

  always_ff @(posedge clk)
    for (int j = 0; j < TAPS; j++) begin
      w_d[j] <= d_restart ? w_init(3'(j)) : coef_t'(state_read_data[j][35:18]);
      h_d[j] <= d_restart ? '0 : hist_t'(state_read_data[j][17:2]);
      h_zero_d[j] <= d_restart || state_read_data[j][1];
    end

  // STAGE E1: PRODUCTS
  logic signed [33:0] product [TAPS];
  coef_t w_e1 [TAPS], w_e2 [TAPS], w_e3 [TAPS];
  hist_t h_e1 [TAPS], h_e2 [TAPS], h_e3 [TAPS];
  logic  h_zero_e1 [TAPS], h_zero_e2 [TAPS], h_zero_e3 [TAPS];

  always_ff @(posedge clk)
    for (int j = 0; j < TAPS; j++)
      product[j] <= w_d[j] * h_d[j];

  always_ff @(posedge clk)
    for (int j = 0; j < TAPS; j++) begin
      w_e1[j] <= w_d[j];  h_e1[j] <= h_d[j];
      w_e2[j] <= w_e1[j]; h_e2[j] <= h_e1[j];
      w_e3[j] <= w_e2[j]; h_e3[j] <= h_e2[j];
      h_zero_e1[j] <= h_zero_d[j];
      h_zero_e2[j] <= h_zero_e1[j];
      h_zero_e3[j] <= h_zero_e2[j];
    end

  // STAGE E2: PAIR SUMS
  logic signed [35:0] pair [3];

  always_ff @(posedge clk)
    for (int i = 0; i < 3; i++)
      pair[i] <= 36'(product[2 * i]) + 36'(product[2 * i + 1]);

  // Quantized residual and step come in at E2
  logic signed [18:0] q_e3;
  logic [11:0] step_e3;
  logic        raw_e3, mute_e3, valid_e3;
  logic [3:0]  cycle_e3;
  logic [14:0] raw_sample_e3;

  always_ff @(posedge clk) begin
    q_e3          <= item_q;
    step_e3       <= step_table(item_step);
    raw_e3        <= item_raw;
    mute_e3       <= item_mute;
    cycle_e3      <= item_cycle[3:0];
    raw_sample_e3 <= item_raw_sample;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_e3 <= 1'b0;
    else
      valid_e3 <= item_valid;

  // STAGE E3: PREDICTION, DEQUANTIZATION
  // The reconstruction saturates to 15 bits, so q x d only matters inside 17 bits and is
  // clamped outside them. A q beyond 18 bits always clamps, so the multiplier takes only its
  // low 18 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [36:0] accumulator;       // bits below COEF_FRAC only carry
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [14:0] prediction;
  logic               prediction_over;
  logic signed [30:0] product_q;
  logic               product_over;
  logic signed [16:0] q_times_step;

  assign accumulator     = 37'(pair[0]) + 37'(pair[1]) + 37'(pair[2]) + 37'sd8192;
  assign prediction_over = accumulator[36:28] != {9{accumulator[36]}};

  assign product_q    = 31'($signed(q_e3[17:0]) * $signed({1'b0, step_e3}));
  assign product_over = q_e3[18] != q_e3[17] || product_q[30:16] != {15{product_q[30]}};

  always_ff @(posedge clk) begin
    prediction   <= prediction_over ? {accumulator[36], {14{!accumulator[36]}}} : accumulator[28:14];
    q_times_step <= product_over ? {q_e3[18], {16{!q_e3[18]}}} : product_q[16:0];
  end

  logic        q_zero_e4, q_negative_e4;
  logic        raw_e4, mute_e4, valid_e4;
  logic [3:0]  cycle_e4;
  logic [14:0] raw_sample_e4;

  always_ff @(posedge clk) begin
    q_zero_e4     <= q_e3 == '0;
    q_negative_e4 <= q_e3[18];
    raw_e4        <= raw_e3;
    mute_e4       <= mute_e3;
    cycle_e4      <= cycle_e3;
    raw_sample_e4 <= raw_sample_e3;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_e4 <= 1'b0;
    else
      valid_e4 <= valid_e3;

  // STAGE E4: RECONSTRUCTION, UPDATE
  logic signed [17:0] reconstruction_sum;
  logic signed [14:0] reconstruction;

  assign reconstruction_sum = 18'(prediction) + 18'(q_times_step);
  assign reconstruction     = raw_e4 ? 15'(raw_sample_e4)
                            : reconstruction_sum[17:14] != {4{reconstruction_sum[17]}}
                              ? {reconstruction_sum[17], {14{!reconstruction_sum[17]}}}
                              : reconstruction_sum[14:0];

  // Sign-LMS step of MU towards sign(q) x sign(h)
  // MU is a power of two, so the step moves only the bits above it. A coefficient at a limit
  // that would step past it takes the limit instead.
  localparam int MU_SHIFT = $clog2(MU);

  if (MU != 1 << MU_SHIFT) begin : g_mu_check
    $error("MU of %0d is not a power of two", MU);
  end

  logic coef_up   [TAPS];
  logic coef_down [TAPS];
  logic coef_top  [TAPS];
  logic coef_bottom [TAPS];
  logic coef_increment [TAPS];
  logic coef_decrement [TAPS];
  coef_t w_next [TAPS];

  always_comb
    for (int j = 0; j < TAPS; j++) begin
      coef_up[j]        = !raw_e4 && !q_zero_e4 && !h_zero_e3[j] && q_negative_e4 == h_e3[j][HIST_BITS-1];
      coef_down[j]      = !raw_e4 && !q_zero_e4 && !h_zero_e3[j] && q_negative_e4 != h_e3[j][HIST_BITS-1];
      coef_top[j]       = w_e3[j][COEF_BITS-1:MU_SHIFT] == {1'b0, {(COEF_BITS-MU_SHIFT-1){1'b1}}};
      coef_bottom[j]    = w_e3[j][COEF_BITS-1:MU_SHIFT] == {1'b1, {(COEF_BITS-MU_SHIFT-1){1'b0}}};
      coef_increment[j] = coef_up[j] && !coef_top[j];
      coef_decrement[j] = coef_down[j] && !coef_bottom[j];
      w_next[j][COEF_BITS-1:MU_SHIFT] = w_e3[j][COEF_BITS-1:MU_SHIFT]
                                        + {{(COEF_BITS-MU_SHIFT-1){coef_decrement[j]}},
                                           coef_increment[j] || coef_decrement[j]};
      w_next[j][MU_SHIFT-1:0] = coef_up[j] && coef_top[j] ? '1
                              : coef_down[j] && coef_bottom[j] ? '0 : w_e3[j][MU_SHIFT-1:0];
    end

  // Each history word is stored with a zero flag, so the update tests one bit per tap
  always_ff @(posedge clk) begin
    state_write_data[0] <= {w_next[0], 16'(reconstruction), reconstruction == '0, 1'b0};
    for (int j = 1; j < TAPS; j++)
      state_write_data[j] <= {w_next[j], h_e3[j - 1], h_zero_e3[j - 1], 1'b0};
    state_write_address <= cycle_e4;
    out_sample          <= reconstruction;
    out_mute            <= mute_e4;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state_write <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      state_write <= valid_e4;
      out_valid   <= valid_e4;
    end

endmodule
