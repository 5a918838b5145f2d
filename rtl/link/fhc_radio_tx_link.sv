// Radio TX link half: training and idle words, and BFs sent word by word from the FIFO.
//
// Reset: rst_n clears the link half, which then sends 256 training idles before it
// reports trained. A BF that runs out of entries is completed with zero words and counted
// on underrun, and its remaining entries are discarded.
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

  output logic [WORD-1:0]  link_word,
  output logic             trained,
  output logic             underrun
);

  localparam int TRAINING_WORDS = 256;
  localparam int BF_WORDS       = RADIO_PAYLOAD_WORDS + 1;
  localparam int START_LEVEL    = 12;

  logic [1:0] entry_count;
  logic       entry_first;
  logic       entry_last;
  logic [WORD-1:0] entry_word;

  assign entry_count = fifo_data[4*WORD +: 2];
  assign entry_first = fifo_data[4*WORD + 2];
  assign entry_last  = fifo_data[4*WORD + 3];

  // STATE
  logic [8:0] training_left;
  logic [1:0] idle_counter;
  logic [1:0] word_index;
  logic       sending;
  logic       padding;
  logic [8:0] words_sent;
  logic       level_reached;
  logic [4:0] level_q;
  logic       popped_q;
  logic       popped_before;
  logic       head_still;      // no pop in the last two cycles

  assign head_still = !popped_q && !popped_before;
  logic [WORD-1:0] next_word;

  always_comb begin
    case (word_index)
      2'd0:    entry_word = fifo_data[WORD-1:0];
      2'd1:    entry_word = fifo_data[2*WORD-1 -: WORD];
      2'd2:    entry_word = fifo_data[3*WORD-1 -: WORD];
      default: entry_word = fifo_data[4*WORD-1 -: WORD];
    endcase
  end

  always_comb begin
    fifo_read = 1'b0;
    next_word = idle_counter == 0 ? '1 : '0;
    if (sending) begin
      if (fifo_valid) begin
        next_word = entry_word;
        fifo_read = word_index == entry_count;
      end else begin
        next_word = '0;
      end
    end else if (padding) begin
      next_word = '0;
    end else if (trained && fifo_valid && !entry_first) begin
      fifo_read = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      training_left <= 9'(TRAINING_WORDS);
      trained       <= 1'b0;
      idle_counter  <= '0;
      word_index    <= '0;
      sending       <= 1'b0;
      padding       <= 1'b0;
      words_sent    <= '0;
      level_reached <= 1'b0;
      level_q       <= '0;
      popped_q      <= 1'b0;
      popped_before <= 1'b0;
      underrun      <= 1'b0;
      link_word     <= '0;
    end else begin
      link_word     <= next_word;
      idle_counter  <= idle_counter + 1'b1;
      underrun      <= 1'b0;
      level_q       <= fifo_level;
      popped_q      <= fifo_read;
      level_reached <= level_q >= 5'(START_LEVEL);
      popped_before <= popped_q;

      if (!trained) begin
        training_left <= training_left - 1'b1;
        if (training_left == 1)
          trained <= 1'b1;
      end

      if (sending) begin
        words_sent <= words_sent + 1'b1;
        if (fifo_valid) begin
          word_index <= fifo_read ? 2'd0 : word_index + 1'b1;
          if (fifo_read && entry_last)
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
      end else if (trained && fifo_valid && entry_first && level_reached && head_still) begin
        // The level seen two cycles earlier can only have grown since, as the head has
        // not moved.
        sending    <= 1'b1;
        words_sent <= '0;
        word_index <= '0;
      end
    end
  end

endmodule
