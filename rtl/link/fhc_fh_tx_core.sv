// Fronthaul TX core half: frame entries from the framer into the FIFO.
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

endmodule
