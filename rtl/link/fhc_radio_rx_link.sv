// Radio RX link half: alignment, word classification and packing into FIFO entries.
//
// Reset: rst_n clears alignment, the BF tracking and the entry being packed. While the
// FIFO is held, entries are dropped without a count and the rest of the BF is skipped.
module fhc_radio_rx_link
  import fhc_pkg::*;
  import fhc_link_pkg::*;
#(
  localparam int WORD  = RADIO_WORD_BITS,
  localparam int ENTRY = 4 * WORD + 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WORD-1:0]  link_word,

  output logic             fifo_valid,
  output logic [ENTRY-1:0] fifo_data,
  input  logic             fifo_ready,
  input  logic             fifo_held,

  output logic             aligned,
  output logic             align_error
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
  logic [WORD-1:0] word;
  logic [1:0]      position;
  logic            valid;
  logic            sync_match;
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
  logic [WORD-1:0]            entry_word [4];
  logic                       pending;
  logic [1:0]                 pending_kind;
  logic [1:0]                 pending_last;
  logic                       abort_next;
  logic [3:0]                 dropped;
  logic [2:0]                 wrong_run;
  logic                       right_idle;
  logic                       wrong_idle;

  assign right_idle = position == 0 ? all_ones : all_zeros;
  assign wrong_idle = position == 0 ? (!all_ones && !sync_match) : all_ones;

  assign fifo_valid = pending;
  assign fifo_data  = {dropped, abort_next, pending_last, pending_kind,
                       entry_word[3], entry_word[2], entry_word[1], entry_word[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_bf        <= 1'b0;
      skip         <= 1'b0;
      words_left   <= '0;
      last_word    <= 1'b0;
      slot         <= '0;
      pending      <= 1'b0;
      pending_kind <= KIND_PAYLOAD;
      pending_last <= '0;
      abort_next   <= 1'b0;
      dropped      <= '0;
      wrong_run    <= '0;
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
          dropped    <= '0;
        end else begin
          if (!fifo_held && dropped != 4'hF)
            dropped <= dropped + 1'b1;
          if (pending_kind != KIND_ERROR) begin
            skip       <= in_bf;
            abort_next <= 1'b1;
          end
        end
      end

      if (!valid) begin
        if (in_bf)
          abort_next <= 1'b1;
        in_bf     <= 1'b0;
        wrong_run <= '0;
      end else if (in_bf) begin
        // Entry words load unconditionally to keep the FIFO flags off their enables.
        entry_word[slot] <= word;
        if (!skip && !(pending && !fifo_ready) && (slot == 2'd3 || last_word)) begin
          pending      <= 1'b1;
          pending_kind <= KIND_PAYLOAD;
          pending_last <= slot;
        end
        slot       <= slot + 1'b1;
        words_left <= words_left - 1'b1;
        last_word  <= words_left == 2;
        if (last_word)
          in_bf <= 1'b0;
      end else begin
        if (sync_match) begin
          entry_word[0] <= word;
          pending       <= 1'b1;
          pending_kind  <= KIND_MARKER;
          pending_last  <= 2'd0;
          in_bf         <= 1'b1;
          skip          <= 1'b0;
          slot          <= '0;
          words_left    <= WORDS_LEFT_BITS'(RADIO_PAYLOAD_WORDS);
          last_word     <= 1'b0;
        end else if (!right_idle) begin
          entry_word[0] <= word;
          pending       <= 1'b1;
          pending_kind  <= KIND_ERROR;
          pending_last  <= 2'd0;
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

endmodule
