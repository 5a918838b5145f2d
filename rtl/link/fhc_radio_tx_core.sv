// Radio TX core half: marker word and packing of downlink beats into link word entries.
//
// Reset: rst_n clears the packer and the BF in progress. A BF that starts while the FIFO
// is held, the link half is not trained or busy, or the FIFO is too full is dropped whole
// and counted once on count_drop. A BF that meets a held or full FIFO later, or that a
// new first beat cuts short, writes no more entries, and the link half pads and counts it.
module fhc_radio_tx_core
  import fhc_pkg::*;
  import fhc_link_pkg::*;
#(
  localparam int WORD  = RADIO_WORD_BITS,
  localparam int ENTRY = 4 * WORD + 4,
  localparam int BEAT  = 8 * SAMPLE_BITS
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             dl_beat_valid,
  input  logic             dl_beat_first,
  input  logic [BEAT-1:0]  dl_beat_data,
  input  logic [15:0]      dl_bf_number,
  input  logic             dl_bf_symbol_start,
  input  logic             dl_bf_slot_start,
  input  logic             dl_bf_mute,
  output logic             dl_marker,

  output logic             fifo_valid,
  output logic [ENTRY-1:0] fifo_data,
  input  logic             fifo_ready,
  input  logic             fifo_held,
  input  logic [4:0]       fifo_level,
  input  logic             link_trained,
  input  logic             link_busy,

  output logic             count_drop
);

  localparam int ENTRY_BITS  = 4 * WORD;
  localparam int WORD_NIBBLES = WORD / 4;
  localparam int BEAT_NIBBLES = BEAT / 4;
  localparam int ENTRY_NIBBLES = ENTRY_BITS / 4;
  localparam int ACCUMULATE  = ENTRY_BITS - 4;   // fill stays below an entry
  localparam int COMBINE     = ACCUMULATE + BEAT;
  localparam int ADMIT_LEVEL = 8;    // entries still queued when a BF may start

  // MARKER
  logic [WORD-1:0] marker;
  logic [35:0]     marker_upper;

  assign marker_upper = {12'(RADIO_SYNC), dl_bf_number, dl_bf_symbol_start, dl_bf_slot_start,
                         dl_bf_mute, 5'd0};
  assign marker       = {marker_upper, crc8_36(marker_upper)};

  // PACKER
  // The marker is the first word of the BF stream, so entry 0 holds the marker and three
  // payload words, and the BF ends with an entry of three words. The accumulator is zero
  // above its fill. Every fill from a first beat on is odd (11 plus multiples of 30, less
  // multiples of 44), and nothing is written before a first beat, so the beat is placed
  // one nibble up and then shifted by whole bytes only.
  logic [ACCUMULATE-1:0] accumulator;
  logic [5:0]            fill;            // nibbles held in the accumulator
  logic                  sending;
  logic                  first_entry;
  logic                  flush_last;
  logic [6:0]            beat_index;

  logic [ACCUMULATE-1:0] base;
  logic [5:0]            base_fill;
  logic [COMBINE-1:0]    combined;
  logic [6:0]            total;
  logic                  entry_complete;
  logic                  admit;
  logic                  write_fail;
  logic                  last_beat;

  assign base      = dl_beat_first ? ACCUMULATE'(marker) : accumulator;
  assign base_fill = dl_beat_first ? 6'(WORD_NIBBLES) : fill;
  assign combined  = COMBINE'(base) | (COMBINE'({dl_beat_data, 4'b0000}) << {base_fill[5:1], 3'b000});
  assign total     = 7'(base_fill) + 7'(BEAT_NIBBLES);
  assign entry_complete = dl_beat_valid && total >= 7'(ENTRY_NIBBLES);
  assign last_beat = dl_beat_valid && !dl_beat_first && beat_index == 7'(CORE_CYCLES_PER_BF - 1);

  assign admit = !fifo_held && link_trained && !link_busy && fifo_level <= 5'(ADMIT_LEVEL);

  // FIFO WRITE
  logic write_now;
  logic [1:0] last_count;

  assign last_count = fill > 6'(2 * WORD_NIBBLES) ? 2'd2 : fill > 6'(WORD_NIBBLES) ? 2'd1 : 2'd0;

  always_comb begin
    write_now = 1'b0;
    fifo_data = '0;
    if (flush_last) begin
      write_now = 1'b1;
      fifo_data = {1'b1, 1'b0, last_count, 4'b0000, accumulator};
    end else if (entry_complete && (dl_beat_first ? admit : sending)) begin
      write_now = 1'b1;
      fifo_data = {1'b0, dl_beat_first || first_entry, 2'd3, combined[ENTRY_BITS-1:0]};
    end
  end

  assign fifo_valid = write_now;
  assign write_fail = write_now && !fifo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      fill        <= '0;
      sending     <= 1'b0;
      first_entry <= 1'b0;
      flush_last  <= 1'b0;
      beat_index  <= '0;
      dl_marker   <= 1'b0;
      count_drop  <= 1'b0;
    end else begin
      flush_last <= 1'b0;
      dl_marker  <= 1'b0;
      count_drop <= 1'b0;

      if (dl_beat_valid) begin
        beat_index <= dl_beat_first ? 7'd1 : beat_index + 1'b1;
        if (entry_complete) begin
          accumulator <= ACCUMULATE'(combined >> ENTRY_BITS);
          fill        <= 6'(total - 7'(ENTRY_NIBBLES));
        end else begin
          accumulator <= ACCUMULATE'(combined);
          fill        <= 6'(total);
        end
      end

      if (dl_beat_valid && dl_beat_first) begin
        sending     <= admit;
        first_entry <= 1'b1;
        count_drop  <= !admit;
      end

      if (write_now && !flush_last && fifo_ready) begin
        first_entry <= 1'b0;
        dl_marker   <= first_entry || dl_beat_first;
      end

      // A BF cut after its first entry reaches the link, where the link half pads it to
      // full length and counts it, so it is not counted here as well.
      if (write_fail && !flush_last)
        sending <= 1'b0;

      if (last_beat) begin
        sending    <= 1'b0;
        flush_last <= sending && !write_fail;
      end
    end
  end

endmodule
