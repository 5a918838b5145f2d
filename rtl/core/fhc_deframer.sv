// Downlink deframer: frame checks and segment writes into the decompressor input buffers.
module fhc_deframer
  import fhc_pkg::*;
  import fhc_crc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  core_time,

  // FRONTHAUL RX BRIDGE
  input  logic         fh_rx_valid,
  input  logic [2:0]   fh_rx_count,
  input  logic [95:0]  fh_rx_words,
  input  logic         fh_rx_start,
  input  logic         fh_rx_link_up,

  // DECOMPRESSORS
  output logic         dfr_wr_en,
  output logic [2:0]   dfr_wr_engine,
  output logic [7:0]   dfr_wr_addr,
  output logic [71:0]  dfr_wr_data,
  output logic         dfr_wr2_en,
  output logic [2:0]   dfr_wr2_engine,
  output logic [1:0]   dfr_wr2_slot,
  output logic [71:0]  dfr_wr2_data,
  output logic         dfr_commit,
  output logic [1:0]   dfr_commit_slot,
  output logic [15:0]  dfr_commit_bf_number,
  output logic [95:0]  dfr_commit_length,
  output logic         dfr_clear,
  output logic [1:0]   dfr_clear_slot,
  output logic         dfr_slip,

  // DOWNLINK TIMING
  input  logic         dl_acquire,
  input  logic [15:0]  dl_acquire_window,
  input  logic [8:0]   dl_acquire_bf_number,
  input  logic         dl_acquired,
  input  logic [15:0]  dl_next_bf_number,
  input  logic [15:0]  dl_cycles_to_next,
  output logic         good_frame,
  output logic [15:0]  good_frame_sfd_time,
  output logic [15:0]  good_frame_bf_number,

  // COUNTER EVENTS
  output logic         fcs_error,
  output logic         header_error,
  output logic         sequence_gap,
  output logic         late_frame,
  output logic         frame_received,
  output logic         buffer_overflow
);

  localparam int HEADER_END = PREAMBLE_BYTES + MAC_HEADER_BYTES + META_BYTES;   // 42
  localparam int CAP_BITS = SEGMENT_CAP_BITS;

  // CHECKSUM CONSTANTS
  // The first entry starts with the preamble and SFD, which a good header has, so the CRC
  // starts from the state that these eight bytes take to all ones.
  localparam logic [31:0] CRC32_POLY = 32'hEDB88320;
  localparam logic [31:0] FCS_GOOD = 32'hDEBB20E3;      // remainder after a frame and its FCS

  function automatic logic [31:0] crc32_back(logic [31:0] crc, logic [63:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 7; i >= 0; i--) begin
      for (int b = 0; b < 8; b++)
        state = state[31] ? ((state ^ CRC32_POLY) << 1) | 32'd1 : state << 1;
      state = state ^ {24'd0, data[63-8*i -: 8]};
    end
    return state;
  endfunction

  // Each table is one flat vector with entry i at [S*i +: W], because Icarus takes no
  // array parameter. A lookup unpacks it into a local array, so that it elaborates into
  // the same ROM as an array constant.
  function automatic logic [16*32-1:0] residue_table();
    logic [16*32-1:0] residues;
    for (int offset = 0; offset < 16; offset++)
      residues[32*offset +: 32] = (offset < 12) ? crc32_serial(FCS_GOOD, 96'd0, 11 - offset)
                                                : 32'd0;
    return residues;
  endfunction

  // FRAME LENGTH TABLES
  function automatic logic [128*8-1:0] thirds_table();
    logic [128*8-1:0] thirds;
    thirds = '0;
    for (int value = 0; value < 128; value++)
      thirds[8*value +: 7] = {5'(value / 3), 2'(value % 3)};
    return thirds;
  endfunction

  function automatic logic [16*16-1:0] times_21_table();
    logic [16*16-1:0] products;
    products = '0;
    for (int value = 0; value < 16; value++)
      products[16*value +: 9] = 9'(21 * value);
    return products;
  endfunction

  localparam logic [31:0] CRC_PRESET = crc32_back(32'hFFFFFFFF, {{7{8'h55}}, 8'hD5});
  localparam logic [16*32-1:0] FCS_RESIDUE = residue_table();
  localparam logic [128*8-1:0] THIRDS = thirds_table();   // quotient and remainder by 3
  localparam logic [16*16-1:0] TIMES_21 = times_21_table();

  function automatic logic [31:0] residue_entry(logic [3:0] offset);
    logic [31:0] entries [16];
    for (int i = 0; i < 16; i++)
      entries[i] = FCS_RESIDUE[32*i +: 32];
    return entries[offset];
  endfunction

  function automatic logic [6:0] thirds_entry(logic [6:0] value);
    logic [6:0] entries [128];
    for (int i = 0; i < 128; i++)
      entries[i] = THIRDS[8*i +: 7];
    return entries[value];
  endfunction

  function automatic logic [8:0] times_21_entry(logic [3:0] value);
    logic [8:0] entries [16];
    for (int i = 0; i < 16; i++)
      entries[i] = TIMES_21[16*i +: 9];
    return entries[value];
  endfunction

  // HELPERS

  // Unsigned compare with a constant as plain logic. Synthesis would give each of these
  // short compares a carry chain, which costs more LUTs.
  function automatic logic at_most(logic [17:0] value, logic [17:0] limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 18; i++)
      result = limit[i] ? (!value[i] || result) : (!value[i] && result);
    return result;
  endfunction

  function automatic logic [8:0] segment_bytes(logic [9:0] count);
    return count[8:0] + 9'(count[9]);
  endfunction

  // BFs from the next downlink BF to a BF, wrapped over the radio frame. The counter state
  // comes in as arguments so that every simulator re-evaluates the assignments using these.
  function automatic logic signed [17:0] bf_delta(logic [15:0] bf_number, logic [15:0] next_bf_number);
    logic signed [17:0] delta;
    logic signed [17:0] adjust;
    delta = 18'(signed'({2'b00, bf_number})) - 18'(signed'({2'b00, next_bf_number}));
    if (!delta[17] && !at_most(delta, 18'd19200))
      adjust = -18'sd38400;
    else if (delta[17] && at_most(delta, 18'(-19201)))
      adjust = 18'sd38400;
    else
      adjust = '0;
    return delta + adjust;
  endfunction

  // Cycles from now until the playout point of a BF, from the downlink counter.
  function automatic logic signed [24:0] playout_lead(logic [15:0] bf_number, logic [15:0] next_bf_number,
                                                      logic [15:0] cycles_to_next);
    return 25'(signed'({9'd0, cycles_to_next})) + (25'(bf_delta(bf_number, next_bf_number)) <<< 7);
  endfunction

  // INPUT QUEUE
  // A frame start waits here for one cycle when the previous frame still has two entries
  // to send. Each entry keeps its arrival time for the SFD stamp.
  logic [115:0] input_queue [4];        // arrival time, start, count, words
  logic [3:0]  input_gap;               // an entry was lost right behind this one
  logic [3:0]  input_gap_start;         // and a lost entry started a frame
  logic [1:0]  input_head, input_tail;
  logic [2:0]  input_used;
  logic        input_pop;
  logic        input_overflow;
  logic [15:0] head_time;
  logic        head_start;
  logic [2:0]  head_count;
  logic [95:0] head_words;
  logic        head_gap;
  logic        head_gap_start;

  assign {head_time, head_start, head_count, head_words} = input_queue[input_head];
  assign head_gap = input_gap[input_head];
  assign head_gap_start = input_gap_start[input_head];
  assign input_overflow = fh_rx_valid && fh_rx_link_up && input_used == 3'd4 && !input_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_head <= '0;
      input_tail <= '0;
      input_used <= '0;
      input_gap <= '0;
      input_gap_start <= '0;
    end else if (!fh_rx_link_up) begin
      input_head <= '0;
      input_tail <= '0;
      input_used <= '0;
      input_gap <= '0;
      input_gap_start <= '0;
    end else begin
      logic push;
      push = fh_rx_valid && (input_used != 3'd4 || input_pop);
      if (push) begin
        input_tail <= input_tail + 2'd1;
        input_gap[input_tail] <= 1'b0;
        input_gap_start[input_tail] <= 1'b0;
      end
      if (input_overflow) begin
        input_gap[input_tail - 2'd1] <= 1'b1;
        if (fh_rx_start)
          input_gap_start[input_tail - 2'd1] <= 1'b1;
      end
      if (input_pop)
        input_head <= input_head + 2'd1;
      input_used <= input_used + 3'(push) - 3'(input_pop);
    end
  end

  // An entry that finds the queue full is not written, because the tail then points at the
  // head entry.
  always_ff @(posedge clk) begin
    if (fh_rx_valid && !input_overflow)
      input_queue[input_tail] <= {core_time, fh_rx_start, fh_rx_count, fh_rx_words};
  end

  // WORD REPACKING
  // Entries leave in groups of four words from the first word of a frame, so entry E
  // holds frame bytes 12E to 12E+11. The last entry of a frame is released once the
  // header has given the frame length. Up to seven words wait in a ring of eight, and an
  // entry always leaves from one half of it.
  logic [23:0]  ring [8];
  logic         ring_half;              // half holding the oldest word
  logic [2:0]   pack_count;
  logic         pack_active;
  logic [9:0]   pack_emitted;
  logic         total_known;
  logic [9:0]   total_less;             // frame words less one
  logic         frame_drop;
  logic         frame_begin;

  logic         entry_valid;
  logic [95:0]  entry_words;
  logic         entry_first;
  logic         entry_abort;
  logic [15:0]  frame_sfd_time;

  logic         emit_full, emit_last, frame_complete;
  logic [2:0]   emit_size;
  logic         flush_pending;

  // The frame length is compared as words left to emit, less one. While the length is
  // known the count stays within a few words of it, so the difference never wraps. An
  // active frame has received exactly the words emitted and those in the pack.
  logic signed [10:0] emit_left;
  logic               all_received;

  function automatic logic left_below(logic signed [10:0] left, logic [2:0] words);
    return left[10] || (left[9:3] == 7'd0 && !at_most(18'(words), 18'(left[2:0])));
  endfunction

  assign emit_left = 11'(total_less) - 11'(pack_emitted);
  assign all_received = left_below(emit_left, pack_count);
  assign frame_complete = total_known && emit_left[10];
  assign emit_full = pack_active && pack_count[2] && !(total_known && left_below(emit_left, 3'd3));
  assign emit_last = pack_active && total_known && pack_count != 3'd0 &&
                     all_received && !emit_full;
  assign emit_size = emit_full ? 3'd4 : (emit_last ? pack_count : 3'd0);
  assign flush_pending = pack_active && total_known && all_received &&
                         !at_most(18'(pack_count), 18'(emit_size));
  assign input_pop = input_used != 3'd0 && !(head_start && flush_pending);

  // Every start flag opens a frame, because the link marks the first word of each frame
  // exactly. A start before all words of the open frame are in means that words were lost,
  // and the open frame is given up.
  assign frame_begin = input_pop && head_start;

  // An entry lost in the input queue gives the open frame up once the entry ahead of the
  // loss is in the pack, unless that entry completed the frame. A frame that loses its
  // start entry, or is given up before any of its entries has left, is counted here,
  // because the header check never sees it.
  logic gap_seen;
  logic gap_cut;
  logic input_frame_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_seen <= 1'b0;
      input_frame_lost <= 1'b0;
    end else begin
      gap_seen <= fh_rx_link_up && input_pop && head_gap;
      input_frame_lost <= (fh_rx_link_up && input_pop && head_gap_start) ||
                          (gap_cut && !frame_drop && pack_emitted == 10'd0);
    end
  end

  assign gap_cut = gap_seen && pack_active && !(total_known && all_received);

  // Head words are written four at a time behind the kept words. Words past the count
  // are stale and are masked when the entry leaves.
  logic       ring_load, ring_merge;
  logic [2:0] kept;
  logic       next_half;
  logic [2:0] ring_base;
  logic [1:0] ring_rotate;
  logic [23:0] rotated [4];

  assign kept = pack_count - emit_size;
  assign next_half = ring_half ^ (emit_size != 3'd0);
  assign ring_load = !fh_rx_link_up || frame_begin;
  assign ring_merge = !ring_load && !(frame_drop || frame_complete || gap_cut) && input_pop && pack_active;
  assign ring_base = ring_load ? 3'd0 : {next_half, 2'b00} + kept;
  assign ring_rotate = ring_load ? 2'd0 : kept[1:0];

  always_comb begin
    logic [23:0] head_word [4];
    for (int j = 0; j < 4; j++)
      head_word[j] = head_words[95 - 24 * j -: 24];
    for (int j = 0; j < 4; j++)
      rotated[j] = head_word[2'(j) - ring_rotate];
  end

  always_ff @(posedge clk) begin
    if (ring_load || ring_merge) begin
      for (int s = 0; s < 8; s++)
        if (3'(s) - ring_base < 3'd4)
          ring[s] <= rotated[s % 4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_count <= '0;
      pack_active <= 1'b0;
      pack_emitted <= '0;
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      entry_abort <= 1'b0;
    end else begin
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      entry_abort <= 1'b0;

      if (emit_size != 3'd0) begin
        entry_valid <= 1'b1;
        entry_first <= pack_emitted == 10'd0;
        pack_emitted <= pack_emitted + 10'(emit_size);
      end

      if (ring_load) begin
        // a frame cut short by the link, or a stray one cut by a start, is given up
        if (pack_active && pack_emitted != 10'd0 &&
            !(total_known && left_below(emit_left, emit_size))) begin
          entry_abort <= 1'b1;
          entry_valid <= 1'b0;
        end
        pack_active <= fh_rx_link_up;
        pack_count <= fh_rx_link_up ? head_count : 3'd0;
        pack_emitted <= '0;
      end else if (frame_drop || frame_complete) begin
        pack_active <= 1'b0;
        pack_count <= '0;
      end else if (gap_cut) begin
        entry_abort <= pack_emitted != 10'd0;
        entry_valid <= 1'b0;
        pack_active <= 1'b0;
        pack_count <= '0;
      end else if (input_pop && pack_active) begin
        pack_count <= kept + head_count;
      end else begin
        pack_count <= kept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_load)
      ring_half <= 1'b0;
    else
      ring_half <= next_half;
  end

  // The SFD is byte 7, in word 2 of the frame, timed as its entry left the RX FIFO. Until
  // word 2 is in, nothing of the frame has left and the pack holds every word received,
  // because a known frame length is at least 16 words, so the first entry out is a full one.
  always_ff @(posedge clk) begin
    if (frame_begin) begin
      if (head_count > 3'd2)
        frame_sfd_time <= head_time;
    end else if (input_pop && pack_active && pack_emitted == 10'd0 &&
                 at_most(18'(pack_count), 18'd2) &&
                 !at_most(18'(head_count), 18'd2 - 18'(pack_count[1:0]))) begin
      frame_sfd_time <= head_time;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      entry_words[95 - 24 * k -: 24] <= (pack_count > 3'(k)) ? ring[{ring_half, 2'(k)}] : 24'd0;
  end

  // HEADER CAPTURE
  logic [7:0]   entry_index;
  logic         preamble_ok;
  logic [31:0]  entry1_tail;             // frame bytes 20 to 23
  logic [95:0]  entry2_words;
  logic [15:0]  header_crc_partial;     // over frame bytes 22 to 35
  logic         raw_valid;
  logic [175:0] raw_header;             // frame bytes 20 to 41
  logic [15:0]  context_sfd_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_index <= '0;
      raw_valid <= 1'b0;
      preamble_ok <= 1'b0;
    end else begin
      raw_valid <= 1'b0;
      if (entry_valid) begin
        entry_index <= entry_first ? 8'd1 : entry_index + 8'd1;
        if (entry_first)
          preamble_ok <= entry_words[95:32] == {{7{8'h55}}, 8'hD5};
        if (!entry_first && entry_index == 8'd3)
          raw_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid && entry_first)
      context_sfd_time <= frame_sfd_time;
    if (entry_valid && !entry_first && entry_index == 8'd1)
      entry1_tail <= entry_words[31:0];
    if (entry_valid && !entry_first && entry_index == 8'd2) begin
      entry2_words <= entry_words;
      header_crc_partial <= crc16_step(16'hFFFF, {entry1_tail[15:0], entry_words, 32'd0}, 112);
    end
    if (entry_valid && !entry_first && entry_index == 8'd3)
      raw_header <= {entry1_tail, entry2_words, entry_words[95:48]};
  end

  // HEADER CHECK
  logic        check_valid;
  logic        check_ok;
  logic [15:0] check_sequence;
  logic [15:0] check_bf_number;
  logic [95:0] check_length;            // engine 0 at [11:0]
  logic [9:0]  check_bytes [8];         // whole bytes, then a partial byte flag
  logic [11:0] check_last_byte;         // frame bytes less one
  logic [15:0] check_sfd_time;
  logic [15:0] check_sfd_error;         // against the acquired schedule, plus 64

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= raw_valid;
  end

  // ACQUIRED SCHEDULE
  // The downlink counter puts the playout point of every BF at the SFD of the acquiring
  // frame plus the offset, plus 128 cycles per BF after it, so the SFD error of a frame
  // needs only that frame's SFD time and BF number. Both are taken modulo 65,536 cycles,
  // which is 512 BFs and divides the 38,400 BFs of a radio frame, so the BF number wrap
  // needs no correction. A header captured in the cycle of an acquisition is accepted
  // with dl_acquired high, so it is checked against the new schedule from the timing.
  logic [15:0] schedule_sfd;            // SFD time of the acquiring frame less 64
  logic [8:0]  schedule_bf;
  logic [15:0] check_schedule_sfd;
  logic [8:0]  check_schedule_bf;

  always_ff @(posedge clk) begin
    if (dl_acquire) begin
      schedule_sfd <= dl_acquire_window;
      schedule_bf <= dl_acquire_bf_number;
    end
  end

  assign check_schedule_sfd = dl_acquire ? dl_acquire_window : schedule_sfd;
  assign check_schedule_bf = dl_acquire ? dl_acquire_bf_number : schedule_bf;

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      logic        ok;
      logic [11:0] frame_bytes;
      logic [3:0]  partial_bytes;
      logic [15:0] bf_number;
      ok = preamble_ok;
      ok &= raw_header[175:160] == 16'(ETHERTYPE);
      ok &= raw_header[127:120] == 8'd2;
      ok &= raw_header[119:113] == 7'd0;
      ok &= crc16_step(header_crc_partial, {raw_header[47:16], 112'd0}, 32) == raw_header[15:0];
      bf_number = raw_header[143:128];
      ok &= !bf_number[0] && at_most(18'(bf_number), 18'(BF_PER_RADIO_FRAME - 1));
      // The byte count is exact only for lengths within the cap, which is all it is used for.
      frame_bytes = 12'(HEADER_END + FCS_BYTES - 1);
      partial_bytes = '0;
      for (int e = 0; e < 8; e++) begin
        logic [11:0] length;
        length = raw_header[111-12*e -: 12];
        ok &= at_most(18'(length), 18'(CAP_BITS));
        check_length[12*e +: 12] <= length;
        check_bytes[e] <= {|length[2:0], length[11:3]};
        frame_bytes = frame_bytes + 12'(length[11:3]);
        partial_bytes = partial_bytes + 4'(|length[2:0]);
      end
      frame_bytes = frame_bytes + 12'(partial_bytes);
      check_ok <= ok;
      check_sequence <= raw_header[159:144];
      check_bf_number <= bf_number;
      check_last_byte <= frame_bytes;
      check_sfd_time <= context_sfd_time;
      check_sfd_error <= context_sfd_time - check_schedule_sfd - {bf_number[8:0] - check_schedule_bf, 7'd0};
    end
  end

  // Entries reach the CRC stage three cycles after capture, when the check of entry 3 is
  // in the frame registers.
  logic        delay_valid [3];
  logic        delay_first [3];
  logic        delay_abort [3];
  logic [7:0]  delay_count [3];         // entries of the frame so far, as at the capture
  logic [95:0] delay_words [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        delay_valid[i] <= 1'b0;
        delay_abort[i] <= 1'b0;
        delay_count[i] <= '0;
      end
    end else begin
      delay_valid[0] <= entry_valid;
      delay_abort[0] <= entry_abort;
      delay_count[0] <= entry_index;
      for (int i = 1; i < 3; i++) begin
        delay_valid[i] <= delay_valid[i-1];
        delay_abort[i] <= delay_abort[i-1];
        delay_count[i] <= delay_count[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_first[0] <= entry_first;
    delay_words[0] <= entry_words;
    for (int i = 1; i < 3; i++) begin
      delay_first[i] <= delay_first[i-1];
      delay_words[i] <= delay_words[i-1];
    end
  end

  // FRAME CHECK STAGE
  logic        stage_valid, stage_first, stage_abort;
  logic [95:0] stage_words;
  logic [7:0]  stage_count;             // entries seen in this frame, the capture count delayed
  logic [7:0]  stage_index;

  assign stage_valid = delay_valid[2];
  assign stage_first = delay_first[2];
  assign stage_abort = delay_abort[2];
  assign stage_words = delay_words[2];
  assign stage_count = delay_count[2];
  assign stage_index = stage_first ? 8'd0 : stage_count;

  logic        frame_open;              // header good, FCS not reached
  logic        frame_header_done;
  logic [15:0] frame_sequence;
  logic [15:0] frame_bf_number;
  logic [95:0] frame_length;
  logic [15:0] frame_sfd;
  logic [7:0]  fcs_entry;               // entry holding the first FCS byte
  logic [7:0]  last_entry;
  logic [11:0] last_keep;               // bytes of the last entry inside the frame
  logic [31:0] last_residue;
  logic [7:0]  last_segment_entry;
  logic        has_segments;            // segment entries of the open frame still to come
  logic [31:0] crc;

  // The checksum runs over the FCS too, and the frame is good when the remainder is the
  // Ethernet residue advanced over the zero bytes that fill the last entry. The verdict
  // keeps the timing of a four-byte-per-cycle tail that starts at the FCS entry.
  logic        tail_busy;
  logic [1:0]  tail_step;
  logic        pending;
  logic        pending_fresh;
  logic        pending_good;
  logic        residue_match;           // of the stage entry, when it ends the frame
  logic        residue_last;            // of the frame's last entry
  logic [31:0] crc_next;
  logic [95:0] crc_words;               // stage entry, bytes past the frame end cleared

  assign crc_next = crc32_word96(crc, crc_words);
  assign residue_match = crc_next == last_residue;

  // Writes to the slot of a window are allowed only from 8 cycles before its playout
  // point back to three windows ahead, so a slot being played is never written. Only a
  // frame outside the SFD window can fail this, and it is judged by the counter that it
  // slips, because the decompressors read the slot in play to the end of its window.
  // The lead is taken apart as 128 whole BFs plus the low counter bits, so both bounds
  // are checked on the BF count.
  logic signed [17:0] header_bf_lead;
  logic [6:0]         header_cycle;
  logic               header_outside;

  assign header_bf_lead = bf_delta(check_bf_number, dl_next_bf_number) + 18'(dl_cycles_to_next[15:7]);
  assign header_cycle = dl_cycles_to_next[6:0];
  assign header_outside = header_bf_lead[17] ||
                          (header_bf_lead == 18'sd0 && header_cycle < 7'd8) ||
                          !at_most(header_bf_lead, 18'd6) ||
                          (header_bf_lead == 18'sd6 && header_cycle != 7'd0);

  logic [7:0]  check_fcs_entry;
  // Entry and byte of the last frame byte, (L - 1) div 12 and mod 12. With (L - 1) div 4
  // taken as 64a + b = 63a + (a + b), only a + b, which stays below 79, is divided by 3,
  // through a table.
  logic [3:0]  quarter_high;
  logic [5:0]  quarter_low;
  logic [6:0]  third_sum;
  logic [4:0]  third_quotient;
  logic [1:0]  third_remainder;
  logic [8:0]  high_thirds;
  logic [7:0]  check_last_entry;
  logic [3:0]  check_last_offset;

  assign {quarter_high, quarter_low} = check_last_byte[11:2];
  assign third_sum = 7'(quarter_high) + 7'(quarter_low);

  assign {third_quotient, third_remainder} = thirds_entry(third_sum);
  assign high_thirds = times_21_entry(quarter_high);

  assign check_last_entry = 8'(high_thirds + 9'(third_quotient));
  assign check_last_offset = {third_remainder, check_last_byte[1:0]};
  assign check_fcs_entry = !at_most(18'(check_last_offset), 18'd2) ? check_last_entry
                                                                    : check_last_entry - 8'd1;

  logic         descriptor_push;
  logic [87:0]  descriptor_data;        // frame, slip, write allowed, slot, has segments, byte counts
  logic         header_write_ok;

  assign header_write_ok = !(dl_acquired && header_outside);

  // FRAME NUMBERS
  // Frames whose header is accepted are numbered modulo 8 in header order. A header is
  // refused as a header error while four accepted frames still wait for their verdicts,
  // because the descriptor and verdict queues hold four each.
  logic [2:0]   frames_headed;
  logic [2:0]   frames_committed;
  logic         frame_room;
  logic         header_accept;

  assign frame_room = frames_headed - frames_committed != 3'd4;
  assign header_accept = check_valid && check_ok && frame_room;

  logic         segment_push;
  logic [100:0] segment_data;           // frame, abort, last, entry
  logic         segment_overflow;

  // A segment write that finds the queue full gives its frame up. The frame pushes nothing
  // more, its verdict fails, and the aligner drops what it has queued, so that it never
  // waits for the missing bytes.
  logic [2:0]   frame_number;           // of the open frame
  logic         frame_lost;
  logic         pending_lost;           // of the frame waiting for its verdict
  logic [7:0]   segment_lost;           // by frame number
  logic         push_allowed;
  logic         lost_verdict;
  logic [2:0]   header_events;
  logic [2:0]   header_pending;         // header errors still to count

  assign push_allowed = !(frame_lost || segment_overflow);

  logic         verdict_push;
  logic         abort_open, abort_segment, segment_take, last_take, verdict_ready, fcs_take;
  logic         verdict_good;
  logic         verdict_aborted;
  logic [15:0]  verdict_sequence, verdict_bf_number, verdict_sfd;
  logic [95:0]  verdict_length;

  assign abort_open = stage_abort && frame_open;
  assign abort_segment = abort_open && has_segments;
  assign segment_take = stage_valid && !stage_first && frame_open && has_segments &&
                        !at_most(18'(stage_index), 18'd2);
  assign last_take = stage_valid && !stage_first && frame_open && stage_index == last_entry;
  assign verdict_ready = pending && !tail_busy;
  assign lost_verdict = verdict_ready && pending_lost;
  assign fcs_take = stage_valid && !stage_first && frame_open && stage_index == fcs_entry;

  // The checksum copy of the stage entry is cleared past the last frame byte as it is
  // loaded, with the entry index and frame end that the stage will see. The end entry is
  // never below 3, so entries 1 and 2 are never cleared, even while no frame is open.
  // In the cycle of a header check the entry behind the stage is entry 3, which ends only
  // frames of 48 bytes or fewer. The frame end is taken from the byte count there, to keep
  // the divider out of this path.
  logic        header_taken;
  logic [7:0]  next_index;
  logic [11:0] next_keep;
  logic        next_is_last;

  assign header_taken = check_valid && check_ok;
  assign next_index = delay_first[1] ? 8'd0 : delay_count[1];
  assign next_keep = header_taken ? {10'h3FF, !at_most(18'(check_last_byte), 18'd45),
                                     !at_most(18'(check_last_byte), 18'd46)}
                                  : last_keep;
  assign next_is_last = !delay_first[1] &&
                        (header_taken ? next_index == 8'd3 && at_most(18'(check_last_byte), 18'd47)
                                      : next_index == last_entry);

  for (genvar b = 0; b < 12; b++) begin : g_crc_words
    always_ff @(posedge clk) begin
      if (next_is_last && !next_keep[11 - b])
        crc_words[95 - 8 * b -: 8] <= '0;
      else
        crc_words[95 - 8 * b -: 8] <= delay_words[1][95 - 8 * b -: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_entry <= '0;
      frame_open <= 1'b0;
      frame_header_done <= 1'b0;
      frame_drop <= 1'b0;
      total_known <= 1'b0;
      tail_busy <= 1'b0;
      pending <= 1'b0;
      pending_fresh <= 1'b0;
      descriptor_push <= 1'b0;
      segment_push <= 1'b0;
      verdict_push <= 1'b0;
    end else begin
      descriptor_push <= 1'b0;
      segment_push <= 1'b0;
      verdict_push <= 1'b0;
      frame_drop <= 1'b0;

      if (frame_begin || !fh_rx_link_up)
        total_known <= 1'b0;

      // header verdict
      if (check_valid) begin
        frame_header_done <= 1'b1;
        if (header_accept) begin
          frame_open <= 1'b1;
          frame_number <= frames_headed;
          total_known <= 1'b1;
          total_less <= {check_last_entry, 2'(thirds_entry(7'(check_last_offset)) >> 2)};
          frame_sequence <= check_sequence;
          frame_bf_number <= check_bf_number;
          frame_length <= check_length;
          frame_sfd <= check_sfd_time;
          fcs_entry <= check_fcs_entry;
          last_entry <= check_last_entry;
          last_keep <= ~(12'hFFF >> (check_last_offset + 4'd1));
          last_residue <= residue_entry(check_last_offset);
          last_segment_entry <= !at_most(18'(check_last_offset), 18'd3) ? check_last_entry
                                                                          : check_last_entry - 8'd1;
          has_segments <= !at_most(18'(check_last_byte), 18'(HEADER_END + FCS_BYTES - 1));
          descriptor_push <= 1'b1;
          descriptor_data <= {frames_headed,
                              dl_acquired && !at_most(18'(check_sfd_error), 18'd128),
                              header_write_ok,
                              check_bf_number[2:1],
                              !at_most(18'(check_last_byte), 18'(HEADER_END + FCS_BYTES - 1)),
                              check_bytes[7], check_bytes[6], check_bytes[5], check_bytes[4],
                              check_bytes[3], check_bytes[2], check_bytes[1], check_bytes[0]};
        end else begin
          frame_drop <= 1'b1;
        end
      end

      // a frame cut short releases the aligner and fails
      if (stage_abort && frame_open) begin
        frame_open <= 1'b0;
        if (abort_segment && push_allowed)
          segment_push <= 1'b1;
        verdict_push <= 1'b1;
      end

      if (stage_valid) begin

        if (stage_first) begin
          frame_header_done <= 1'b0;
          frame_open <= 1'b0;
        end

        if (fcs_take)
          tail_busy <= 1'b1;

        if (segment_take && push_allowed)
          segment_push <= 1'b1;
        if (segment_take && stage_count == last_segment_entry)
          has_segments <= 1'b0;

        if (last_take) begin
          pending <= 1'b1;
          pending_fresh <= 1'b1;
          frame_open <= 1'b0;
        end
      end

      if (pending_fresh)
        pending_fresh <= 1'b0;

      if (tail_busy && tail_step == 2'd2)
        tail_busy <= 1'b0;

      if (verdict_ready) begin
        pending <= 1'b0;
        verdict_push <= 1'b1;
      end
    end
  end

  // GIVEN-UP FRAMES
  // A refused or failed header, a frame cut short, a frame that lost a segment write and a
  // frame lost whole in the input queue each count one header error. A frame that lost a
  // write is counted at its verdict. Errors that meet in one cycle are counted one a cycle.
  assign header_events = 3'(check_valid && !header_accept) +
                         3'(stage_abort && (frame_open || !frame_header_done)) +
                         3'(lost_verdict) + 3'(input_frame_lost);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_error <= 1'b0;
      header_pending <= '0;
      frame_lost <= 1'b0;
      segment_lost <= '0;
    end else begin
      logic [3:0] due;
      due = 4'(header_pending) + 4'(header_events);
      header_error <= due != 4'd0;
      header_pending <= (due == 4'd0) ? 3'd0 : 3'(due - 4'd1);
      if (segment_overflow) begin
        frame_lost <= 1'b1;
        segment_lost[segment_data[100:98]] <= 1'b1;
      end
      if (header_accept) begin
        frame_lost <= 1'b0;
        segment_lost[frames_headed] <= 1'b0;
      end
    end
  end

  // SLOT OWNERS
  // A frame that will be written clears its slot's tag at its header and owns the slot from
  // then on. A frame before it on the same slot may still be waiting for its verdict, and
  // its commit must not set the tag again over the new frame's writes, so a commit sets the
  // tag only while its frame still owns the slot. Frames are numbered modulo 8 in header
  // order, which is also the order of their verdicts.
  logic [2:0]   slot_owner [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_headed <= '0;
      dfr_clear <= 1'b0;
    end else begin
      dfr_clear <= header_accept && header_write_ok;
      if (header_accept)
        frames_headed <= frames_headed + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      dfr_clear_slot <= check_bf_number[2:1];
      if (header_write_ok)
        slot_owner[check_bf_number[2:1]] <= frames_headed;
    end
  end

  // RUNNING CHECKSUM
  // From byte 8 through the FCS. The register takes the preset while a first entry waits
  // behind the stage, which keeps the preset out of the CRC inputs. The entry at the stage
  // then loses its update, which is never needed, because the residue of a last entry is
  // taken from the CRC output in its own cycle.
  always_ff @(posedge clk) begin
    if (delay_valid[1] && delay_first[1])
      crc <= CRC_PRESET;
    else if (stage_valid && (at_most(18'(stage_index), 18'd2) || frame_open))
      crc <= crc_next;
  end

  // Segment and verdict data are held while the stage is idle, which includes reset.
  always_ff @(posedge clk) begin
    if (tail_busy)
      tail_step <= tail_step + 2'd1;
    else if (fcs_take)
      tail_step <= '0;
    if (pending_fresh)
      pending_good <= residue_last;
    if (last_take)
      residue_last <= residue_match;

    // The last write of a frame is pushed in the cycle after its last entry, and the next
    // frame's header can come before the verdict, so the loss is kept with the verdict.
    if (last_take)
      pending_lost <= frame_lost || segment_overflow;
    else if (pending && segment_overflow)
      pending_lost <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (abort_segment && !segment_take)
      segment_data <= {frame_number, 2'b11, 96'd0};
    else if (segment_take)
      segment_data <= {frame_number, 1'b0, stage_count == last_segment_entry, stage_words};
  end

  always_ff @(posedge clk) begin
    if (abort_open || last_take) begin
      verdict_sequence <= frame_sequence;
      verdict_bf_number <= frame_bf_number;
      verdict_sfd <= frame_sfd;
      verdict_length <= frame_length;
    end
    if (verdict_ready)
      verdict_aborted <= pending_lost;
    else if (abort_open)
      verdict_aborted <= 1'b1;
    if (verdict_ready)
      verdict_good <= !pending_lost && (pending_fresh ? residue_last : pending_good);
    else if (abort_open)
      verdict_good <= 1'b0;
  end

  // QUEUES
  // Every lost entry or write counts once, so losses in both queues in one cycle are
  // counted one a cycle.
  logic [2:0]  overflow_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_overflow <= 1'b0;
      overflow_pending <= '0;
    end else begin
      logic [3:0] due;
      due = 4'(overflow_pending) + 4'(segment_overflow) + 4'(input_overflow);
      buffer_overflow <= due != 4'd0;
      overflow_pending <= (due == 4'd0) ? 3'd0 : 3'(due - 4'd1);
    end
  end

  logic        segment_head_valid;
  logic [100:0] segment_head;
  logic        segment_pop;

  // SEGMENT QUEUE
  // The bookkeeping is that of 32 entries in RAM behind a two-entry show-ahead buffer. The
  // buffer holds no data, because the head is read into the RAM output register one cycle
  // ahead. The RAM has 64 words so that a buffered entry is never overwritten.
  logic [5:0]  segment_write_pointer, segment_read_pointer;
  logic [5:0]  segment_head_pointer;    // entries popped
  logic [5:0]  segment_head_next;
  logic        segment_read_inflight;
  logic [1:0]  segment_buffered;
  logic        segment_stored;
  logic        segment_read_issue;
  logic        segment_full;
  logic        segment_popped;

  assign segment_stored = segment_write_pointer != segment_read_pointer;
  assign segment_full = segment_write_pointer ==
                        {!segment_read_pointer[5], segment_read_pointer[4:0]};
  assign segment_popped = segment_pop && segment_buffered != 2'd0;
  assign segment_read_issue = segment_stored && 3'(segment_buffered) + 3'(segment_read_inflight) -
                                                3'(segment_popped) < 3'd2;
  assign segment_overflow = segment_push && segment_full;
  assign segment_head_valid = segment_buffered != 2'd0;
  assign segment_head_next = segment_head_pointer + 6'(segment_popped);

  fhc_sram_1r1w #(.WIDTH(101), .DEPTH(64), .BLOCK(1'b1)) segment_ram (
    .clk          (clk),
    .write_enable (segment_push && !segment_full),
    .write_address(segment_write_pointer),
    .write_data   (segment_data),
    .read_enable  (segment_write_pointer != segment_head_next),
    .read_address (segment_head_next),
    .read_data    (segment_head)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_write_pointer <= '0;
      segment_read_pointer <= '0;
      segment_head_pointer <= '0;
      segment_read_inflight <= 1'b0;
      segment_buffered <= '0;
    end else begin
      if (segment_push && !segment_full)
        segment_write_pointer <= segment_write_pointer + 6'd1;
      if (segment_read_issue)
        segment_read_pointer <= segment_read_pointer + 6'd1;
      segment_head_pointer <= segment_head_next;
      segment_read_inflight <= segment_read_issue;
      segment_buffered <= segment_buffered + 2'(segment_read_inflight) - 2'(segment_popped);
    end
  end

  logic [87:0]  descriptor_queue [4];
  logic [1:0]   descriptor_head, descriptor_tail;
  logic [2:0]   descriptor_used;
  logic         descriptor_pop;

  logic [145:0] verdict_queue [4];      // good, aborted, sequence, BF number, SFD time, lengths
  logic [1:0]   verdict_head, verdict_tail;
  logic [2:0]   verdict_used;
  logic         verdict_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_head <= '0;
      descriptor_tail <= '0;
      descriptor_used <= '0;
      verdict_head <= '0;
      verdict_tail <= '0;
      verdict_used <= '0;
    end else begin
      if (descriptor_push)
        descriptor_tail <= descriptor_tail + 2'd1;
      if (descriptor_pop)
        descriptor_head <= descriptor_head + 2'd1;
      descriptor_used <= descriptor_used + 3'(descriptor_push) - 3'(descriptor_pop);
      if (verdict_push)
        verdict_tail <= verdict_tail + 2'd1;
      if (verdict_pop)
        verdict_head <= verdict_head + 2'd1;
      verdict_used <= verdict_used + 3'(verdict_push) - 3'(verdict_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_push)
      descriptor_queue[descriptor_tail] <= descriptor_data;
  end

  always_ff @(posedge clk) begin
    if (verdict_push)
      verdict_queue[verdict_tail] <= {verdict_good, verdict_aborted, verdict_sequence,
                                      verdict_bf_number, verdict_sfd, verdict_length};
  end

  // ALIGNER
  // Segment bytes start at frame byte 42, which is byte 6 of entry 3. Each write carries
  // nine bytes of one segment, the last one fewer and zero filled. The window keeps up to
  // three entries and refills from registered state, so the queue read does not wait for
  // this cycle's write decision.
  // A frame with every segment at the cap needs 256 writes, and the next frame can follow
  // 256 cycles later or less. To keep ahead of it, the write of a segment's last word also
  // writes the first word of the next segment of the frame through the second port, when
  // that segment is longer than one word and its bytes are in the window.
  logic        align_busy;
  logic        align_write_ok;
  logic        align_has_segments;
  logic [1:0]  align_slot;
  logic [9:0]  align_bytes [8];
  logic [9:0]  next_segment;            // byte count the next segment starts from
  logic [2:0]  align_engine;
  logic [5:0]  align_word;
  logic [3:0]  align_offset;
  logic [8:0]  align_remaining;         // bytes of the current segment not yet written
  logic [95:0] window_words [3];
  logic [2:0]  window_valid;
  logic [2:0]  window_last;
  logic [2:0]  window_abort;
  logic [1:0]  window_count;
  logic [2:0]  frames_written;
  logic [2:0]  align_frame;
  logic        align_lost;
  logic        head_in_frame;
  logic        align_flushed;

  logic [3:0]  align_take;
  logic [4:0]  offset_sum;
  logic        align_have;
  logic        align_abort;
  logic        align_step;
  logic        align_segment_done;
  logic        align_frame_end;
  logic        window_stop;
  logic [9:0]  pair_bytes;              // byte count of the segment after the current one
  logic [4:0]  pair_offset;             // its first byte in the window
  logic [5:0]  pair_sum;
  logic        pair;
  logic [1:0]  window_shift;            // entries used up in this cycle

  assign align_take = !at_most(18'(align_remaining), 18'd9) ? 4'd9 : align_remaining[3:0];
  assign offset_sum = 5'(align_offset) + 5'(align_take);
  assign align_have = window_valid[0] &&
                      (at_most(18'(offset_sum), 18'd12) || window_valid[1]);
  assign align_abort = |(window_valid & window_abort);
  assign align_step = align_busy && !align_lost && !align_abort && align_remaining != 9'd0 && align_have;
  assign align_segment_done = align_remaining == 9'd0 ||
                              (align_step && at_most(18'(align_remaining), 18'd9));
  assign align_frame_end = align_engine == 3'd7 && align_segment_done;
  assign window_stop = |(window_valid & (window_last | window_abort));

  assign pair_bytes = align_bytes[align_engine + 3'd1];
  assign pair_offset = offset_sum;
  assign pair_sum = 6'(offset_sum) + 6'd9;
  assign pair = align_step && at_most(18'(align_remaining), 18'd9) && align_engine != 3'd7 &&
                !at_most(18'(segment_bytes(pair_bytes)), 18'd9) &&
                (at_most(18'(pair_sum), 18'd24) ? window_valid[1] : window_valid[2]);
  assign window_shift = !align_step ? 2'd0 :
                        pair ? (!at_most(18'(pair_sum), 18'd23) ? 2'd2 : 2'(!at_most(18'(pair_sum), 18'd11))) :
                        2'(!at_most(18'(offset_sum), 18'd11));

  // Bytes align_offset to align_offset + 8 of the first two entries, in shifts of 8, 4, 2
  // and 1 bytes. The offset never exceeds 11.
  logic [7:0] window_byte [24];
  logic [7:0] shift8 [16];
  logic [7:0] shift4 [12];
  logic [7:0] shift2 [10];
  logic [7:0] shift1 [9];

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      window_byte[k] = window_words[0][95 - 8 * k -: 8];
      window_byte[k + 12] = window_words[1][95 - 8 * k -: 8];
    end
    for (int k = 0; k < 16; k++)
      shift8[k] = (align_offset[3] && k < 12) ? window_byte[k + 8] : window_byte[k];
    for (int k = 0; k < 12; k++)
      shift4[k] = align_offset[2] ? shift8[k + 4] : shift8[k];
    for (int k = 0; k < 10; k++)
      shift2[k] = align_offset[1] ? shift4[k + 2] : shift4[k];
    for (int k = 0; k < 9; k++) begin
      shift1[k] = align_offset[0] ? shift2[k + 1] : shift2[k];
      dfr_wr_data[71 - 8 * k -: 8] = (4'(k) < align_take) ? shift1[k] : 8'd0;
    end
  end

  assign dfr_wr_en = align_step && align_write_ok;
  assign dfr_wr_engine = align_engine;
  assign dfr_wr_addr = {align_slot, align_word};

  // Bytes pair_offset to pair_offset + 8 of the three entries, in shifts of 16, 8, 4, 2
  // and 1 bytes. The offset never exceeds 20.
  logic [7:0] pair_byte [36];
  logic [7:0] pair16 [24];
  logic [7:0] pair8 [16];
  logic [7:0] pair4 [12];
  logic [7:0] pair2 [10];

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      pair_byte[k] = window_words[0][95 - 8 * k -: 8];
      pair_byte[k + 12] = window_words[1][95 - 8 * k -: 8];
      pair_byte[k + 24] = window_words[2][95 - 8 * k -: 8];
    end
    for (int k = 0; k < 24; k++)
      pair16[k] = (pair_offset[4] && k < 20) ? pair_byte[k + 16] : pair_byte[k];
    for (int k = 0; k < 16; k++)
      pair8[k] = pair_offset[3] ? pair16[k + 8] : pair16[k];
    for (int k = 0; k < 12; k++)
      pair4[k] = pair_offset[2] ? pair8[k + 4] : pair8[k];
    for (int k = 0; k < 10; k++)
      pair2[k] = pair_offset[1] ? pair4[k + 2] : pair4[k];
    for (int k = 0; k < 9; k++)
      dfr_wr2_data[71 - 8 * k -: 8] = pair_offset[0] ? pair2[k + 1] : pair2[k];
  end

  assign dfr_wr2_en = pair && align_write_ok;
  assign dfr_wr2_engine = align_engine + 3'd1;
  assign dfr_wr2_slot = align_slot;

  // A lost frame's entries are dropped from the queue head one a cycle. The frame ends once
  // the head holds a later frame's entry or the queue is empty, because a lost frame pushes
  // nothing after its loss.
  assign align_lost = segment_lost[align_frame];
  assign head_in_frame = segment_head_valid && segment_head[100:98] == align_frame;
  assign align_flushed = !head_in_frame && (segment_head_valid || segment_write_pointer == segment_head_pointer);

  assign segment_pop = align_busy && (align_lost ? head_in_frame
                                                 : align_has_segments && segment_head_valid && !window_stop &&
                                                   window_count != 2'd3);
  assign descriptor_pop = !align_busy && descriptor_used != 3'd0;
  assign next_segment = descriptor_pop ? descriptor_queue[descriptor_head][9:0]
                                       : align_bytes[align_engine + 3'd1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_busy <= 1'b0;
      window_valid <= '0;
      window_count <= '0;
      frames_written <= '0;
    end else begin
      if (descriptor_pop) begin
        align_busy <= 1'b1;
        {align_write_ok, align_slot, align_has_segments} <= descriptor_queue[descriptor_head][83:80];
        align_frame <= descriptor_queue[descriptor_head][87:85];
        for (int e = 0; e < 8; e++)
          align_bytes[e] <= descriptor_queue[descriptor_head][10*e +: 10];
        align_remaining <= segment_bytes(next_segment);
        align_engine <= '0;
        align_word <= '0;
        align_offset <= 4'(HEADER_END - 36);
      end else if (align_busy) begin
        if (align_lost ? align_flushed : align_abort || align_frame_end) begin
          align_busy <= 1'b0;
          window_valid <= '0;
          window_count <= '0;
          frames_written <= frames_written + 3'd1;
        end else if (!align_lost) begin
          logic [1:0] place;

          if (pair) begin
            align_engine <= align_engine + 3'd1;
            align_word <= 6'd1;
            align_remaining <= segment_bytes(next_segment) - 9'd9;
          end else if (align_segment_done) begin
            align_engine <= align_engine + 3'd1;
            align_word <= '0;
            align_remaining <= segment_bytes(next_segment);
          end else if (align_step) begin
            align_word <= align_word + 6'd1;
            align_remaining <= align_remaining - 9'(align_take);
          end
          if (pair)
            align_offset <= 4'(pair_sum - {2'b00, window_shift, 2'b00} - {1'b0, window_shift, 3'b000});
          else if (align_step)
            align_offset <= !at_most(18'(offset_sum), 18'd11) ? 4'(offset_sum - 5'd12)
                                                               : 4'(offset_sum);

          // shift out the used entries, then append the queue head
          if (window_shift == 2'd1) begin
            window_words[0] <= window_words[1];
            window_words[1] <= window_words[2];
            window_valid <= {1'b0, window_valid[2:1]};
            window_last <= {1'b0, window_last[2:1]};
            window_abort <= {1'b0, window_abort[2:1]};
          end else if (window_shift == 2'd2) begin
            window_words[0] <= window_words[2];
            window_valid <= {2'b00, window_valid[2]};
            window_last <= {2'b00, window_last[2]};
            window_abort <= {2'b00, window_abort[2]};
          end
          place = window_count - window_shift;
          if (segment_pop) begin
            window_words[place] <= segment_head[95:0];
            window_valid[place] <= 1'b1;
            window_last[place] <= segment_head[96];
            window_abort[place] <= segment_head[97];
          end
          window_count <= window_count - window_shift + 2'(segment_pop);
        end
      end
    end
  end

  // COMMIT
  logic [145:0] verdict;
  logic         verdict_late;
  logic         verdict_write_ok_seen;
  logic         have_sequence;
  logic [15:0]  last_sequence;

  // SLIP
  // A slip clears every slot tag through dfr_slip, and the downlink timing takes the same
  // pulse as the slip. The pulse waits for the verdicts of the frames before the slipping
  // one, so no tag of the old schedule is committed after it, and the slipping frame's own
  // verdict follows it.
  logic       clear_pending;
  logic [2:0] clear_target;             // frames written before the slipping frame
  logic       clear_run;

  assign clear_run = clear_pending && frames_committed == clear_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      dfr_slip <= 1'b0;
    end else begin
      dfr_slip <= clear_run;
      if (descriptor_pop && descriptor_queue[descriptor_head][84])
        clear_pending <= 1'b1;
      else if (clear_run)
        clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_pop)
      clear_target <= frames_written;
  end

  assign verdict = verdict_queue[verdict_head];
  assign verdict_pop = verdict_used != 3'd0 && frames_committed != frames_written && !clear_run;
  assign verdict_late = dl_acquired && playout_lead(verdict[127:112], dl_next_bf_number, dl_cycles_to_next) < 25'sd8;

  // the write permission of the frame at the head, kept from its descriptor
  logic [3:0] write_ok_history;         // by frame number modulo 4
  logic [1:0] frames_described;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frames_described <= '0;
    else if (descriptor_pop)
      frames_described <= frames_described + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (descriptor_pop)
      write_ok_history[frames_described] <= descriptor_queue[descriptor_head][83];
  end

  assign verdict_write_ok_seen = write_ok_history[frames_committed[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_committed <= '0;
      dfr_commit <= 1'b0;
      good_frame <= 1'b0;
      fcs_error <= 1'b0;
      sequence_gap <= 1'b0;
      late_frame <= 1'b0;
      frame_received <= 1'b0;
      have_sequence <= 1'b0;
    end else begin
      dfr_commit <= 1'b0;
      good_frame <= 1'b0;
      fcs_error <= 1'b0;
      sequence_gap <= 1'b0;
      late_frame <= 1'b0;
      frame_received <= 1'b0;
      if (verdict_pop) begin
        frames_committed <= frames_committed + 3'd1;
        if (verdict[145]) begin
          good_frame <= 1'b1;
          if (verdict_late)
            late_frame <= 1'b1;
          else if (verdict_write_ok_seen) begin
            // the sequence is checked against the last committed frame only
            dfr_commit <= slot_owner[verdict[114:113]] == frames_committed;
            frame_received <= 1'b1;
            have_sequence <= 1'b1;
            last_sequence <= verdict[143:128];
            sequence_gap <= have_sequence && verdict[143:128] != last_sequence + 16'd1;
          end
        end else if (!verdict[144]) begin
          fcs_error <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_pop) begin
      dfr_commit_slot <= verdict[114:113];
      dfr_commit_bf_number <= verdict[127:112];
      dfr_commit_length <= verdict[95:0];
      good_frame_sfd_time <= verdict[111:96];
      good_frame_bf_number <= verdict[127:112];
    end
  end

endmodule
