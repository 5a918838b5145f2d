// Fronthaul TX link half: training and idle words, and frames sent word by word.
//
// Reset: rst_n clears the link half, which then sends 256 training idles before it
// reports trained. A frame that runs out of entries ends early and counts on underrun,
// and its remaining entries are discarded.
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
  input  logic [3:0]       fifo_address,
  input  logic [15:0]      frame_end_flags,   // written with each entry in the core domain

  output logic [WORD-1:0]  link_word,
  output logic             trained,
  output logic             underrun
);

  localparam int TRAINING_WORDS = 256;
  localparam int START_LEVEL    = 12;

  logic [1:0]      entry_count;
  logic            entry_start;
  logic            entry_end;
  logic [WORD-1:0] entry_word;

  assign entry_count = fifo_data[4*WORD +: 2];
  assign entry_start = fifo_data[4*WORD + 2];
  assign entry_end   = fifo_data[4*WORD + 3];

  // STATE
  logic [8:0] training_left;
  logic [1:0] idle_counter;
  logic [1:0] word_index;
  logic [1:0] gap;
  logic       sending;
  logic       level_reached;
  logic       end_visible;
  logic [15:0] visible;
  logic [WORD-1:0] next_word;

  always_comb begin
    case (word_index)
      2'd0:    entry_word = fifo_data[4*WORD-1 -: WORD];
      2'd1:    entry_word = fifo_data[3*WORD-1 -: WORD];
      2'd2:    entry_word = fifo_data[2*WORD-1 -: WORD];
      default: entry_word = fifo_data[WORD-1:0];
    endcase
  end

  // Entries from the head up to the level are visible. Their end flags were written
  // before their pointer crossed, as the entries themselves. Head and level are
  // registered together, and a result counts only while the head has not moved since.
  logic [3:0] address_q;
  logic [4:0] level_q;
  logic       popped_q;
  logic       popped_before;
  logic       head_still;      // no pop in the last two cycles

  assign head_still = !popped_q && !popped_before;

  always_comb begin
    for (int i = 0; i < 16; i++)
      visible[i] = 5'(4'(i - int'(address_q))) < level_q;
  end

  always_comb begin
    fifo_read = 1'b0;
    next_word = idle_counter == 0 ? '1 : '0;
    if (sending) begin
      if (fifo_valid) begin
        next_word = entry_word;
        fifo_read = word_index == entry_count;
      end
    end else if (trained && fifo_valid && !entry_start) begin
      fifo_read = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      training_left <= 9'(TRAINING_WORDS);
      trained       <= 1'b0;
      idle_counter  <= '0;
      word_index    <= '0;
      gap           <= '0;
      sending       <= 1'b0;
      level_reached <= 1'b0;
      end_visible   <= 1'b0;
      address_q     <= '0;
      level_q       <= '0;
      popped_q      <= 1'b0;
      popped_before <= 1'b0;
      underrun      <= 1'b0;
      link_word     <= '0;
    end else begin
      link_word     <= next_word;
      idle_counter  <= idle_counter + 1'b1;
      underrun      <= 1'b0;
      address_q     <= fifo_address;
      level_q       <= fifo_level;
      popped_q      <= fifo_read;
      level_reached <= level_q >= 5'(START_LEVEL);
      popped_before <= popped_q;
      end_visible   <= |(frame_end_flags & visible);

      if (!trained) begin
        training_left <= training_left - 1'b1;
        if (training_left == 1) begin
          trained <= 1'b1;
          gap     <= 2'd2;
        end
      end

      if (sending) begin
        if (fifo_valid) begin
          word_index <= fifo_read ? 2'd0 : word_index + 1'b1;
          if (fifo_read && entry_end) begin
            sending <= 1'b0;
            gap     <= '0;
          end
        end else begin
          underrun   <= 1'b1;
          sending    <= 1'b0;
          gap        <= 2'd1;
          word_index <= '0;
        end
      end else begin
        if (gap != 2'd2)
          gap <= gap + 1'b1;
        // Level and end flag seen two cycles earlier still hold, as the head has not moved.
        if (trained && gap != 0 && fifo_valid && entry_start && head_still
            && (level_reached || end_visible)) begin
          sending    <= 1'b1;
          word_index <= '0;
        end
      end
    end
  end

endmodule
