// Fronthaul RX link half: alignment, idle removal and packing of frame words into entries.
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
  output logic             align_error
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
  logic [WORD-1:0] word;
  logic [1:0]      position;
  logic            valid;
  logic            all_ones;
  logic            all_zeros;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= aligned && !restart;
  end

  always_ff @(posedge clk) begin
    word      <= aligned_word;
    position  <= aligned_position;
    all_ones  <= &aligned_word;
    all_zeros <= ~|aligned_word;
  end

  // PACKING
  // Words that look idle are kept when fewer than three of them follow a frame word,
  // because frame data can hold up to three such words in a row (zero words in counter
  // positions 1 to 3). A longer run is a gap. A frame word after two or more idle-looking
  // words opens an entry with the start flag.
  // Entries alternate between two buffers, so the word that opens an entry can close the
  // one before in the same cycle. Closing it one word earlier, at the second idle-looking
  // word, gave two entries per four words in zero-filled frame data, which is more than
  // the core half reads, and overflowed the FIFO.
  logic            idle_like;
  logic            new_entry;
  logic            in_frame;
  logic [1:0]      run;
  logic [1:0]      slot;
  logic            buffer;            // the buffer being filled
  logic            write_buffer;
  logic [WORD-1:0] entry_word [2][4];
  logic            entry_start;
  logic            pending;
  logic            pending_buffer;
  logic [1:0]      pending_last;
  logic            pending_start;
  logic [3:0]      dropped;
  logic [2:0]      wrong_run;
  logic [11:0]     idle_age;          // words since the last position-0 idle
  logic            previous_ones;     // the word before was all ones out of position 0
  logic            previous_zeros;
  logic            before_zeros;      // the word before that was all zeros

  assign idle_like  = position == 0 ? all_ones : all_zeros;
  assign new_entry  = !idle_like && (!in_frame || run >= 2'd2);

  // Every word is written into the slot it would take, kept or not, which keeps the
  // slot enables short. A word that is not kept leaves the slot free.
  assign write_buffer = (new_entry && slot != 2'd0) ? !buffer : buffer;

  always_ff @(posedge clk) begin
    if (valid)
      entry_word[write_buffer][new_entry ? 2'd0 : slot] <= word;
  end
  assign fifo_valid = pending;
  assign fifo_data  = {dropped, pending_start, pending_last,
                       entry_word[pending_buffer][0], entry_word[pending_buffer][1],
                       entry_word[pending_buffer][2], entry_word[pending_buffer][3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame      <= 1'b0;
      run           <= '0;
      slot          <= '0;
      buffer        <= 1'b0;
      entry_start   <= 1'b0;
      pending       <= 1'b0;
      pending_buffer <= 1'b0;
      pending_last  <= '0;
      pending_start <= 1'b0;
      dropped       <= '0;
      wrong_run     <= '0;
      idle_age      <= '0;
      previous_ones <= 1'b0;
      before_zeros  <= 1'b0;
      previous_zeros <= 1'b0;
      restart       <= 1'b0;
      align_error   <= 1'b0;
    end else begin
      pending     <= 1'b0;
      restart     <= 1'b0;
      align_error <= 1'b0;

      if (pending) begin
        if (fifo_ready)
          dropped <= '0;
        else if (!fifo_held && dropped != 4'hF)
          dropped <= dropped + 1'b1;
      end

      previous_ones <= valid && all_ones && position != 0;
      previous_zeros <= valid && all_zeros;
      before_zeros   <= previous_zeros;

      if (!valid) begin
        in_frame  <= 1'b0;
        run       <= '0;
        slot      <= '0;
        wrong_run <= '0;
        idle_age  <= '0;
      end else begin
        // Alignment monitor
        // Frame data often has half its lanes at all ones in position 0, so only an
        // all-ones word between two zero words out of position 0 counts as a wrong idle,
        // which catches a shifted counter. A lane slip shows no such word, but a good link
        // has a position-0 idle at least once in two capped frames (1,564 words), so 4,096
        // words without one also restart alignment.
        if (position == 0 && all_ones) begin
          wrong_run <= '0;
          idle_age  <= '0;
        end else if (idle_age == 12'hFFF
                     || (all_zeros && previous_ones && before_zeros && wrong_run == 3'd7)) begin
          wrong_run   <= '0;
          idle_age    <= '0;
          restart     <= 1'b1;
          align_error <= 1'b1;
        end else begin
          idle_age <= idle_age + 1'b1;
          if (all_zeros && previous_ones && before_zeros)
            wrong_run <= wrong_run + 1'b1;
        end

        if (idle_like) begin
          if (run != 2'd3)
            run <= run + 1'b1;
          if (in_frame) begin
            slot <= slot + 1'b1;
            if (run == 2'd2 || slot == 2'd3) begin
              pending        <= 1'b1;
              pending_buffer <= buffer;
              pending_last   <= slot;
              pending_start  <= entry_start;
              entry_start    <= 1'b0;
              buffer         <= !buffer;
              slot           <= '0;
            end
            if (run == 2'd2)
              in_frame <= 1'b0;
          end
        end else begin
          run <= '0;
          if (new_entry) begin
            if (slot != 2'd0) begin
              pending        <= 1'b1;
              pending_buffer <= buffer;
              pending_last   <= slot - 1'b1;
              pending_start  <= entry_start;
              buffer         <= !buffer;
            end
            slot          <= 2'd1;
            entry_start   <= 1'b1;
            in_frame      <= 1'b1;
          end else begin
            slot <= slot + 1'b1;
            if (slot == 2'd3) begin
              pending        <= 1'b1;
              pending_buffer <= buffer;
              pending_last   <= slot;
              pending_start  <= entry_start;
              entry_start    <= 1'b0;
              buffer         <= !buffer;
              slot           <= '0;
            end
          end
        end
      end
    end
  end

endmodule
