// Radio TX link half: training and idle words, and BFs sent word by word from the FIFO.
//
// Reset: rst_n clears the link half, which then sends 256 training idles before it
// reports trained. A crossing reset of the FIFO alone clears the head entry. A BF that
// runs out of entries, or meets the first entry of the next BF, is completed with zero
// words and counted on underrun, and its remaining entries are discarded.
module fhc_radio_tx_link
  import fhc_pkg::*;
#(
  localparam int WORD  = RADIO_WORD_BITS,
  localparam int ENTRY = 4 * WORD + 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             fifo_valid,
  input  logic [ENTRY-1:0] fifo_data,
  output logic             fifo_read,
  input  logic [4:0]       fifo_level,
  input  logic             fifo_reset_n,     // crossing reset of the FIFO read side

  output logic [WORD-1:0]  link_word,
  output logic             trained,
  output logic             busy,             // more than BUSY_TAIL words of a BF to go
  output logic             underrun
);

  localparam int TRAINING_WORDS = 256;
  localparam int BF_WORDS       = RADIO_PAYLOAD_WORDS + 1;
  localparam int START_LEVEL    = 12;
  localparam int BUSY_TAIL      = 51;     // the next BF's entries fit in the FIFO meanwhile

  // HEAD ENTRY
  // The head entry is taken out of the FIFO into a register, so the word multiplexer
  // does not follow the LUT RAM read.
  logic [ENTRY-1:0] head;
  logic             head_valid;
  logic             head_done;
  logic             head_free;        // registered !head_valid || head_done
  logic             head_free_next;
  logic [1:0]       head_count;
  logic             head_first;
  logic             head_last;
  logic [WORD-1:0]  head_word;
  logic             head_at_last;     // word_index is at the last word of the head
  logic             discard;          // the head is the rest of a cut BF or frame
  logic             head_cut;         // the head starts a BF while another is being sent
  logic             head_cut_next;
  logic             head_valid_next;
  logic             head_usable;      // registered head_valid && !head_cut
  logic             fifo_up;

  assign head_count  = head[4*WORD +: 2];
  assign head_first  = head[4*WORD + 2];
  assign head_last   = head[4*WORD + 3];
  assign fifo_read   = fifo_valid && head_free;

  // FIFO RESET
  // A core reset clears the FIFO but not this half. The head is cleared as well, seen
  // through two flops, so that a BF start held in it is not spliced onto the next BF. The
  // FIFO shows no entry from the reset until a cycle after this release, so the pop needs
  // no gate of its own.
  fhc_sync_2ff fifo_reset_seen (.clk(clk), .rst_n(rst_n), .d(fifo_reset_n), .q(fifo_up));

  // STATE
  logic [8:0]      training_left;
  logic [1:0]      idle_counter;
  logic [1:0]      word_index;
  logic            sending;
  logic            padding;
  logic [8:0]      words_sent;
  logic [4:0]      level_q;
  logic            level_reached;
  logic            discarded_q;
  logic            discarded_before;
  logic [WORD-1:0] next_word;

  always_comb begin
    case (word_index)
      2'd0:    head_word = head[WORD-1:0];
      2'd1:    head_word = head[2*WORD-1 -: WORD];
      2'd2:    head_word = head[3*WORD-1 -: WORD];
      default: head_word = head[4*WORD-1 -: WORD];
    endcase
  end

  always_comb begin
    head_done = 1'b0;
    next_word = idle_counter == 0 ? '1 : '0;
    if (sending) begin
      if (head_usable) begin
        next_word = head_word;
        head_done = head_at_last;
      end else begin
        next_word = '0;
      end
    end else if (padding) begin
      next_word = '0;
    end else if (discard) begin
      head_done = 1'b1;
    end
  end

  // POP DECISION
  // Whether the head is free is decided a cycle ahead, so the FIFO pop and read pointer
  // follow a register instead of the word counters. A head that reloads is free again at
  // once only for a single-word entry that continues a BF. A held head is freed by its
  // last word, by a discard or by the start of a single-word BF.
  always_comb begin
    if (head_free)
      head_free_next = !fifo_valid
                       || (sending && head_valid && !head_last && fifo_data[4*WORD +: 2] == 2'd0);
    else if (sending)
      head_free_next = word_index + 1'b1 == head_count;
    else
      head_free_next = trained && !padding
                       && (!head_first || (level_reached && !discarded_q && !discarded_before
                                           && head_at_last));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head_free <= 1'b1;
    else
      head_free <= head_free_next || !fifo_up;
  end

  // The head loads whenever it is free, valid or not, to keep the FIFO flag off the
  // enable of its wide register.
  always_ff @(posedge clk) begin
    if (head_free)
      head <= fifo_data;
  end

  // Orphan entries are dropped one cycle after they reach the head, which keeps the
  // pop enable short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      discard <= 1'b0;
    else
      discard <= fifo_up && trained && head_valid && !head_first && !sending && !padding && !discard;
  end

  // A first entry that arrives while the BF before it is still short of its last entry
  // ends that BF, which is padded, and waits as the start of its own BF.
  assign head_valid_next = fifo_up && (fifo_read || (head_valid && !head_done));
  assign head_cut_next   = fifo_read ? fifo_data[4*WORD + 2] && sending && head_valid && !head_last
                                     : head_cut && sending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_cut    <= 1'b0;
      head_usable <= 1'b0;
    end else begin
      head_cut    <= head_cut_next;
      head_usable <= head_valid_next && !head_cut_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head_at_last <= 1'b0;
    else if (!fifo_up)
      head_at_last <= 1'b0;
    else if (fifo_read)
      head_at_last <= fifo_data[4*WORD +: 2] == 2'd0;
    else if (sending && head_valid && !head_done)
      head_at_last <= word_index + 1'b1 == head_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid       <= 1'b0;
      training_left    <= 9'(TRAINING_WORDS);
      trained          <= 1'b0;
      idle_counter     <= '0;
      word_index       <= '0;
      sending          <= 1'b0;
      padding          <= 1'b0;
      words_sent       <= '0;
      level_q          <= '0;
      level_reached    <= 1'b0;
      discarded_q      <= 1'b0;
      discarded_before <= 1'b0;
      underrun         <= 1'b0;
      busy             <= 1'b0;
      link_word        <= '0;
    end else begin
      link_word    <= next_word;
      idle_counter <= idle_counter + 1'b1;
      underrun     <= 1'b0;
      head_valid   <= head_valid_next;
      busy         <= (sending || padding) && words_sent < 9'(BF_WORDS - BUSY_TAIL);

      // The FIFO level seen two cycles earlier counts only entries behind the head then,
      // and all of them are still queued unless an entry was discarded since. The head
      // adds one, so a BF may wait for one entry more than twelve.
      level_q          <= fifo_level;
      level_reached    <= level_q >= 5'(START_LEVEL);
      discarded_q      <= head_done && !sending;
      discarded_before <= discarded_q;

      if (!trained) begin
        training_left <= training_left - 1'b1;
        if (training_left == 1)
          trained <= 1'b1;
      end

      if (sending) begin
        words_sent <= words_sent + 1'b1;
        if (head_usable) begin
          word_index <= head_done ? 2'd0 : word_index + 1'b1;
          if (head_done && head_last)
            sending <= 1'b0;
        end else begin
          underrun   <= 1'b1;
          sending    <= 1'b0;
          padding    <= words_sent != 9'(BF_WORDS - 1);
          word_index <= '0;
        end
      end else if (padding) begin
        words_sent <= words_sent + 1'b1;
        if (words_sent == 9'(BF_WORDS - 1))
          padding <= 1'b0;
      end else if (trained && head_valid && head_first && level_reached
                   && !discarded_q && !discarded_before) begin
        sending    <= 1'b1;
        words_sent <= '0;
        word_index <= '0;
      end
    end
  end

endmodule
