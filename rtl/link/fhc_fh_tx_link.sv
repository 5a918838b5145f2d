// Fronthaul TX link half: training and idle words, and frames sent word by word after their start word.
//
// Reset: rst_n clears the link half, which then sends 256 training idles before it
// reports trained. A frame that runs out of entries, or whose entries do not match the
// length in its start word, is padded with zero words or cut to that length and counts
// on underrun, and its remaining entries are discarded. A held FIFO empties the head.
module fhc_fh_tx_link
  import fhc_pkg::*;
#(
  localparam int WORD  = FH_WORD_BITS,
  localparam int ENTRY = 4 * WORD + 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             fifo_valid,
  input  logic [ENTRY-1:0] fifo_data,
  output logic             fifo_read,
  input  logic [4:0]       fifo_level,
  input  logic             fifo_held,
  input  logic             end_queued,        // more frame ends written than sent
  output logic             end_sent,          // a frame end left the head

  input  logic             start_valid,
  input  logic [WORD-1:0]  start_data,
  output logic             start_read,

  output logic [WORD-1:0]  link_word,
  output logic             trained,
  output logic             underrun
);

  localparam int TRAINING_WORDS = 256;
  localparam int START_LEVEL    = 12;
  localparam logic [FH_START_LENGTH_BITS-1:0] ONE_LEFT = 1;

  // HEAD ENTRY
  // The head entry is taken out of the FIFO into a register, so the word multiplexer
  // does not follow the LUT RAM read.
  logic [ENTRY-1:0] head;
  logic             head_valid;
  logic             head_done;
  logic             head_free;
  logic [1:0]       head_count;
  logic             head_start;
  logic             head_end;
  logic [WORD-1:0]  head_word;
  logic             head_at_last;     // word_index is at the last word of the head
  logic             discard;          // the head is the rest of a cut BF or frame

  assign head_count = head[4*WORD +: 2];
  assign head_start = head[4*WORD + 2];
  assign head_end   = head[4*WORD + 3];
  assign head_free  = !head_valid || head_done;
  assign fifo_read  = fifo_valid && head_free;

  // STATE
  logic [8:0]      training_left;
  logic [1:0]      idle_counter;
  logic [1:0]      word_index;
  logic [1:0]      gap;
  logic            announce;          // the start word goes out
  logic            sending;           // frame words come from the head
  logic            padding;           // zero words to the announced length
  logic            last_word;         // the frame word going out is its last
  logic [FH_START_LENGTH_BITS-1:0] words_left;   // frame words after the one going out
  logic [WORD-1:0] start_word;
  logic            begin_frame;
  logic            mismatch;
  logic [WORD-1:0] next_word;

  always_comb begin
    case (word_index)
      2'd0:    head_word = head[4*WORD-1 -: WORD];
      2'd1:    head_word = head[3*WORD-1 -: WORD];
      2'd2:    head_word = head[2*WORD-1 -: WORD];
      default: head_word = head[WORD-1:0];
    endcase
  end

  // Padding and the start word are states of their own, and discard is never set in them,
  // so the head and the FIFO pop see only the sending and discard flags, as without start
  // words.
  always_comb begin
    head_done = 1'b0;
    next_word = idle_counter == 0 ? '1 : '0;
    if (sending) begin
      next_word = '0;
      if (head_valid) begin
        next_word = head_word;
        head_done = head_at_last;
      end
    end else begin
      head_done = discard;
      if (announce)
        next_word = start_word;
      else if (padding)
        next_word = '0;
    end
  end

  // The head runs out, or its frame ends on another word than the start word announced.
  assign mismatch = sending && (!head_valid || (head_at_last && head_end) != last_word);

  // START CONDITIONS
  // The level seen two cycles earlier counts entries behind the head then, and all of
  // them are still queued unless an entry was discarded since, so a frame may wait for
  // one entry more than twelve. The waiting frame is queued whole when its end is the
  // head or a frame end is queued behind it.
  logic [4:0] level_q;
  logic       level_reached;
  logic       discarded_q;
  logic       discarded_before;
  logic       whole_frame;
  logic       frame_ready;       // the head frame may start, as seen a cycle earlier

  assign whole_frame = head_end || end_queued;
  assign end_sent    = head_done && head_end;
  // The start conditions are registered a cycle ahead, and only the flags that can change
  // in that cycle are taken again. The discard flags then cover three cycles since the level.
  assign begin_frame = frame_ready && head_valid && start_valid && !discarded_q && !sending && !padding
                       && !announce && gap != 0;
  // The start word is taken at the begin and popped in the next cycle, which keeps the
  // start conditions off the pop logic.
  assign start_read  = announce;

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
      discard <= trained && head_valid && !head_start && !sending && !padding && !announce && !discard;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head_at_last <= 1'b0;
    else if (fifo_read)
      head_at_last <= fifo_data[4*WORD +: 2] == 2'd0;
    else if (sending && head_valid && !head_done)
      head_at_last <= word_index + 1'b1 == head_count;
  end

  // The start word and its length follow the start FIFO outside frames, so that they hold
  // the word that was there at the begin.
  always_ff @(posedge clk) begin
    if (!announce && !sending && !padding)
      start_word <= start_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid       <= 1'b0;
      training_left    <= 9'(TRAINING_WORDS);
      trained          <= 1'b0;
      idle_counter     <= '0;
      word_index       <= '0;
      gap              <= '0;
      announce         <= 1'b0;
      sending          <= 1'b0;
      padding          <= 1'b0;
      last_word        <= 1'b0;
      words_left       <= '0;
      level_q          <= '0;
      level_reached    <= 1'b0;
      frame_ready      <= 1'b0;
      discarded_q      <= 1'b0;
      discarded_before <= 1'b0;
      underrun         <= 1'b0;
      link_word        <= '0;
    end else begin
      link_word    <= next_word;
      idle_counter <= idle_counter + 1'b1;
      underrun     <= mismatch;
      head_valid   <= (fifo_read || (head_valid && !head_done)) && !fifo_held;

      level_q          <= fifo_level;
      level_reached    <= level_q >= 5'(START_LEVEL);
      discarded_q      <= head_done && !sending;

      discarded_before <= discarded_q;
      frame_ready      <= trained && head_valid && head_start && start_valid && !discarded_q
                          && !discarded_before && (level_reached || whole_frame);

      if (!trained) begin
        training_left <= training_left - 1'b1;
        if (training_left == 1) begin
          trained <= 1'b1;
          gap     <= 2'd2;
        end
      end

      // A frame is its start word, then exactly the words that the start word announces.
      if (begin_frame)
        announce <= 1'b1;

      if (announce) begin
        announce  <= 1'b0;
        sending   <= 1'b1;
        padding   <= 1'b0;
        last_word <= words_left == '0;
      end

      if (!sending)
        word_index <= '0;
      else if (head_valid)
        word_index <= head_done ? 2'd0 : word_index + 1'b1;

      // A frame that ran out of entries or ended early is padded, and one that is longer
      // than announced is cut. The entries left over are then discarded as orphans.
      if (sending || padding) begin
        words_left <= words_left - 1'b1;
        last_word  <= words_left == ONE_LEFT;
        if (last_word) begin
          sending <= 1'b0;
          padding <= 1'b0;
          gap     <= '0;
        end else if (mismatch) begin
          sending <= 1'b0;
          padding <= 1'b1;
        end
      end else begin
        words_left <= start_data[8 +: FH_START_LENGTH_BITS];
        if (!announce && gap != 2'd2)
          gap <= gap + 1'b1;
      end
    end
  end

endmodule
