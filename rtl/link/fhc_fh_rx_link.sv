// Fronthaul RX link half: alignment, start words and packing of frame words into entries.
//
// Reset: rst_n clears alignment and the entry being packed. While the FIFO is held,
// entries are dropped without a count.
module fhc_fh_rx_link
  import fhc_pkg::*;
#(
  localparam int WORD  = FH_WORD_BITS,
  localparam int ENTRY = 4 * WORD + 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WORD-1:0]  link_word,

  output logic             fifo_valid,
  output logic [ENTRY-1:0] fifo_data,
  input  logic             fifo_ready,
  input  logic             fifo_held,

  output logic             aligned,
  output logic             align_error,
  output logic             start_error
);

  // ALIGNMENT
  logic [WORD-1:0] aligned_word;
  logic [1:0]      aligned_position;
  logic            restart;

  fhc_link_align #(.LANES(FH_LANES)) align (
    .clk(clk), .rst_n(rst_n), .word_in(link_word), .restart(restart),
    .word_out(aligned_word), .position(aligned_position), .aligned(aligned)
  );

  // CLASSIFICATION
  // The start word check is split over two stages, the CRC and then the compare.
  logic [WORD-1:0] word_early;
  logic [1:0]      position_early;
  logic            valid_early;
  logic [7:0]      crc_early;
  logic            ones_early;
  logic            zeros_early;

  logic [WORD-1:0] word;
  logic [1:0]      position;
  logic            valid;
  logic            all_ones;
  logic            all_zeros;
  logic            start_ok;
  logic            length_one;         // the start word announces a frame of one word

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_early <= 1'b0;
      valid       <= 1'b0;
    end else begin
      valid_early <= aligned && !restart;
      valid       <= valid_early && !restart;
    end
  end

  always_ff @(posedge clk) begin
    word_early     <= aligned_word;
    position_early <= aligned_position;
    crc_early      <= fhc_link_pkg::crc8_36({20'd0, aligned_word[23:8]});
    ones_early     <= &aligned_word;
    zeros_early    <= ~|aligned_word;

    word       <= word_early;
    position   <= position_early;
    all_ones   <= ones_early;
    all_zeros  <= zeros_early;
    start_ok   <= word_early[23:18] == 6'(FH_START_SYNC) && crc_early == word_early[7:0];
    length_one <= word_early[17:8] == '0;
  end

  // FRAMING
  // Outside a frame, all-zero and all-ones words are idle words, in phase or not, and any
  // other word must be a start word. Its length decides the frame words, whatever they
  // hold. A word that fails the start check drops the words up to the next two idle words.
  // It counts only after a good start word, so a damaged start word counts once, however
  // much of its frame data then fails the check too.
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_FRAME,
    STATE_DROP
  } state_t;

  state_t          state;
  logic            synced;            // a good start word came since alignment and the last error
  logic [FH_START_LENGTH_BITS-1:0] words_left;   // frame words after this one
  logic            last_word;
  logic            idle_word;
  logic            idle_looking;
  logic            frame_word;
  logic            previous_idle;     // the word before, in the drop state, was an idle word

  localparam logic [FH_START_LENGTH_BITS-1:0] ONE_LEFT = 1;

  assign idle_word    = position == 0 ? all_ones : all_zeros;
  assign idle_looking = all_ones || all_zeros;
  assign frame_word   = valid && state == STATE_FRAME;

  // PACKING
  // An entry holds the frame words of one group of four counter positions, so it closes
  // at position 3 or at the last word of its frame. The FIFO then takes at most one entry
  // every four words, and the first entry of a frame can hold fewer than three words.
  // Entries alternate between two buffers, so the word that fills a new entry is written
  // in the cycle in which the one before leaves.
  logic [1:0]      slot;
  logic            buffer;            // the buffer being filled
  logic [WORD-1:0] entry_word [2][4];
  logic            entry_start;
  logic            close;
  logic            pending;
  logic            pending_buffer;
  logic [1:0]      pending_last;
  logic            pending_start;
  logic [3:0]      dropped;

  assign close = frame_word && (position == 2'd3 || last_word);

  // Every word is written into the current slot, frame word or not, which keeps the slot
  // enables short. Only frame words advance the slot.
  always_ff @(posedge clk) begin
    if (valid)
      entry_word[buffer][slot] <= word;
  end

  assign fifo_valid = pending;
  assign fifo_data  = {dropped, pending_start, pending_last,
                       entry_word[pending_buffer][0], entry_word[pending_buffer][1],
                       entry_word[pending_buffer][2], entry_word[pending_buffer][3]};

  // ALIGNMENT MONITOR
  // Only words outside frames are checked or counted. Outside a frame, every all-ones word
  // away from position 0 and every all-zero word at position 0 is a wrong idle, and eight
  // of them without a position-0 idle in between restart alignment. 4,096 words outside
  // frames without a position-0 idle restart it too, which catches a lane slip that only
  // ever shows mixed words. A good link misses position 0 only in gaps of fewer than four
  // idle words, which add at most four such words a frame.
  logic            position0_idle;
  logic            wrong_idle;
  logic            outside_frame;
  logic [2:0]      wrong_run;
  logic [11:0]     idle_age;          // words outside frames since the last position-0 idle

  assign position0_idle = valid && state != STATE_FRAME && position == 0 && all_ones;
  assign wrong_idle     = valid && state == STATE_IDLE
                          && (position == 0 ? all_zeros : all_ones);
  assign outside_frame  = state != STATE_FRAME;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      synced         <= 1'b0;
      words_left     <= '0;
      last_word      <= 1'b0;
      previous_idle  <= 1'b0;
      slot           <= '0;
      buffer         <= 1'b0;
      entry_start    <= 1'b0;
      pending        <= 1'b0;
      pending_buffer <= 1'b0;
      pending_last   <= '0;
      pending_start  <= 1'b0;
      dropped        <= '0;
      wrong_run      <= '0;
      idle_age       <= '0;
      restart        <= 1'b0;
      align_error    <= 1'b0;
      start_error    <= 1'b0;
    end else begin
      pending     <= 1'b0;
      restart     <= 1'b0;
      align_error <= 1'b0;
      start_error <= 1'b0;

      if (pending) begin
        if (fifo_ready)
          dropped <= '0;
        else if (!fifo_held && dropped != 4'hF)
          dropped <= dropped + 1'b1;
      end

      if (!valid) begin
        state     <= STATE_IDLE;
        synced    <= 1'b0;
        slot      <= '0;
        wrong_run <= '0;
        idle_age  <= '0;
      end else begin
        if (position0_idle) begin
          wrong_run <= '0;
          idle_age  <= '0;
        end else if (outside_frame) begin
          if (idle_age == 12'hFFF || (wrong_idle && wrong_run == 3'd7)) begin
            wrong_run   <= '0;
            idle_age    <= '0;
            restart     <= 1'b1;
            align_error <= 1'b1;
          end else begin
            idle_age <= idle_age + 1'b1;
            if (wrong_idle)
              wrong_run <= wrong_run + 1'b1;
          end
        end

        case (state)
          STATE_IDLE: begin
            if (!idle_looking) begin
              if (start_ok) begin
                state       <= STATE_FRAME;
                synced      <= 1'b1;
                words_left  <= word[8 +: FH_START_LENGTH_BITS];
                last_word   <= length_one;
                entry_start <= 1'b1;
              end else begin
                state         <= STATE_DROP;
                synced        <= 1'b0;
                previous_idle <= 1'b0;
                start_error   <= synced;
              end
            end
          end
          STATE_FRAME: begin
            words_left <= words_left - 1'b1;
            last_word  <= words_left == ONE_LEFT;
            if (last_word)
              state <= STATE_IDLE;
            if (close) begin
              pending        <= 1'b1;
              pending_buffer <= buffer;
              pending_last   <= slot;
              pending_start  <= entry_start;
              entry_start    <= 1'b0;
              buffer         <= !buffer;
              slot           <= '0;
            end else begin
              slot <= slot + 1'b1;
            end
          end
          default: begin
            previous_idle <= idle_word;
            if (idle_word && previous_idle)
              state <= STATE_IDLE;
          end
        endcase
      end
    end
  end

endmodule
