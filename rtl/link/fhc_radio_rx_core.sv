// Radio RX core half: BF tracking and container beats read from the beat RAM.
//
// Reset: rst_n clears the BF in progress, the marker fields and the pending counts. A BF
// in progress when the FIFO becomes held, or cut short by an abort, marker or error entry,
// is dropped and counted on count_bf_drop, and ul_bf_drop flags it if its first beat left.
// While the uplink is not acquired, a BF whose marker is read with a backlog behind it, or
// that was sent back to back after the BF before, is dropped and counted in the same way.
module fhc_radio_rx_core
  import fhc_pkg::*;
  import fhc_link_pkg::*;
#(
  localparam int ENTRY = 39,
  localparam int BEAT  = 8 * SAMPLE_BITS
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             fifo_valid,
  input  logic [ENTRY-1:0] fifo_data,
  output logic             fifo_read,
  input  logic             fifo_held,
  input  logic             link_aligned,
  input  logic             clock_lost,
  input  logic [5:0]       fifo_level,
  input  logic             ul_acquired,

  output logic [3:0]       beat_row,
  input  logic [4*BEAT-1:0] beat_row_data,  // rows beat_row + 16b of banks b = 0 to 3

  output logic             ul_marker,
  output logic             ul_beat_valid,
  output logic             ul_beat_first,
  output logic [BEAT-1:0]  ul_beat_data,
  output logic [15:0]      ul_bf_number,
  output logic             ul_bf_symbol_start,
  output logic             ul_bf_slot_start,
  output logic             ul_link_up,
  output logic             ul_bf_drop,      // the BF of the last first beat is dropped

  output logic             count_overflow,
  output logic             count_error_word,
  output logic             count_bf_drop
);

  localparam int ENTRIES_PER_BF = (RADIO_PAYLOAD_WORDS + 3) / 4;
  localparam int BEATS_PER_BF  = CORE_CYCLES_PER_BF;

  // ENTRY FIELDS
  logic [15:0] marker_number;
  logic [1:0]  marker_flags;        // symbol start, slot start
  logic [5:0]  marker_row;
  logic        marker_good;
  logic [1:0]  entry_kind;
  logic        entry_abort;
  logic [3:0]  entry_dropped;
  logic [5:0]  entry_errors;        // error words before this entry
  logic        marker_close;        // sent back to back after the BF before

  assign {marker_close, entry_errors, entry_dropped, entry_abort, entry_kind, marker_good,
          marker_row, marker_flags, marker_number} = fifo_data;

  // BF STATE
  // The marker of the next BF is taken while the last beats of the current BF still come
  // from the window, and its first entry enters the window on the last beat, so that
  // back-to-back BFs give back-to-back beats. The BF rate equals the core rate, so any
  // bubble there would build up in the FIFO.
  logic                  loading;           // payload entries of a good BF are due
  logic                  skipping;          // payload entries of a bad marker are due
  logic [6:0]            entries_left;
  logic [1:0]            bf_queued;         // good BFs taken and not yet fully sent
  logic [2:0]            slot_valid;
  logic [4:0]            offset;            // beat start in slot 0, in bytes
  logic [6:0]            beat_index;
  logic [15:0]           next_number;
  logic [1:0]            next_flags;
  logic [5:0]            next_row;          // beat RAM row of beat 0 of the next BF
  logic [5:0]            bf_row;
  logic [5:0]            overflow_pending;
  logic [2:0]            drop_pending;
  logic [7:0]            error_pending;
  logic                  backlog;
  logic                  unacquired;

  // BEAT EXTRACTION
  logic                    beat_fire;
  logic                    bf_done;
  logic                    retire;

  // The slots track which entries of the BF are in hand (offset counts bytes of slot 0).
  // The beat itself comes from the beat RAM, at the BF's first row plus its index.
  logic [5:0] read_row;

  assign read_row  = (beat_index == 0 ? next_row : bf_row) + beat_index[5:0];
  assign beat_row  = read_row[3:0];
  assign beat_fire = bf_queued != 0 && slot_valid[0] && (offset <= 5'd7 || slot_valid[1]);
  assign bf_done   = beat_fire && beat_index == 7'(BEATS_PER_BF - 1);
  assign retire    = beat_fire && offset >= 5'd7;

  // The last beat always finishes with entries 86 and 87 in slots 0 and 1.
  logic [2:0] valid_shifted;
  logic [1:0] shift;

  assign shift         = bf_done ? 2'd2 : retire ? 2'd1 : 2'd0;
  assign valid_shifted = slot_valid >> shift;

  // BACKLOG
  // A BF that starts its beats behind entries already queued keeps that lag for good,
  // because BFs arrive and leave at the same rate. Until the uplink acquires, such a BF
  // is skipped, which drains the FIFO at one entry per cycle, so that the BF that acquires
  // starts within about two cycles of its arrival. BFs on time see one or two entries.
  // A BF sent back to back after the BF before is skipped as well, because it came late
  // against the BFs after it, and the lag would stay in the same way once it acquired.
  logic marker_taken;
  logic marker_skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog    <= 1'b0;
      unacquired <= 1'b1;
    end else begin
      backlog    <= !ul_acquired && fifo_level > 6'd3;
      unacquired <= !ul_acquired;
    end
  end

  // HEAD OF FIFO
  logic control_entry;
  logic take_payload;
  logic cut;
  logic marker_skipped;

  assign control_entry = entry_abort || entry_kind != KIND_PAYLOAD;
  assign take_payload  = fifo_valid && !fifo_held && !control_entry && loading
                      && !(&valid_shifted);

  assign marker_skip  = backlog || unacquired && marker_close;
  assign marker_taken = fifo_read && !take_payload && entry_kind == KIND_MARKER && marker_good;
  assign marker_skipped = marker_taken && marker_skip;

  always_comb begin
    fifo_read   = 1'b0;
    cut         = 1'b0;
    if (fifo_held) begin
      cut = bf_queued != 0;
    end else if (fifo_valid) begin
      if (control_entry) begin
        // A new marker waits until the current BF is loaded and one BF at most is queued.
        // A cut also waits for the BF before to finish its beats, so that a complete BF
        // is never lost with the one that is cut.
        fifo_read = skipping || bf_queued != 2'd2;
        cut       = loading && bf_queued != 2'd2;
      end else begin
        fifo_read = loading ? take_payload : 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading            <= 1'b0;
      skipping           <= 1'b0;
      entries_left       <= '0;
      bf_queued          <= '0;
      slot_valid         <= '0;
      offset             <= '0;
      beat_index         <= '0;
      next_number        <= '0;
      next_flags         <= '0;
      next_row           <= '0;
      bf_row             <= '0;
      overflow_pending   <= '0;
      drop_pending       <= '0;
      error_pending      <= '0;
      ul_marker          <= 1'b0;
      ul_beat_valid      <= 1'b0;
      ul_beat_first      <= 1'b0;
      ul_bf_number       <= '0;
      ul_bf_symbol_start <= 1'b0;
      ul_bf_slot_start   <= 1'b0;
      ul_link_up         <= 1'b0;
      ul_bf_drop         <= 1'b0;
      count_overflow     <= 1'b0;
      count_error_word   <= 1'b0;
      count_bf_drop      <= 1'b0;
    end else begin
      logic [1:0] queued;
      logic [2:0] valid;
      logic [1:0] free_slot;
      logic       error_single;
      logic [8:0] error_sum;

      ul_marker        <= 1'b0;
      ul_beat_valid    <= beat_fire && !cut;
      ul_beat_first    <= beat_index == 0;
      ul_link_up       <= link_aligned && !clock_lost && !fifo_held;
      ul_bf_drop       <= cut && beat_index != 0;

      // Beats
      queued = bf_queued;
      valid  = valid_shifted;
      if (beat_fire) begin
        beat_index <= bf_done ? 7'd0 : beat_index + 1'b1;
        offset     <= bf_done ? 5'd0 : retire ? offset - 5'd7 : offset + 5'd15;
        if (beat_index == 0) begin
          bf_row             <= next_row;
          ul_bf_number       <= next_number;
          ul_bf_symbol_start <= next_flags[0];
          ul_bf_slot_start   <= next_flags[1];
        end
      end
      if (bf_done)
        queued = queued - 1'b1;

      // Payload entries
      if (take_payload) begin
        free_slot = !valid[0] ? 2'd0 : !valid[1] ? 2'd1 : 2'd2;
        valid[free_slot] = 1'b1;
        entries_left <= entries_left - 1'b1;
        if (entries_left == 1)
          loading <= 1'b0;
      end

      // A cut drops every BF in flight, including one that is only finishing its beats.
      if (cut) begin
        loading    <= 1'b0;
        beat_index <= '0;
        offset     <= '0;
        queued     = '0;
        valid      = '0;
      end

      // Entries outside a good BF
      error_single = 1'b0;
      if (fifo_read && !take_payload) begin
        if (control_entry)
          skipping <= 1'b0;
        if (entry_kind == KIND_MARKER) begin
          entries_left <= 7'(ENTRIES_PER_BF);
          if (marker_good && !marker_skip) begin
            ul_marker   <= 1'b1;
            next_number <= marker_number;
            next_row    <= marker_row;
            next_flags  <= {marker_flags[0], marker_flags[1]};
            loading     <= 1'b1;
            queued      = queued + 1'b1;
          end else begin
            error_single = !marker_good;
            skipping     <= 1'b1;
          end
        end else if (entry_kind != KIND_ERROR && !entry_abort) begin
          if (skipping) begin
            entries_left <= entries_left - 1'b1;
            if (entries_left == 1)
              skipping <= 1'b0;
          end else begin
            // Payload outside any BF cannot come from the link half, and is counted if it does.
            error_single = 1'b1;
          end
        end
      end

      if (fifo_held) begin
        loading  <= 1'b0;
        skipping <= 1'b0;
      end

      bf_queued  <= queued;
      slot_valid <= valid;

      // Counts that can come several at once are sent one per cycle.
      if (fifo_read && entry_dropped != 0)
        overflow_pending <= overflow_pending + 6'(entry_dropped) - 6'(overflow_pending != 0);
      else if (overflow_pending != 0)
        overflow_pending <= overflow_pending - 1'b1;
      count_overflow <= overflow_pending != 0;

      if (cut || marker_skipped)
        drop_pending <= drop_pending + 3'(cut ? bf_queued : 2'd0) + 3'(marker_skipped) - 3'(drop_pending != 0);
      else if (drop_pending != 0)
        drop_pending <= drop_pending - 1'b1;
      count_bf_drop <= drop_pending != 0;

      // Every entry brings the error words that came before it. The sum saturates only
      // under a flood of error entries, far beyond any idle gap.
      error_sum = 9'(error_pending) - 9'(error_pending != 0) + 9'(error_single)
                + 9'(fifo_read ? entry_errors : 6'd0);
      error_pending    <= error_sum[8] ? 8'hFF : error_sum[7:0];
      count_error_word <= error_pending != 0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_fire)
      ul_beat_data <= beat_row_data[BEAT * read_row[5:4] +: BEAT];
  end

endmodule
