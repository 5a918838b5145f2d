// Uplink compressor engine for the sixteen components of eight AxCs.
module fhc_compressor
  import fhc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_enable,

  // SAMPLES
  input  logic        eng_in_valid,
  input  logic [6:0]  eng_in_cycle,
  input  logic [14:0] eng_in_sample,
  input  logic [15:0] eng_in_bf_number,
  input  logic        eng_in_symbol_start,
  input  logic        eng_in_slot_start,
  input  logic        eng_in_discard,

  // REGISTERS
  input  logic        ratio_select,
  input  logic [23:0] axc_step_offset,

  // FRAMER
  output logic        win_done,
  output logic [1:0]  win_slot,
  output logic [11:0] win_length,
  output logic        win_capped,
  output logic [15:0] win_bf_number,
  output logic        win_ratio,
  output logic        smooth_overflow,
  input  logic        smooth_rd_en,
  input  logic [7:0]  smooth_rd_addr,
  output logic [71:0] smooth_rd_data,
  output logic [7:0]  smooth_fill,

  // VERIFICATION
  output logic        ring_write,       // trace tap: a smoothing-ring word is written
  output logic [71:0] ring_data,
  output logic        ring_first,       // the word is word 0 of its window
  output logic        recon_valid,
  output logic [14:0] recon_sample,
  output logic        bf_report_valid,
  output logic [4:0]  bf_report_step,
  output logic [11:0] bf_report_used,
  output logic signed [13:0] bf_report_bucket
);

  localparam int CAP = SEGMENT_CAP_BITS;

  typedef enum logic [1:0] {
    KIND_NORMAL  = 2'd0,
    KIND_SYMBOL  = 2'd1,
    KIND_SLOT    = 2'd2,
    KIND_DISCARD = 2'd3
  } kind_t;

  typedef struct packed {
    logic [3:0]  component;
    logic        bf_first;       // engine cycle 0
    logic        bf_last;        // engine cycle 127
    logic        window_first;
    logic        window_last;
    kind_t       kind;
    logic        raw;
    logic        restart;        // first sample of a symbol
    logic [14:0] sample;
  } control_t;

  // CLOCK GATE
  logic engine_clk;

  fhc_clock_gate gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (engine_clk)
  );

  // INPUT STAGE
  /* verilator lint_off UNUSEDSIGNAL */
  control_t c1, c2, c3, c4, c5, c6, c7, c8, c9, c10, c11, c12;   // late stages use few fields
  /* verilator lint_on UNUSEDSIGNAL */
  control_t c0;
  kind_t    kind_in;
  logic     bf_start;

  assign bf_start = eng_in_valid && (eng_in_cycle == 7'd0);

  // An engine runs from a symbol start until a discard BF, and emits discard BFs
  // otherwise. The decision is taken at engine cycle 0 and held for the BF.
  logic started, started_next, bf_discard, engine_start;

  assign started_next = !eng_in_discard && (started || eng_in_symbol_start || eng_in_slot_start);
  assign engine_start = bf_start && started_next && !started;
  assign bf_discard   = bf_start ? !started_next : !started;

  always_ff @(posedge engine_clk or negedge rst_n)
    if (!rst_n)
      started <= 1'b0;
    else if (bf_start)
      started <= started_next;

  always_comb begin
    if (bf_discard)
      kind_in = KIND_DISCARD;
    else if (eng_in_slot_start)
      kind_in = KIND_SLOT;
    else if (eng_in_symbol_start)
      kind_in = KIND_SYMBOL;
    else
      kind_in = KIND_NORMAL;
  end

  assign c0.component    = eng_in_cycle[3:0];
  assign c0.bf_first     = (eng_in_cycle == 7'd0);
  assign c0.bf_last      = (eng_in_cycle == 7'd127);
  assign c0.window_first = !eng_in_bf_number[0] && c0.bf_first;
  assign c0.window_last  = eng_in_bf_number[0] && c0.bf_last;
  assign c0.kind         = kind_in;
  assign c0.raw          = (kind_in == KIND_SYMBOL || kind_in == KIND_SLOT)
                           && (eng_in_cycle[6:4] < 3'(RAW_SAMPLES));
  assign c0.restart      = (kind_in == KIND_SYMBOL || kind_in == KIND_SLOT)
                           && (eng_in_cycle[6:4] == 3'd0);
  assign c0.sample       = eng_in_sample;

  logic v1, v2, v3, v4, v5, v6, v7, v8, v9, v10, v11, v12, v13;
  logic [3:0] component_13;

  always_ff @(posedge engine_clk or negedge rst_n)
    if (!rst_n)
      {v1, v2, v3, v4, v5, v6, v7, v8, v9, v10, v11, v12, v13} <= '0;
    else
      {v1, v2, v3, v4, v5, v6, v7, v8, v9, v10, v11, v12, v13}
        <= {eng_in_valid, v1, v2, v3, v4, v5, v6, v7, v8, v9, v10, v11, v12};

  // The control fields need no reset, because every use is qualified by valid.
  always_ff @(posedge engine_clk) begin
    c1  <= c0;  c2  <= c1;  c3  <= c2;  c4  <= c3;  c5  <= c4;  c6  <= c5;
    c7  <= c6;  c8  <= c7;  c9  <= c8;  c10 <= c9;  c11 <= c10; c12 <= c11;
    component_13 <= c12.component;
  end

  // RATE CONTROL
  logic [4:0]        step_index;
  logic              ratio;
  logic signed [13:0] bucket;
  logic              used_valid;
  logic [11:0]       used_bits;

  fhc_rate_ctrl rate (
    .clk             (engine_clk),
    .rst_n           (rst_n),
    .bf_start        (bf_start),
    .bf_symbol_start (eng_in_symbol_start || eng_in_slot_start),
    .engine_start    (engine_start),
    .ratio_select    (ratio_select),
    .used_valid      (used_valid),
    .used_bits       (used_bits),
    .step_index      (step_index),
    .ratio           (ratio),
    .bucket          (bucket)
  );

  // AxC step offsets hold for a symbol.
  logic [23:0] offsets;
  logic [15:1] bf_number_in;

  always_ff @(posedge engine_clk or negedge rst_n)
    if (!rst_n) begin
      offsets      <= '0;
      bf_number_in <= '0;
    end else if (bf_start) begin
      bf_number_in <= eng_in_bf_number[15:1];
      if (kind_in == KIND_SYMBOL || kind_in == KIND_SLOT)
        offsets <= axc_step_offset;
    end

  // STATE READ
  // The state RAMs hold each component's taps as they were used for its last sample. The
  // outcome of that sample (reconstruction, quotient sign, restart) waits in a small
  // pending RAM and is applied when the component is read again, so the taps never have
  // to travel down the pipeline to a late write-back.
  typedef struct packed {
    logic        valid;          // clear after a muted sample
    logic [1:0]  direction;      // 2'b10 up, 2'b11 down, 2'b01 restart, 2'b00 hold
    logic        nonzero;
    logic [14:0] recon;
  } pending_t;

  logic [35:0]       state_read [TAPS];
  logic              state_write_enable;
  logic [3:0]        state_write_address;
  logic [35:0]       state_write_data [TAPS];
  pending_t          pending_read, pending_13, pending_write;
  logic              pending_write_enable;
  logic [3:0]        pending_write_address;

  for (genvar j = 0; j < TAPS; j++) begin : g_state
    fhc_sram_1r1w #(.WIDTH(36), .DEPTH(COMPONENTS), .BLOCK(1)) state (
      .clk           (engine_clk),
      .write_enable  (state_write_enable),
      .write_address (state_write_address),
      .write_data    (state_write_data[j]),
      .read_enable   (eng_in_valid),
      .read_address  (c0.component),
      .read_data     (state_read[j])
    );
  end

  // Only a sample cut off by a reset can write its pending entry in the cycle the same
  // component is read again, and that write clears the entry. The read is skipped then,
  // and the entry counts as cleared.
  pending_t pending_stored;
  logic     pending_collision, pending_cleared;

  assign pending_collision = pending_write_enable && pending_write_address == c0.component;

  always_ff @(posedge engine_clk)
    pending_cleared <= pending_collision;

  fhc_sram_1r1w #(.WIDTH($bits(pending_t)), .DEPTH(COMPONENTS)) pending (
    .clk           (engine_clk),
    .write_enable  (pending_write_enable),
    .write_address (pending_write_address),
    .write_data    (pending_write),
    .read_enable   (eng_in_valid && !pending_collision),
    .read_address  (c0.component),
    .read_data     (pending_stored)
  );

  always_comb begin
    pending_read = pending_stored;
    pending_read.valid = pending_stored.valid && !pending_cleared;
  end

`ifndef SYNTHESIS
  always_ff @(posedge engine_clk)
    if (eng_in_valid && pending_collision && pending_write.valid)
      $error("pending entry of component %0d written valid while it is read", c0.component);
`endif

  // STEP SIZE
  logic [4:0]         step_2;
  logic signed [6:0]  offset_sum;
  logic signed [2:0]  axc_offset;

  assign axc_offset = offsets[3*c1.component[3:1] +: 3];
  assign offset_sum = 7'(step_index) + 7'(axc_offset);

  always_ff @(posedge engine_clk) begin
    if (offset_sum < 0)
      step_2 <= 5'd0;
    else if (offset_sum > 7'sd31)
      step_2 <= 5'd31;
    else
      step_2 <= offset_sum[4:0];
  end

  // TAP UPDATE
  // A restart reaches the taps at the second sample of a symbol. Raw samples never use
  // the prediction, so the taps read for sample 0 need no override. A muted sample leaves
  // an invalid entry, and the taps and history then stay as they are. Bit 34 of a state
  // word flags a nonzero history word, so the update needs no wide zero test.
  logic signed [17:0] coefficient_1 [TAPS], coefficient_2 [TAPS];
  logic signed [15:0] history_1 [TAPS], history_2 [TAPS];
  logic [TAPS-1:0]    nonzero_1, nonzero_2;
  logic               shift_1, restart_1;

  always_comb
    for (int j = 0; j < TAPS; j++) begin
      coefficient_1[j] = state_read[j][33:16];
      history_1[j]     = state_read[j][15:0];
      nonzero_1[j]     = state_read[j][34];
    end

  assign shift_1   = pending_read.valid;
  assign restart_1 = pending_read.valid && pending_read.direction == 2'b01;

  // Sign-LMS moves a coefficient by MU = 8. Bits 17:3 count up or down by one, and at the
  // clamp they stay where they are while bits 2:0 go to all ones or all zeros.
  for (genvar j = 0; j < TAPS; j++) begin : g_update
    localparam logic [17:0] INIT = w_init(j);

    logic move, down, at_end, count;

    assign down   = pending_read.direction[0] ^ history_1[j][15];
    assign move   = pending_read.valid && pending_read.direction[1] && nonzero_1[j];
    assign at_end = down ? (coefficient_1[j][17] && !(|coefficient_1[j][16:3]))
                         : (!coefficient_1[j][17] && (&coefficient_1[j][16:3]));
    assign count  = move && !at_end;

    logic [14:0] delta;

    assign delta = count ? (down ? 15'h7fff : 15'h0001) : 15'h0000;

    always_ff @(posedge engine_clk) begin
      coefficient_2[j][17:3] <= restart_1 ? INIT[17:3] : coefficient_1[j][17:3] + delta;
      coefficient_2[j][2:0]  <= restart_1 ? INIT[2:0]
                              : (move && at_end) ? {3{!down}} : coefficient_1[j][2:0];
    end
  end

  always_ff @(posedge engine_clk) begin
    history_2[0] <= shift_1 ? 16'($signed(pending_read.recon)) : history_1[0];
    nonzero_2[0] <= shift_1 ? pending_read.nonzero : nonzero_1[0];
    for (int j = 1; j < TAPS; j++) begin
      history_2[j] <= restart_1 ? 16'sd0 : shift_1 ? history_1[j-1] : history_1[j];
      nonzero_2[j] <= restart_1 ? 1'b0 : shift_1 ? nonzero_1[j-1] : nonzero_1[j];
    end
  end

  assign state_write_enable  = v2;
  assign state_write_address = c2.component;

  for (genvar j = 0; j < TAPS; j++) begin : g_write
    assign state_write_data[j] = {1'b0, nonzero_2[j], coefficient_2[j], history_2[j]};
  end

  // PREDICTION
  logic signed [14:0] prediction_6;

  fhc_comp_predictor predictor (
    .clk         (engine_clk),
    .coefficient (coefficient_2),
    .history     (history_2),
    .prediction  (prediction_6)
  );

  logic [4:0] step_d [3:6];

  always_ff @(posedge engine_clk) begin
    step_d[3] <= step_2;
    for (int s = 4; s <= 6; s++)
      step_d[s] <= step_d[s-1];
  end

  // QUANTIZATION
  logic signed [16:0] residual;
  logic               negative_10;
  logic [15:0]        magnitude_10, product_10;

  assign residual = 17'($signed(c6.sample)) - 17'(prediction_6);

  fhc_comp_quantizer quantizer (
    .clk        (engine_clk),
    .residual   (residual),
    .step_index (step_d[6]),
    .negative   (negative_10),
    .magnitude  (magnitude_10),
    .product    (product_10)
  );

  logic signed [14:0] prediction_d [7:12];

  always_ff @(posedge engine_clk) begin
    prediction_d[7] <= prediction_6;
    for (int s = 8; s <= 12; s++)
      prediction_d[s] <= prediction_d[s-1];
  end

  // RICE SUM
  logic [19:0] rice_read, rice_write;
  logic [3:0]  rice_k_10;
  logic [19:0] rice_10, rice_11, rice_12;
  logic        rice_write_enable;
  logic [3:0]  rice_write_address;

  fhc_sram_1r1w #(.WIDTH(RICE_SUM_BITS), .DEPTH(COMPONENTS)) rice_sum (
    .clk           (engine_clk),
    .write_enable  (rice_write_enable),
    .write_address (rice_write_address),
    .write_data    (rice_write),
    .read_enable   (v8),
    .read_address  (c8.component),
    .read_data     (rice_read)
  );

  function automatic logic [3:0] bit_length(logic [14:0] value);
    bit_length = 4'd0;
    for (int i = 0; i < 15; i++)
      if (value[i]) bit_length = 4'(i + 1);
  endfunction

  always_ff @(posedge engine_clk) begin
    rice_k_10 <= bit_length(rice_read[19:RICE_K_SHIFT]);
    rice_10   <= rice_read;
    rice_11   <= rice_10;
    rice_12   <= rice_11;
  end

  // CODE AND HEADER
  logic [15:0] mapped_10;
  logic [27:0] code_10;
  logic [4:0]  code_length_10;

  assign mapped_10 = (magnitude_10 == 16'd0) ? 16'd0
                   : negative_10 ? {magnitude_10[14:0] - 15'd1, 1'b1}
                   : {magnitude_10[14:0], 1'b0};

  fhc_comp_rice rice (
    .mapped      (mapped_10),
    .parameter_k (rice_k_10),
    .code        (code_10),
    .length      (code_length_10)
  );

  logic [32:0] header_value;
  logic [5:0]  header_length;
  logic [2:0]  command;
  logic [5:0]  item_length_10, header_length_10;
  logic        has_body_10, coded_10;

  always_comb begin
    command = (c10.kind == KIND_SLOT) ? 3'(CMD_SLOT)
            : (c10.kind == KIND_SYMBOL) ? 3'(CMD_SYMBOL) : 3'(CMD_DISCARD);
    case (c10.kind)
      KIND_NORMAL: begin
        header_value  = {27'd0, 1'b0, step_index};
        header_length = 6'd6;
      end
      KIND_DISCARD: begin
        header_value  = {29'd0, 1'b1, command};
        header_length = 6'd4;
      end
      default: begin
        header_value  = {1'b1, command, step_index, offsets[2:0], offsets[5:3],
                         offsets[8:6], offsets[11:9], offsets[14:12], offsets[17:15],
                         offsets[20:18], offsets[23:21]};
        header_length = 6'd33;
      end
    endcase

    has_body_10 = (c10.kind != KIND_DISCARD);
    if (!c10.bf_first)
      header_length_10 = 6'd0;
    else
      header_length_10 = header_length;

    coded_10 = !c10.raw && (c10.kind != KIND_DISCARD);
    if (c10.raw)
      item_length_10 = header_length_10 + 6'd15;
    else if (c10.kind == KIND_DISCARD)
      item_length_10 = header_length_10;
    else
      item_length_10 = header_length_10 + 6'(code_length_10);
  end

  // The parts of an item are registered apart, each cleared when it does not apply, and
  // merged by an OR at the cap check. A header sent without its body is a normal or a
  // discard header, because a symbol start always opens its window below the cap.
  logic [14:0] sample_11;
  logic [27:0] code_11;
  logic [33:0] code_header_11;
  logic [32:0] symbol_header_11;
  logic [3:0]  discard_header_11;
  logic [5:0]  header_value_11, item_length_11, header_length_11;
  logic        has_body_11, negative_11, negative_12;
  logic [15:0] mapped_11, mapped_12, magnitude_11, product_11, product_12;

  always_ff @(posedge engine_clk) begin
    sample_11         <= c10.raw ? c10.sample : 15'd0;
    code_11           <= coded_10 ? code_10 : 28'd0;
    code_header_11    <= (coded_10 && c10.bf_first) ? 34'(header_value[5:0]) << code_length_10
                                                    : 34'd0;
    symbol_header_11  <= (c10.raw && c10.bf_first) ? header_value : 33'd0;
    discard_header_11 <= (c10.kind == KIND_DISCARD && c10.bf_first) ? header_value[3:0] : 4'd0;
    header_value_11   <= header_value[5:0];
    item_length_11    <= item_length_10;
    header_length_11  <= header_length_10;
    has_body_11       <= has_body_10;
    mapped_11         <= mapped_10;
    negative_11       <= negative_10;
    magnitude_11      <= magnitude_10;
    product_11        <= product_10;
    negative_12       <= negative_11;
  end

  // SEGMENT CAP
  // The room left under the cap is a one-cycle loop: every item checks what all earlier
  // items of the window left.
  logic [11:0] room, room_base, room_next;
  logic        capped, capped_base, header_fits, item_fits;
  logic        send_header, send_body, capped_next;
  logic [5:0]  sent_length;
  logic signed [6:0] used_step;
  logic [11:0] segment_next, bf_used, bf_used_base, bf_used_next;

  assign room_base   = c11.window_first ? 12'(CAP) : room;
  assign capped_base = c11.window_first ? 1'b0 : capped;
  assign header_fits = !capped_base && (room_base >= 12'(header_length_11));
  assign item_fits   = !capped_base && (room_base >= 12'(item_length_11));

  always_comb begin
    send_header  = (header_length_11 != 6'd0) && header_fits;
    send_body    = has_body_11 && item_fits;
    capped_next  = capped_base || !header_fits || (has_body_11 && !item_fits);
    sent_length  = send_body ? item_length_11 : send_header ? header_length_11 : 6'd0;
  end

  assign room_next    = room_base - 12'(sent_length);
  assign segment_next = 12'(CAP) - room_next;

  // Raw samples do not count toward the rate controller's bits.
  assign used_step    = 7'(sent_length) - (c11.raw ? 7'sd15 : 7'sd0);
  assign bf_used_base = c11.bf_first ? 12'd0 : bf_used;
  assign bf_used_next = bf_used_base + 12'(used_step);

  always_ff @(posedge engine_clk or negedge rst_n)
    if (!rst_n) begin
      room    <= 12'(CAP);
      capped  <= 1'b0;
      bf_used <= '0;
    end else if (v11) begin
      room    <= room_next;
      capped  <= capped_next;
      bf_used <= bf_used_next;
    end

  // A discard BF whose header went out is muted, and its components keep their state.
  // One whose header hit the cap is decoded as a normal BF with zero residuals.
  logic muted_11, bf_muted, muted_12, muted_13;
  logic zero_12, nonzero_12;

  assign muted_11 = c11.bf_first ? (c11.kind == KIND_DISCARD && send_header) : bf_muted;

  always_ff @(posedge engine_clk or negedge rst_n)
    if (!rst_n)
      bf_muted <= 1'b0;
    else if (v11 && c11.bf_first)
      bf_muted <= muted_11;

  // A code that was not sent counts as q = 0, so its residual is cleared here.
  always_ff @(posedge engine_clk) begin
    muted_12   <= muted_11;
    nonzero_12 <= send_body && (magnitude_11 != 16'd0);
    muted_13   <= muted_12;
    mapped_12  <= send_body ? mapped_11 : 16'd0;
    product_12 <= send_body ? product_11 : 16'd0;
  end

  assign zero_12 = !nonzero_12;

  // PACKER
  logic [47:0] pack_value;
  logic [5:0]  pack_length;
  logic        window_written;
  logic [1:0]  slot_11;
  logic [15:1] bf_number_11;

  assign slot_11 = bf_number_11[2:1];

  logic [47:0] item_value_11;

  assign item_value_11 = {symbol_header_11, sample_11}
                       | 48'(code_11) | 48'(code_header_11) | 48'(discard_header_11);

  always_ff @(posedge engine_clk) begin
    pack_value  <= send_body ? item_value_11
                 : send_header ? 48'(header_value_11) : 48'd0;
    pack_length <= sent_length;
  end

  logic pack_valid, pack_window_first, pack_window_last;
  logic [1:0] pack_slot;

  always_ff @(posedge engine_clk) begin
    pack_window_first <= c11.window_first;
    pack_window_last  <= c11.window_last;
    pack_slot         <= c11.bf_first ? bf_number_in[2:1] : slot_11;
  end

  assign pack_valid = v12;

  fhc_bit_packer packer (
    .clk               (engine_clk),
    .gate_enable       (gate_enable),
    .ring_clk          (clk),
    .rst_n             (rst_n),
    .item_valid        (pack_valid),
    .item_value        (pack_value),
    .item_length       (pack_length),
    .item_window_first (pack_window_first),
    .item_window_last  (pack_window_last),
    .item_slot         (pack_slot),
    .window_written    (window_written),
    .rd_en             (smooth_rd_en),
    .rd_addr           (smooth_rd_addr),
    .rd_data           (smooth_rd_data),
    .ring_fill         (smooth_fill),
    .trace_write       (ring_write),
    .trace_data        (ring_data),
    .trace_first       (ring_first)
  );

  // BF AND WINDOW REPORTS
  // The rate controller outputs for a BF hold from its engine cycle 1 to the next BF
  // start, so the first item of the BF picks them up at stage 11.
  logic [4:0]         step_11;
  logic signed [13:0] bucket_11;
  logic               ratio_11;
  logic [11:0]        window_length;
  logic               window_capped;
  logic [15:0]        window_bf_number;
  logic               window_ratio;

  always_ff @(posedge engine_clk or negedge rst_n)
    if (!rst_n) begin
      bf_number_11 <= '0;
      step_11      <= '0;
      bucket_11    <= '0;
      ratio_11     <= 1'b0;
    end else if (v11 && c11.bf_first) begin
      bf_number_11 <= bf_number_in;
      step_11      <= step_index;
      bucket_11    <= bucket;
      ratio_11     <= ratio;
    end

  always_ff @(posedge engine_clk or negedge rst_n)
    if (!rst_n) begin
      used_valid       <= 1'b0;
      used_bits        <= '0;
      window_length    <= '0;
      window_capped    <= 1'b0;
      window_bf_number <= '0;
      window_ratio     <= 1'b0;
    end else begin
      used_valid <= v11 && c11.bf_last;
      if (v11 && c11.bf_last)
        used_bits <= bf_used_next;
      if (v11 && c11.window_last) begin
        window_length    <= segment_next;
        window_capped    <= capped_next;
        window_bf_number <= {bf_number_11, 1'b0};
        window_ratio     <= ratio_11;
      end
    end

  // Pulses leave the gated domain qualified by the enable, so a consumer on the core
  // clock sees each one once even when the gate closes behind it.
  assign win_done        = window_written && gate_enable;
  assign smooth_overflow = window_written && window_capped && gate_enable;
  assign win_slot        = window_bf_number[2:1];
  assign win_length      = window_length;
  assign win_capped      = window_capped;
  assign win_bf_number   = window_bf_number;
  assign win_ratio       = window_ratio;

  assign bf_report_valid  = used_valid && gate_enable;
  assign bf_report_used   = used_bits;

  always_ff @(posedge engine_clk) begin
    if (v11 && c11.bf_last) begin
      bf_report_step   <= step_11;
      bf_report_bucket <= bucket_11;
    end
  end

  // RECONSTRUCTION AND UPDATE
  logic signed [16:0] recon_wide;
  logic signed [14:0] recon_12;
  logic [1:0]         direction_12;
  logic [19:0]        rice_next;
  logic               above_range, below_range;

  // |q| * d never exceeds the numerator |r| + d/2, which is below 2^15 + 2^11, so the
  // sum fits 17 bits.
  assign recon_wide  = 17'(prediction_d[12])
                     + (negative_12 ? ~17'(product_12) : 17'(product_12)) + 17'(negative_12);
  assign above_range = !recon_wide[16] && (recon_wide[15] || recon_wide[14]);
  assign below_range = recon_wide[16] && !(recon_wide[15] && recon_wide[14]);

  always_comb begin
    if (c12.raw)
      recon_12 = c12.sample;
    else if (above_range)
      recon_12 = 15'sd16383;
    else if (below_range)
      recon_12 = -15'sd16384;
    else
      recon_12 = recon_wide[14:0];
  end

  always_comb
    if (c12.restart)
      direction_12 = 2'b01;
    else if (zero_12 || c12.raw)
      direction_12 = 2'b00;
    else
      direction_12 = {1'b1, negative_12};

  // A raw sample leaves S as it is, so only sample 0 of a symbol writes it.
  assign rice_next = c12.restart ? 20'(RICE_SUM_INIT)
                   : rice_12 + 20'(mapped_12) - (rice_12 >> RICE_SUM_SHIFT);

  // WRITE-BACK
  logic [19:0] rice_13;
  logic        rice_hold_13;

  always_ff @(posedge engine_clk) begin
    rice_hold_13  <= c12.raw && !c12.restart;
    pending_13.valid     <= !muted_12;
    pending_13.direction <= direction_12;
    pending_13.nonzero   <= recon_12 != 15'sd0;
    pending_13.recon     <= recon_12;
    rice_13       <= rice_next;
    recon_sample  <= muted_12 ? 15'd0 : recon_12;
  end

  // Every sample that wrote its taps at stage 2 also writes its pending entry, cleared
  // when the sample was muted or a reset cut it off, because the state RAM already holds
  // the taps with the previous outcome applied. The tracking flops have no reset for
  // that reason.
  logic taps_written [3:13];

  always_ff @(posedge engine_clk) begin
    taps_written[3] <= v2;
    for (int s = 4; s <= 13; s++)
      taps_written[s] <= taps_written[s-1];
  end

  always_comb begin
    pending_write       = pending_13;
    pending_write.valid = pending_13.valid && v13;
  end

  assign pending_write_enable  = taps_written[13];
  assign pending_write_address = component_13;
  assign rice_write_enable     = v13 && !muted_13 && !rice_hold_13;
  assign rice_write_address    = component_13;
  assign rice_write            = rice_13;

  assign recon_valid = v13 && gate_enable;

endmodule
