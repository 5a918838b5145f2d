// Fronthaul TX core half: frame entries from the framer into the FIFO, and the start word of each frame.
//
// Reset: rst_n clears the frame in progress. A frame that starts while the FIFO is held
// or the link half is not trained, or that meets a held FIFO later, is taken from the
// framer and discarded up to its end, and counts once on count_drop. A full FIFO stalls
// the framer through fh_tx_ready.
module fhc_fh_tx_core
  import fhc_pkg::*;
#(
  localparam int WORD  = FH_WORD_BITS,
  localparam int ENTRY = 4 * WORD + 4
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              fh_tx_valid,
  output logic              fh_tx_ready,
  input  logic [2:0]        fh_tx_count,
  input  logic [4*WORD-1:0] fh_tx_words,
  input  logic              fh_tx_frame_start,
  input  logic              fh_tx_frame_end,

  output logic              fifo_valid,
  output logic [ENTRY-1:0]  fifo_data,
  input  logic              fifo_ready,
  input  logic              fifo_held,
  input  logic              link_trained,

  output logic              start_valid,
  output logic [WORD-1:0]   start_word,
  output logic [15:0]       start_bf_number,   // BF number in frame bytes 24 and 25

  output logic              count_drop
);

  logic in_frame;
  logic discarding;
  logic discard_now;
  logic refuse;

  // A frame is refused at its start, or cut when the FIFO becomes held inside it. Entries
  // outside any frame, such as the rest of a frame cut by a core reset, are discarded.
  assign refuse      = fh_tx_frame_start ? (fifo_held || !link_trained) : (in_frame && fifo_held);
  assign discard_now = fh_tx_frame_start ? refuse : (discarding || refuse || !in_frame);
  assign fh_tx_ready = discard_now || fifo_ready;
  assign fifo_valid  = fh_tx_valid && !discard_now;
  assign fifo_data   = {fh_tx_frame_end, fh_tx_frame_start, 2'(fh_tx_count - 3'd1), fh_tx_words};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      discarding <= 1'b0;
      count_drop <= 1'b0;
    end else begin
      count_drop <= 1'b0;
      if (fh_tx_valid && fh_tx_ready) begin
        if (discard_now) begin
          count_drop <= (!discarding && (in_frame || fh_tx_frame_start)) || fh_tx_frame_start;
          discarding <= !fh_tx_frame_end;
          in_frame   <= 1'b0;
        end else begin
          discarding <= 1'b0;
          in_frame   <= !fh_tx_frame_end;
        end
      end
    end
  end

  // START WORD
  // The frame length comes from the segment lengths in frame bytes 28 to 39, which lie in
  // entries 2 and 3 because every entry before the last of a frame holds four words. A
  // frame that ends before its entry 3 still gets a start word, from stale lengths, so that
  // the link half finds one start word for every frame. The BF number of entry 2 follows
  // the lengths down the same pipeline.
  localparam int LENGTH_MAX = 1 << FH_START_LENGTH_BITS;

  logic        written;
  logic [2:0]  entry_count;              // entries of the frame so far, up to 4
  logic [2:0]  entry_index;
  logic [63:0] lengths_head;             // frame bytes 28 to 35
  logic [15:0] bf_number_head;           // frame bytes 24 and 25
  logic [15:0] bf_number [3];
  logic [95:0] lengths;
  logic        lengths_valid;
  logic [12:0] frame_bytes;
  logic        bytes_valid;
  logic [12:0] frame_words;
  logic        words_valid;

  assign written     = fifo_valid && fifo_ready;
  assign entry_index = fh_tx_frame_start ? 3'd0 : entry_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count   <= 3'd4;
      lengths_valid <= 1'b0;
      bytes_valid   <= 1'b0;
      words_valid   <= 1'b0;
      start_valid   <= 1'b0;
    end else begin
      lengths_valid <= written && (entry_index == 3'd3 || (fh_tx_frame_end && entry_index < 3'd3));
      if (written && entry_index != 3'd4)
        entry_count <= entry_index + 3'd1;
      bytes_valid <= lengths_valid;
      words_valid <= bytes_valid;
      start_valid <= words_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (written && entry_index == 3'd2) begin
      lengths_head   <= fh_tx_words[63:0];
      bf_number_head <= fh_tx_words[95:80];
    end
    if (written)
      lengths <= {lengths_head, fh_tx_words[95:64]};
    bf_number[0]    <= bf_number_head;
    bf_number[1]    <= bf_number[0];
    bf_number[2]    <= bf_number[1];
    start_bf_number <= bf_number[2];
  end

  // Frame bytes, then words rounded up
  always_ff @(posedge clk) begin
    logic [12:0] sum;
    sum = 13'(FRAME_OVERHEAD_BYTES);
    for (int e = 0; e < NUM_ENGINES; e++)
      sum += ({1'b0, lengths[95 - SEGMENT_LENGTH_BITS*e -: SEGMENT_LENGTH_BITS]} + 13'd7) >> 3;
    frame_bytes <= sum;
  end

  always_ff @(posedge clk) begin
    logic [12:0] dividend;
    logic [2:0]  remainder;
    dividend  = frame_bytes + 13'd2;
    remainder = '0;
    for (int i = 12; i >= 0; i--) begin
      remainder      = {remainder[1:0], dividend[i]};
      frame_words[i] <= remainder >= 3'd3;
      if (remainder >= 3'd3)
        remainder = remainder - 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    logic [FH_START_LENGTH_BITS-1:0] field;
    logic [15:0] upper;
    field = (frame_words > 13'(LENGTH_MAX)) ? '1 : frame_words[FH_START_LENGTH_BITS-1:0] - 1'b1;
    upper = {6'(FH_START_SYNC), field};
    start_word <= {upper, fhc_link_pkg::crc8_36({20'd0, upper})};
  end

endmodule
