// Radio RX link half: alignment, word classification, FIFO entries and beat RAM writes.
//
// Reset: rst_n clears alignment, the BF tracking, the entry being packed and the error
// words not yet sent. While the FIFO is held, entries are dropped without a count, the
// rest of the BF is skipped and error words are not counted.
module fhc_radio_rx_link
  import fhc_pkg::*;
  import fhc_link_pkg::*;
#(
  localparam int WORD  = RADIO_WORD_BITS,
  localparam int ENTRY = 39,
  localparam int LANES = 8 * SAMPLE_BITS / 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [WORD-1:0]      link_word,

  output logic                 fifo_valid,
  output logic [ENTRY-1:0]     fifo_data,
  input  logic                 fifo_ready,
  input  logic                 fifo_held,

  output logic [4*LANES-1:0]   beat_write,      // bit 4l+b: lane l, rows 16b to 16b+15
  output logic [3:0]           beat_row_low,    // row of lanes 0 to 9
  output logic [3:0]           beat_row_high,   // row of lanes 10 and up
  output logic [4*LANES-1:0]   beat_data,

  output logic                 aligned,
  output logic                 align_error
);

  // ALIGNMENT
  logic [WORD-1:0] aligned_word;
  logic [1:0]      aligned_position;
  logic            restart;

  fhc_link_align #(.LANES(RADIO_LANES)) align (
    .clk(clk), .rst_n(rst_n), .word_in(link_word), .restart(restart),
    .word_out(aligned_word), .position(aligned_position), .aligned(aligned)
  );

  // CLASSIFICATION
  // The marker CRC is taken as a parity matrix (bit b of crc8_36 is the parity of the
  // data under crc_mask(b)), so that each check bit is a balanced XOR tree.
  function automatic logic [35:0] crc_mask(input int check_bit);
    case (check_bit)
      0:       return 36'hcd0ad51c1;
      1:       return 36'h571f7f243;
      2:       return 36'h63342b547;
      3:       return 36'hc66856a8e;
      4:       return 36'h8cd0ad51c;
      5:       return 36'h19a15aa38;
      6:       return 36'h3342b5470;
      default: return 36'h66856a8e0;
    endcase
  endfunction

  logic [WORD-1:0] word;
  logic [1:0]      position;
  logic            valid;
  logic            sync_match;
  logic [7:0]      crc_syndrome;       // zero for a good marker CRC
  logic            all_ones;
  logic            all_zeros;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= aligned && !restart;
    end
  end

  always_ff @(posedge clk) begin
    word       <= aligned_word;
    position   <= aligned_position;
    sync_match <= aligned_word[WORD-1 -: 12] == 12'(RADIO_SYNC);
    for (int b = 0; b < 8; b++)
      crc_syndrome[b] <= ^(aligned_word[WORD-1:8] & crc_mask(b)) ^ aligned_word[b];
    all_ones   <= &aligned_word;
    all_zeros  <= ~|aligned_word;
  end

  // PACKING
  localparam int WORDS_LEFT_BITS = $clog2(RADIO_PAYLOAD_WORDS + 1);

  logic                       in_bf;
  logic                       skip;
  logic [WORDS_LEFT_BITS-1:0] words_left;
  logic                       last_word;      // words_left is 1, kept as a flop for timing
  logic [1:0]                 slot;
  logic                       pending;
  logic [1:0]                 pending_kind;
  logic                       abort_next;
  logic                       abort_due;      // an entry failed and no entry has carried its abort
  logic [3:0]                 dropped;
  logic [2:0]                 wrong_run;
  logic                       marker_seen;    // a marker came since the link aligned
  logic                       error_word;
  logic [5:0]                 error_count;    // error words not yet sent with an entry
  logic                       entry_taken;
  logic                       right_idle;
  logic                       wrong_idle;
  logic [15:0]                marker_number;
  logic [1:0]                 marker_flags;
  logic                       marker_good;
  logic [1:0]                 gap_words;      // words since the last BF, saturating at 3
  logic                       marker_close;   // fewer than three words since the last BF
  logic [5:0]                 marker_row;     // beat RAM row of beat 0 of the BF
  logic [5:0]                 committed_row;  // first row not covered by accepted entries
  logic [4:0]                 committed_lane;
  logic [5:0]                 committed_row_next;
  logic [4:0]                 committed_lane_next;
  logic                       payload_accepted;

  assign right_idle = position == 0 ? all_ones : all_zeros;
  assign wrong_idle = position == 0 ? (!all_ones && !sync_match) : all_ones;

  assign fifo_valid = pending;
  assign fifo_data  = {marker_close, error_count, dropped, abort_next, pending_kind, marker_good,
                       marker_row, marker_flags, marker_number};

  // Error words go as a count with the next entry that the FIFO accepts, normally the
  // next marker, because the core half has no spare read cycle between BFs. Only a count
  // of 63 sends an entry of its own. Words before the first marker after alignment are not
  // counted, because the lock may have come on payload that looked like idle words.
  assign error_word = valid && !in_bf && marker_seen && !sync_match && !right_idle;
  assign entry_taken = pending && fifo_ready;

  // The marker fields load on every word, so they hold the marker while its entry is
  // pending, one cycle after the marker.
  always_ff @(posedge clk) begin
    marker_number <= word[31:16];
    marker_flags  <= word[15:14];
    marker_good   <= crc_syndrome == 0;
    marker_row    <= committed_row_next;
    marker_close  <= gap_words != 2'd3;
  end

  // A marker less than three words after the BF before was sent back to back with it, late
  // against its own timing, so the core half does not acquire on it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gap_words <= '0;
    else if (!valid || in_bf)
      gap_words <= '0;
    else if (gap_words != 2'd3)
      gap_words <= gap_words + 2'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_bf        <= 1'b0;
      skip         <= 1'b0;
      words_left   <= '0;
      last_word    <= 1'b0;
      slot         <= '0;
      pending      <= 1'b0;
      pending_kind <= KIND_PAYLOAD;
      abort_next   <= 1'b0;
      abort_due    <= 1'b0;
      dropped      <= '0;
      wrong_run    <= '0;
      marker_seen  <= 1'b0;
      error_count  <= '0;
      restart      <= 1'b0;
      align_error  <= 1'b0;
    end else begin
      pending     <= 1'b0;
      restart     <= 1'b0;
      align_error <= 1'b0;

      // Entry handed to the FIFO
      if (pending) begin
        if (fifo_ready) begin
          abort_next <= 1'b0;
          abort_due  <= 1'b0;
          dropped    <= '0;
        end else begin
          if (!fifo_held && dropped != 4'hF)
            dropped <= dropped + 1'b1;
          if (pending_kind != KIND_ERROR) begin
            skip       <= in_bf;
            abort_next <= 1'b1;
            abort_due  <= 1'b1;
          end
        end
      end

      // Abort entry
      // The abort of a BF that lost an entry goes in an error entry of its own as soon as
      // the FIFO has room, so that the core half drops the BF before its read starts. It
      // takes the place of a lost entry, and an entry issued in a cycle with room cannot
      // fail, so it adds no overflow count. A marker or error entry issued in the same
      // cycle carries the abort instead.
      if (abort_due && !pending && fifo_ready) begin
        pending      <= 1'b1;
        pending_kind <= KIND_ERROR;
      end

      // Error words, saturating at 63 while entries fail. The FIFO's accept comes last,
      // because it is the late input.
      if (fifo_held)
        error_count <= '0;
      else if (entry_taken)
        error_count <= 6'(error_word);
      else if (!(&error_count))
        error_count <= error_count + 6'(error_word);

      if (!valid) begin
        if (in_bf)
          abort_next <= 1'b1;
        in_bf       <= 1'b0;
        wrong_run   <= '0;
        marker_seen <= 1'b0;
      end else if (in_bf) begin
        if (!skip && !(pending && !fifo_ready) && (slot == 2'd3 || last_word)) begin
          pending      <= 1'b1;
          pending_kind <= KIND_PAYLOAD;
        end
        slot       <= slot + 1'b1;
        words_left <= words_left - 1'b1;
        last_word  <= words_left == 2;
        if (last_word)
          in_bf <= 1'b0;
      end else begin
        if (sync_match) begin
          pending       <= 1'b1;
          pending_kind  <= KIND_MARKER;
          in_bf         <= 1'b1;
          skip          <= 1'b0;
          slot          <= '0;
          words_left    <= WORDS_LEFT_BITS'(RADIO_PAYLOAD_WORDS);
          last_word     <= 1'b0;
          marker_seen   <= 1'b1;
        end else if (error_word && error_count[5:1] == 5'h1F && !entry_taken) begin
          pending       <= 1'b1;
          pending_kind  <= KIND_ERROR;
        end

        // Alignment monitor
        if (position == 0 && right_idle) begin
          wrong_run <= '0;
        end else if (wrong_idle) begin
          if (wrong_run == 3'd7) begin
            wrong_run   <= '0;
            restart     <= 1'b1;
            align_error <= 1'b1;
          end else begin
            wrong_run <= wrong_run + 1'b1;
          end
        end
      end
    end
  end

  // BEAT RAM WRITE
  // The beat RAM is a ring of 64 rows of 30 nibble lanes, and row r + i holds beat i of a
  // BF that starts at row r. Payload nibble a of the BF goes to lane a mod 30 of row
  // r + a div 30, so word w covers lanes 11w mod 30 onwards and wraps into the next row
  // on lanes 0 to 9 only. A word is written one cycle after it is classified, which is no
  // later than the FIFO write of its entry. Writes stop at an entry that failed, and the
  // next BF starts on the first row that its accepted entries do not cover, which is sent
  // with its marker. The writes therefore never run more than 53 rows ahead of the beat
  // that the core half is sending (35 entries and the four words of the next), so rows
  // are not overwritten before they are read.
  assign payload_accepted = pending && fifo_ready && pending_kind == KIND_PAYLOAD;

  always_comb begin
    committed_row_next  = committed_row;
    committed_lane_next = committed_lane;
    if (payload_accepted) begin
      // committed_lane stays below 30, so bit 4 tells 16 and up
      committed_row_next  = committed_row + (committed_lane[4] ? 6'd2 : 6'd1);
      committed_lane_next = committed_lane[4] ? committed_lane - 5'd16 : committed_lane + 5'd14;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_row  <= '0;
      committed_lane <= '0;
    end else begin
      committed_row  <= committed_row_next;
      committed_lane <= in_bf ? committed_lane_next : '0;
    end
  end

  logic [4:0]       lane_start;
  logic [5:0]       row;
  logic [5:0]       row_low;         // row of lanes 0 to 9, one more when the word wraps
  logic             wrap;            // lane_start is 19 or more
  logic [LANES-1:0] lane_mask;
  logic             write_word;
  logic             wrap_next;
  logic             low_next;

  assign write_word = valid && in_bf && !skip && !(pending && !fifo_ready);
  // Lane thresholds as tables, which keeps carry chains off the row update.
  localparam logic [31:0] FROM_LANE_8 = 32'hFFFF_FF00;
  localparam logic [31:0] FROM_LANE_9 = 32'hFFFF_FE00;

  assign wrap_next  = !wrap && FROM_LANE_8[lane_start];
  assign low_next   = !wrap && FROM_LANE_9[lane_start];

  // The counters restart on every word outside a BF, so that the first payload word
  // finds lane 0 of the BF's first row.
  always_ff @(posedge clk) begin
    if (!in_bf) begin
      lane_start <= '0;
      row        <= committed_row_next;
      row_low    <= committed_row_next;
      wrap       <= 1'b0;
      lane_mask  <= LANES'((1 << 11) - 1);
    end else begin
      lane_start <= wrap ? lane_start - 5'd19 : lane_start + 5'd11;
      row        <= row + 6'(wrap);
      row_low    <= row + 6'(wrap || low_next);
      wrap       <= wrap_next;
      lane_mask  <= {lane_mask[LANES-12:0], lane_mask[LANES-1 -: 11]};
    end
  end

  // Word rotation, by 1, 2 and 4 nibbles in the first cycle and by 8 and 16 in the
  // second. Lanes outside the word are left at whatever is cheapest.
  logic [3:0] nibble [11];
  logic [3:0] rotate1 [12];
  logic [3:0] rotate2 [14];
  logic [3:0] rotate4 [18];
  logic [3:0] rotated [18];
  logic [1:0] rotate_high;
  logic [3:0] rotate8 [26];

  always_comb begin
    for (int p = 0; p < 11; p++)
      nibble[p] = word[4*p +: 4];
    for (int p = 0; p < 12; p++)
      rotate1[p] = p < 1 ? nibble[p] : p >= 11 ? nibble[p-1]
                 : lane_start[0] ? nibble[p-1] : nibble[p];
    for (int p = 0; p < 14; p++)
      rotate2[p] = p < 2 ? rotate1[p] : p >= 12 ? rotate1[p-2]
                 : lane_start[1] ? rotate1[p-2] : rotate1[p];
    for (int p = 0; p < 18; p++)
      rotate4[p] = p < 4 ? rotate2[p] : p >= 14 ? rotate2[p-4]
                 : lane_start[2] ? rotate2[p-4] : rotate2[p];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 18; p++)
      rotated[p] <= rotate4[p];
    rotate_high   <= lane_start[4:3];
    beat_row_high <= row[3:0];
    beat_row_low  <= row_low[3:0];
  end

  // The write enables clear whenever no word is written, which maps onto the flops' own
  // reset and leaves no gate per lane. A link reset clears them within a cycle.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 4; b++) begin
        if (!write_word || (l < 10 ? row_low[5:4] : row[5:4]) != 2'(b))
          beat_write[4*l + b] <= 1'b0;
        else
          beat_write[4*l + b] <= lane_mask[l];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 26; p++)
      rotate8[p] = p < 8 ? rotated[p] : p >= 18 ? rotated[p-8]
                 : rotate_high[0] ? rotated[p-8] : rotated[p];
    for (int l = 0; l < LANES; l++) begin
      if (l >= 10 && l < 16)
        beat_data[4*l +: 4] = rotate8[l];
      else if (l >= 26)
        beat_data[4*l +: 4] = rotate8[l-16];
      else
        beat_data[4*l +: 4] = rotate_high[1] ? rotate8[(l + 14) % 30] : rotate8[l];
    end
  end

endmodule
