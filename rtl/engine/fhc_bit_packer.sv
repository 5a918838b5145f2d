// Bit packer that fills 72-bit words of the smoothing ring, one item per cycle.
module fhc_bit_packer (
  input  logic        clk,
  input  logic        gate_enable,
  input  logic        ring_clk,
  input  logic        rst_n,

  input  logic        item_valid,
  input  logic [47:0] item_value,      // right-aligned, first bit at item_length-1
  input  logic [5:0]  item_length,
  input  logic        item_window_first,
  input  logic        item_window_last,
  input  logic [1:0]  item_slot,

  output logic        window_written,  // pulse, every word of the window is in the ring

  input  logic        rd_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  rd_addr,         // word bit 5 unused, a slot holds 32 words
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0] rd_data,
  output logic [7:0]  ring_fill,       // words with segment bits that the framer has not read

  output logic        trace_write,
  output logic [71:0] trace_data,
  output logic        trace_first
);

  // BIT POSITION
  logic [6:0] position, position_base, position_sum;
  logic [4:0] word, word_base;
  logic       wrap;

  assign position_base = item_window_first ? 7'd0 : position;
  assign word_base     = item_window_first ? 5'd0 : word;
  assign position_sum  = position_base + 7'(item_length);
  assign wrap          = (position_sum >= 7'd72);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      position <= '0;
      word     <= '0;
    end else if (item_valid) begin
      position <= wrap ? position_sum - 7'd72 : position_sum;
      word     <= word_base + 5'(wrap);
    end

  // ALIGNMENT
  logic        valid_1, wrap_1, first_1, last_1, tail_empty_1;
  logic [47:0] value_1;
  logic [6:0]  shift_1;
  logic [4:0]  word_1;
  logic [1:0]  slot_1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= item_valid;

  always_ff @(posedge clk) begin
    value_1 <= item_value;
    shift_1 <= 7'd120 - position_sum;
    wrap_1  <= wrap;
    tail_empty_1 <= position_sum == 7'd0 || position_sum == 7'd72;
    first_1 <= item_window_first;
    last_1  <= item_window_last;
    word_1  <= word_base;
    slot_1  <= item_slot;
  end

  logic        valid_2, wrap_2, last_2, tail_empty_2;
  logic [119:0] aligned_2;
  logic [4:0]  word_2;
  logic [1:0]  slot_2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;

  // Only the first item of a symbol (its 33-bit header and a raw sample) is wider than
  // 34 bits, and it always opens a window, so its shift is 72 and its top 14 bits go
  // straight to the top of the aligned word. The shifter is 34 bits wide.
  always_ff @(posedge clk) begin
    aligned_2 <= ({86'd0, value_1[33:0]} << shift_1) | {value_1[47:34], 106'd0};
    wrap_2    <= wrap_1;
    tail_empty_2 <= tail_empty_1;
    last_2    <= last_1;
    word_2    <= word_1;
    slot_2    <= slot_1;
  end

  // WORD ASSEMBLY
  // The partial word is cleared while a window's first item waits at stage 1, so no
  // item has to mask it. The remainder of a window's last item waits in its own register
  // for the flush write.
  logic [71:0] partial, merged;
  logic [47:0] remainder;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [71:0] write_data;
  logic        flush_pending, done_pending;
  logic        flush_empty;
  logic [6:0]  flush_address;

  assign merged = partial | aligned_2[119:48];

  always_ff @(posedge clk)
    if (valid_1 && first_1)
      partial <= '0;
    else if (valid_2)
      partial <= wrap_2 ? {aligned_2[47:0], 24'd0} : merged;

  always_ff @(posedge clk)
    if (valid_2 && last_2)
      remainder <= aligned_2[47:0];

  // The remainder of a last item that crossed a word goes out one cycle later. The
  // next window's first item cannot complete a word, so the write port is free then.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      flush_pending  <= 1'b0;
      done_pending   <= 1'b0;
      window_written <= 1'b0;
    end else begin
      flush_pending  <= valid_2 && last_2 && wrap_2;
      done_pending   <= valid_2 && last_2;
      window_written <= done_pending;
    end

  always_ff @(posedge clk) begin
    flush_address <= {slot_2, word_2 + 5'd1};
    flush_empty   <= tail_empty_2;
  end

  always_comb begin
    write_enable  = 1'b0;
    write_address = {slot_2, word_2};
    write_data    = merged;
    if (flush_pending) begin
      write_enable  = 1'b1;
      write_address = flush_address;
      write_data    = {remainder, 24'd0};
    end else if (valid_2 && (wrap_2 || last_2))
      write_enable = 1'b1;
  end

  assign trace_write = write_enable && gate_enable;
  assign trace_data  = write_data;
  assign trace_first = write_address[4:0] == 5'd0;

  // SMOOTHING RING
  // Both halves run on the ungated clock for the framer's reads, so the write enable
  // carries the gate enable to keep the write port behind the gate.
  logic [6:0] ring_read_address;

  assign ring_read_address = {rd_addr[7:6], rd_addr[4:0]};

  fhc_sram_1r1w #(.WIDTH(36), .DEPTH(128)) ring_high (
    .clk           (ring_clk),
    .write_enable  (write_enable && gate_enable),
    .write_address (write_address),
    .write_data    (write_data[71:36]),
    .read_enable   (rd_en),
    .read_address  (ring_read_address),
    .read_data     (rd_data[71:36])
  );

  fhc_sram_1r1w #(.WIDTH(36), .DEPTH(128)) ring_low (
    .clk           (ring_clk),
    .write_enable  (write_enable && gate_enable),
    .write_address (write_address),
    .write_data    (write_data[35:0]),
    .read_enable   (rd_en),
    .read_address  (ring_read_address),
    .read_data     (rd_data[35:0])
  );

  // RING FILL
  // A window whose last bit ends on a word boundary still writes the word after it, and
  // the framer reads whole pairs of words, so neither write nor read of a word without
  // segment bits counts. A read counts only for the next unread word of its slot, so a
  // repeated read does not count twice.
  logic       fill_write, fill_read;
  logic [1:0] read_slot;
  logic [5:0] slot_words [4];         // words with segment bits that the window wrote
  logic [5:0] slot_read [4];          // of those, words the framer has read

  assign fill_write = write_enable && gate_enable
                   && !(flush_pending ? flush_empty : (last_2 && !wrap_2 && tail_empty_2));
  assign read_slot  = rd_addr[7:6];
  assign fill_read  = rd_en && 6'(rd_addr[4:0]) == slot_read[read_slot]
                   && slot_read[read_slot] < slot_words[read_slot];

  always_ff @(posedge ring_clk or negedge rst_n)
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        slot_words[s] <= '0;
        slot_read[s]  <= '0;
      end
      ring_fill <= '0;
    end else begin
      if (fill_read)
        slot_read[read_slot] <= slot_read[read_slot] + 6'd1;
      if (fill_write) begin
        slot_words[write_address[6:5]] <= 6'(write_address[4:0]) + 6'd1;
        if (write_address[4:0] == 5'd0)
          slot_read[write_address[6:5]] <= '0;
      end
      ring_fill <= ring_fill + 8'(fill_write) - 8'(fill_read);
    end

endmodule
