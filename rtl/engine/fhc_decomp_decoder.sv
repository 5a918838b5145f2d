// Golomb-Rice decoder of one decompressor engine, one item per core cycle.
module fhc_decomp_decoder
  import fhc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Playout check, held from one BF start to the next
  input  logic        check_pulse,        // cycle after dl_bf_start
  input  logic        check_even,
  input  logic        check_play,         // committed window with this BF number, engine not held
  input  logic [1:0]  check_slot,
  input  logic [11:0] check_length,
  input  logic        check_symbol,
  input  logic        check_slot_start,

  // Input window buffer read port
  output logic        buffer_read_enable,
  output logic [6:0]  buffer_read_address,
  input  logic [71:0] buffer_read_data,

  // Items toward the datapath, stage E2
  output logic        item_valid,
  output logic [3:0]  item_cycle,         // component
  output logic        item_raw,
  output logic        item_mute,
  output logic [14:0] item_raw_sample,
  output logic signed [18:0] item_q,
  output logic [4:0]  item_step,          // clamped step index of this component

  // Stage R, for the state RAM read
  output logic        read_valid,
  output logic [6:0]  read_cycle,
  output logic        read_symbol,

  output logic        decode_error
);

  localparam int WORD = 72;
  localparam int QUEUE = 5;
  localparam int VIEW = 34;                  // longest item read through the shifter, a header and a code
  localparam int STREAM = VIEW + 127;         // stream bits a 7-bit pointer can reach
  localparam int RAW_CYCLES = RAW_SAMPLES * COMPONENTS;

  typedef enum logic [2:0] {
    ITEM_MUTE,
    ITEM_CODE,
    ITEM_HEADER_CODE,
    ITEM_HEADER_CAPPED,
    ITEM_CAPPED,
    ITEM_RAW,
    ITEM_HEADER_RAW
  } item_kind_t;

  function automatic logic [3:0] leading_ones(input logic [11:0] bits);
    logic [3:0] count;
    count = 4'd12;
    for (int i = 0; i < 12; i++)
      if (!bits[11 - i] && count == 4'd12)
        count = 4'(i);
    return count;
  endfunction

  function automatic logic [3:0] rice_parameter(input logic [14:0] scaled);
    logic [3:0] length;
    length = 4'd0;
    for (int i = 0; i < 15; i++)
      if (scaled[i])
        length = 4'(i + 1);
    return length;
  endfunction

  // TIMING FROM THE PLAYOUT CHECK
  logic [2:0] check_delay;                 // check_pulse delayed by 1 to 3
  logic       head_start;
  logic       head_valid;
  logic [6:0] head_cycle;
  logic       head_symbol, head_slot_start, head_even, head_play;
  logic [1:0] head_slot;
  logic [11:0] head_length;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      check_delay <= '0;
    else
      check_delay <= {check_delay[1:0], check_pulse};

  assign head_start = check_delay[2];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_cycle <= '0;
    end else if (head_start) begin
      head_valid <= 1'b1;
      head_cycle <= '0;
    end else if (head_valid) begin
      head_valid <= head_cycle != 7'd127;
      head_cycle <= head_cycle + 7'd1;
    end

  always_ff @(posedge clk)
    if (head_start) begin
      head_symbol     <= check_symbol;
      head_slot_start <= check_slot_start;
      head_even       <= check_even;
      head_play       <= check_play;
      head_slot       <= check_slot;
      head_length     <= check_length;
    end

  // RICE SUMS
  logic        sum_write;
  logic [3:0]  sum_write_address;
  logic [19:0] sum_write_data;
  logic [19:0] sum_read_data;

  fhc_sram_1r1w #(.WIDTH(RICE_SUM_BITS), .DEPTH(COMPONENTS)) rice_sums (
    .clk          (clk),
    .write_enable (sum_write),
    .write_address(sum_write_address),
    .write_data   (sum_write_data),
    .read_enable  (head_valid),
    .read_address (head_cycle[3:0]),
    .read_data    (sum_read_data)
  );

  // STAGE R
  logic        r_valid;
  logic [6:0]  r_cycle;
  logic        r_symbol, r_slot_start, r_switch, r_play;
  logic [1:0]  r_slot;
  logic [11:0] r_length;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      r_valid <= 1'b0;
    else
      r_valid <= head_valid;

  always_ff @(posedge clk) begin
    r_cycle      <= head_cycle;
    r_symbol     <= head_symbol;
    r_slot_start <= head_slot_start;
    r_switch     <= head_valid && head_cycle == 7'd0 && head_even;
    r_play       <= head_play;
    r_slot       <= head_slot;
    r_length     <= head_length;
  end

  assign read_valid  = r_valid;
  assign read_cycle  = r_cycle;
  assign read_symbol = r_symbol;

  // WORD QUEUE
  logic [WORD-1:0] queue [QUEUE];
  logic [2:0]      queue_count;
  logic [WORD-1:0] next_window [3];          // first words of the next window
  logic [4:0]      read_word;
  logic [1:0]      window_slot;
  logic            queue_pending;             // queue read issued last cycle
  logic [2:0]      preload_pending;
  logic            preload_active;
  logic            preload_issue;
  logic [1:0]      preload_word;
  logic            queue_read;
  logic            muted;
  logic            error_held;                // error of the last item, not yet in muted
  logic            muted_now;

  assign muted_now = muted || error_held;

  logic [6:0]      pointer;                   // 0 to 119 within queue[0:2]
  logic            word_done;
  logic [2:0]      queue_after_shift;

  assign word_done         = pointer >= 7'(WORD) && queue_count != 3'd0;
  assign queue_after_shift = queue_count - {2'b0, word_done} + {2'b0, queue_pending};

  // Preload the first three words of the next window, then hold the queue until the switch
  assign preload_issue = (check_pulse || check_delay[0] || check_delay[1]) && check_even && check_play;
  assign preload_word  = check_pulse ? 2'd0 : check_delay[0] ? 2'd1 : 2'd2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      preload_active <= 1'b0;
    else if (check_pulse && check_even)
      preload_active <= 1'b1;
    else if (r_switch)
      preload_active <= 1'b0;

  assign queue_read = !muted_now && !preload_active && !(check_pulse && check_even)
                      && queue_after_shift < 3'(QUEUE);

  assign buffer_read_enable  = preload_issue || queue_read;
  assign buffer_read_address = preload_issue ? {check_slot, 3'b000, preload_word} : {window_slot, read_word};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      preload_pending <= '0;
      queue_pending   <= 1'b0;
    end else begin
      preload_pending <= {preload_issue && preload_word == 2'd2,
                          preload_issue && preload_word == 2'd1,
                          preload_issue && preload_word == 2'd0};
      queue_pending   <= queue_read;
    end

  always_ff @(posedge clk)
    for (int i = 0; i < 3; i++)
      if (preload_pending[i])
        next_window[i] <= buffer_read_data;

  // POINTER LOOP STATE
  logic signed [12:0] remaining;              // segment length less the bits read
  logic signed [12:0] remaining_base;         // remaining before the last item
  logic [6:0]  base;                          // pointer less any word shifted out
  logic [6:0]  base_last;                     // base of the last item
  logic [6:0]  consumed;                      // length of the last item
  logic        d_valid;
  logic [6:0]  d_cycle;
  logic        d_symbol;
  logic        d_slot_start;
  logic [3:0]  d_k;
  logic [4:0]  d_k1;
  logic [19:0] d_sum;                        // Rice sum less its decay

  logic [6:0]  pointer_next;
  logic        error_now;
  item_kind_t  kind;
  logic [VIEW-1:0] view;
  logic [14:0] first_raw_sample;
  logic [3:0]  run_code, run_header;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      d_valid <= 1'b0;
    else
      d_valid <= r_valid;

  always_ff @(posedge clk) begin
    d_cycle      <= r_cycle;
    d_symbol     <= r_symbol;
    d_slot_start <= r_slot_start;
    d_sum        <= sum_read_data - (sum_read_data >> RICE_SUM_SHIFT);
    d_k          <= rice_parameter(sum_read_data[19:RICE_K_SHIFT]);
    d_k1         <= 5'(rice_parameter(sum_read_data[19:RICE_K_SHIFT])) + 5'd1;
  end

  // Window switch and queue
  // An error reaches muted through error_held one cycle later, which keeps the mute logic
  // off the end of the pointer loop. A symbol start switch drops an error of the last window.
  // The item length is subtracted from the remaining count in the next cycle, beside the
  // view shifter, for the same reason.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_count <= '0;
      pointer     <= '0;
      muted       <= 1'b1;
      error_held  <= 1'b0;
      remaining_base <= '0;
      base_last   <= '0;
      read_word   <= '0;
      window_slot <= '0;
    end else if (r_switch) begin
      queue_count <= 3'd3;
      pointer     <= '0;
      muted       <= !r_play || (!r_symbol && muted_now);
      error_held  <= error_now && !(r_play && r_symbol);
      remaining_base <= 13'(r_length);
      base_last   <= '0;
      read_word   <= 5'd3;
      window_slot <= r_slot;
    end else begin
      queue_count <= queue_after_shift;
      pointer     <= pointer_next;
      muted       <= muted_now;
      error_held  <= error_now;
      remaining_base <= remaining;
      base_last   <= base;
      if (queue_read)
        read_word <= read_word + 5'd1;
    end

  always_ff @(posedge clk)
    if (r_switch) begin
      queue[0] <= next_window[0];
      queue[1] <= next_window[1];
      queue[2] <= next_window[2];
    end else begin
      if (word_done)
        for (int i = 0; i < QUEUE - 1; i++)
          queue[i] <= queue[i + 1];
      if (queue_pending && queue_count - {2'b0, word_done} == 3'd3)
        queue[3] <= buffer_read_data;
      else if (queue_pending)
        queue[4] <= buffer_read_data;
    end

  // POINTER LOOP
  // This is the one single-cycle loop of the engine. The view shifter is the deepest part,
  // so every sum that does not depend on the view is formed beside it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STREAM-1:0] stream;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [VIEW+62:0] shift_64;
  logic [VIEW+30:0] shift_32;
  logic [VIEW+14:0] shift_16;
  logic [VIEW+6:0]  shift_8;
  logic [VIEW+2:0]  shift_4;
  logic [VIEW:0]    shift_2;
  logic         capped;
  logic         raw_cycle;
  logic         header_normal, header_symbol;
  logic         code_after_header;

  assign stream = {queue[0], queue[1], queue[2][WORD-1 -: STREAM-2*WORD]};

  // View shifter with the widest step first, so every stage keeps only the bits it needs
  assign shift_64 = pointer[6] ? stream[STREAM-65 -: VIEW+63]  : stream[STREAM-1 -: VIEW+63];
  assign shift_32 = pointer[5] ? shift_64[VIEW+30 -: VIEW+31]  : shift_64[VIEW+62 -: VIEW+31];
  assign shift_16 = pointer[4] ? shift_32[VIEW+14 -: VIEW+15]  : shift_32[VIEW+30 -: VIEW+15];
  assign shift_8  = pointer[3] ? shift_16[VIEW+6 -: VIEW+7]    : shift_16[VIEW+14 -: VIEW+7];
  assign shift_4  = pointer[2] ? shift_8[VIEW+2 -: VIEW+3]     : shift_8[VIEW+6 -: VIEW+3];
  assign shift_2  = pointer[1] ? shift_4[VIEW:0]               : shift_4[VIEW+2 -: VIEW+1];
  assign view     = pointer[0] ? shift_2[VIEW-1:0]             : shift_2[VIEW -: VIEW];

  // A symbol start header comes only first in a window, at pointer 0 of a fresh queue, so the
  // raw sample after it is taken straight from the first word rather than through the shifter.
  assign first_raw_sample = queue[0][WORD-34 -: SAMPLE_BITS];

  // Item length terms
  assign run_code          = leading_ones(view[VIEW-1 -: 12]);
  assign run_header        = leading_ones(view[VIEW-7 -: 12]);
  assign base              = word_done ? pointer - 7'(WORD) : pointer;
  assign consumed          = pointer - base_last;
  assign remaining         = remaining_base - 13'(consumed);
  assign capped            = remaining == 13'sd0;
  assign raw_cycle         = d_symbol && d_cycle < 7'(RAW_CYCLES);
  assign header_normal     = !view[VIEW-1];
  assign header_symbol     = view[VIEW-1] && view[VIEW-2 -: 3] == (d_slot_start ? 3'(CMD_SLOT) : 3'(CMD_SYMBOL));
  assign code_after_header = remaining > 13'sd6;

  logic [6:0] base_k1, base_k7, base_fixed;
  logic [5:0] fixed_length;                  // length of the item when it does not hang on a run

  always_comb begin
    if (d_cycle == 7'd0 && !capped)
      fixed_length = !header_normal ? 6'd48 : code_after_header ? 6'd34 : 6'd6;
    else if (raw_cycle)
      fixed_length = 6'd15;
    else
      fixed_length = 6'd28;
    base_k1    = base + 7'(d_k1);
    base_k7    = base + 7'(d_k1) + 7'd6;
    base_fixed = base + 7'(fixed_length);
  end

  // Overrun of each item length
  // The remaining count is never negative while the engine decodes, and no item is longer
  // than 48 bits, so only a count below 64 can be overrun. The run lengths are compared
  // against limits formed from registers, which keeps the adders off the error path.
  logic              remaining_short;
  logic [5:0]        remaining_low;
  logic signed [7:0] limit_code, limit_header;
  logic              over_6, over_15, over_28, over_34, over_48, over_code, over_header;

  always_comb begin
    remaining_short = remaining[12:6] == '0;
    remaining_low   = remaining[5:0];
    limit_code      = 8'(remaining_low) - 8'(d_k1);
    limit_header    = 8'(remaining_low) - 8'(d_k1) - 8'sd6;
    over_6          = remaining_short && remaining_low < 6'd6;
    over_15         = remaining_short && remaining_low < 6'd15;
    over_28         = remaining_short && remaining_low < 6'd28;
    over_34         = remaining_short && remaining_low < 6'd34;
    over_48         = remaining_short && remaining_low < 6'd48;
    over_code       = run_code == 4'd12 ? over_28
                    : remaining_short && $signed({4'b0, run_code}) > limit_code;
    over_header     = run_header == 4'd12 ? over_34
                    : remaining_short && $signed({4'b0, run_header}) > limit_header;
  end

  // Pointer and kind
  always_comb begin
    kind         = ITEM_MUTE;
    pointer_next = base;
    error_now    = 1'b0;
    if (d_valid && !muted_now) begin
      if (d_cycle == 7'd0 && !capped) begin
        if (header_normal) begin
          if (code_after_header) begin
            kind         = ITEM_HEADER_CODE;
            pointer_next = run_header == 4'd12 ? base_fixed : base_k7 + 7'(run_header);
            error_now    = d_symbol || over_header;
          end else begin
            kind         = ITEM_HEADER_CAPPED;
            pointer_next = base_fixed;
            error_now    = d_symbol || over_6;
          end
        end else if (header_symbol) begin
          kind         = ITEM_HEADER_RAW;
          pointer_next = base_fixed;
          error_now    = !d_symbol || over_48;
        end else
          error_now = 1'b1;
      end else if (raw_cycle) begin
        kind         = ITEM_RAW;
        pointer_next = base_fixed;
        error_now    = capped || over_15;
      end else if (capped) begin
        kind      = ITEM_CAPPED;
        error_now = d_cycle == 7'd0 && d_symbol;
      end else begin
        kind         = ITEM_CODE;
        pointer_next = run_code == 4'd12 ? base_fixed : base_k1 + 7'(run_code);
        error_now    = over_code;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      decode_error <= 1'b0;
    else
      decode_error <= error_now;

`ifndef SYNTHESIS
  // Read words land only in the top two entries, which holds from the fourth cycle of a window on.
  always_ff @(posedge clk)
    if (!muted_now && queue_pending && !r_switch && queue_count - {2'b0, word_done} < 3'd3)
      $error("decompressor bit queue written below entry 3");

  // The queue must hold every bit that an item may read within the segment.
  always_ff @(posedge clk)
    if (d_valid && !error_now && kind != ITEM_MUTE && kind != ITEM_CAPPED
        && 32'(pointer) + (kind == ITEM_HEADER_RAW ? 32'd48 : 32'(VIEW)) > 32'(WORD) * 32'(queue_count)
        && 32'(remaining) + 32'(pointer) > 32'(WORD) * 32'(queue_count))
      $error("decompressor bit queue underrun: pointer %0d, words %0d", pointer, queue_count);
`endif

  // STAGE E1: EXTRACTION
  logic        e1_valid;
  logic [3:0]  e1_cycle;
  item_kind_t  e1_kind;
  logic        e1_error;
  item_kind_t  e1_item;                       // kind with the loop's error applied
  logic [VIEW-1:0] e1_view;
  logic [14:0] e1_first_raw;
  logic [3:0]  e1_run, e1_k;
  logic        e1_header;                     // code after a normal header
  logic [5:0]  code_shift;                    // view bits after the code
  logic [19:0] e1_sum;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      e1_valid <= 1'b0;
    else
      e1_valid <= d_valid;

  always_ff @(posedge clk) begin
    e1_cycle  <= d_cycle[3:0];
    e1_kind   <= item_kind_t'(d_valid ? kind : ITEM_MUTE);
    e1_error  <= error_now;
    e1_view   <= view;
    e1_first_raw <= first_raw_sample;
    e1_run    <= kind == ITEM_HEADER_CODE ? run_header : run_code;
    e1_k        <= d_k;
    e1_header   <= kind == ITEM_HEADER_CODE;
    e1_sum      <= d_sum;
  end

  assign e1_item = item_kind_t'(e1_error ? ITEM_MUTE : e1_kind);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [VIEW-1:0] code_tail;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]     remainder_mask;
  logic [18:0]     u;
  logic [14:0]     raw_sample;
  logic [19:0]     sum_next;
  logic            escape;

  // The remainder or escape value always ends at the code end, so one right shift finds it.
  // A muted item leaves a Rice sum that the raw samples of the next symbol start overwrite.
  always_comb begin
    escape         = e1_run == 4'd12;
    code_shift     = escape ? (e1_header ? 6'd0 : 6'd6)
                   : (e1_header ? 6'(VIEW - 7) : 6'(VIEW - 1)) - 6'(e1_run) - 6'(e1_k);
    code_tail      = e1_view >> code_shift;
    remainder_mask = ~(16'hFFFF << e1_k);
    if (escape)
      u = 19'(code_tail[15:0]);
    else
      u = (19'(e1_run) << e1_k) | 19'(code_tail[15:0] & remainder_mask);
    if (e1_item == ITEM_CAPPED || e1_item == ITEM_HEADER_CAPPED)
      u = '0;
    raw_sample = e1_item == ITEM_HEADER_RAW ? e1_first_raw : e1_view[VIEW-1 -: SAMPLE_BITS];
    sum_next = e1_item == ITEM_RAW || e1_item == ITEM_HEADER_RAW ? 20'(RICE_SUM_INIT) : e1_sum + 20'(u);
  end

  // STAGE E2
  logic        e2_valid;
  logic [3:0]  e2_cycle;
  item_kind_t  e2_kind;
  logic [18:0] e2_u;
  logic [14:0] e2_raw;
  logic [4:0]  e2_header_step;
  logic [23:0] e2_header_offsets;
  logic [4:0]  step_index;
  logic [2:0]  axc_offset [AXC_PER_ENGINE];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      e2_valid <= 1'b0;
    else
      e2_valid <= e1_valid;

  always_ff @(posedge clk) begin
    e2_cycle          <= e1_cycle;
    e2_kind           <= e1_item;
    e2_u              <= u;
    e2_raw            <= raw_sample;
    e2_header_step    <= e1_item == ITEM_HEADER_RAW ? e1_view[VIEW-5 -: 5] : e1_view[VIEW-2 -: 5];
    e2_header_offsets <= e1_view[VIEW-10 -: 24];
  end

  assign sum_write         = e2_valid;
  assign sum_write_address = e2_cycle;
  always_ff @(posedge clk)
    sum_write_data <= sum_next;

  // Step of this item, with the header's step taking effect at its own cycle
  logic       e2_has_header;
  logic [4:0] step_now;
  logic signed [6:0] step_sum;

  assign e2_has_header = e2_kind == ITEM_HEADER_CODE || e2_kind == ITEM_HEADER_CAPPED
                         || e2_kind == ITEM_HEADER_RAW;
  assign step_now = e2_has_header ? e2_header_step : step_index;
  assign step_sum = $signed({2'b00, step_now}) + 7'($signed(axc_offset[e2_cycle[3:1]]));

  always_ff @(posedge clk)
    if (e2_valid && e2_has_header) begin
      step_index <= e2_header_step;
      if (e2_kind == ITEM_HEADER_RAW)
        for (int a = 0; a < AXC_PER_ENGINE; a++)
          axc_offset[a] <= e2_header_offsets[23 - 3 * a -: 3];
    end

  assign item_valid      = e2_valid;
  assign item_cycle      = e2_cycle;
  assign item_raw        = e2_kind == ITEM_RAW || e2_kind == ITEM_HEADER_RAW;
  assign item_mute       = e2_kind == ITEM_MUTE;
  assign item_raw_sample = e2_raw;
  assign item_q          = $signed(19'(e2_u >> 1) ^ {19{e2_u[0]}});   // -(u + 1) / 2 for odd u
  assign item_step       = step_sum < 7'sd0 ? 5'd0 : step_sum > 7'sd31 ? 5'd31 : 5'(step_sum);

endmodule
