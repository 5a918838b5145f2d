// Framer to deframer loopback with a paced link, loss, corruption and a late frame.
module tb_frame_loopback;
  import fhc_pkg::*;
  import fhc_crc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  localparam int NUM_WINDOWS = 40;
  localparam int DROP_WINDOW = 9;       // never reaches the deframer
  localparam int FCS_WINDOW = 13;       // last FCS byte inverted
  localparam int HEADER_WINDOW = 17;    // metadata bit flipped
  localparam int LATE_WINDOW = 21;      // playout point moved before its commit
  localparam int TRUNCATE_WINDOW = 25;  // cut after 40 words, and cut off by the start of window 26
  localparam int ZERO_WINDOW = 5;       // segments of engines 2 and 5 open with zero bytes

  // SEGMENT CONTENT
  logic [7:0]  segment_byte [NUM_WINDOWS][8][300];
  logic [11:0] segment_length [NUM_WINDOWS][8];
  logic [1:0]  ring_slot [NUM_WINDOWS];

  function automatic logic [11:0] pick_length(int window, int engine);
    int r;
    r = $urandom % 100;
    if (window >= 28 && window < 34)
      return 12'(SEGMENT_CAP_BITS);     // sustained cap on every engine
    if (window < 2)
      return 12'd8;                     // discard windows, two 4-bit headers
    if (r < 5)
      return 12'(SEGMENT_CAP_BITS);
    if (r < 10)
      return 12'(1 + $urandom % 40);
    return 12'(1500 + $urandom % 700);
  endfunction

  initial begin
    void'($urandom(7));
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      for (int e = 0; e < 8; e++) begin
        segment_length[w][e] = pick_length(w, e);
        for (int i = 0; i < 300; i++)
          segment_byte[w][e][i] = (w == ZERO_WINDOW && (e == 2 || e == 5) && i < 40) ? 8'd0 : 8'($urandom);
      end
    end
  end

  // SMOOTHING RINGS
  // The ring holds the bits beyond the length as garbage, so the framer must clear them.
  logic         win_done;
  logic [1:0]   win_slot;
  logic [95:0]  win_length;
  logic [15:0]  win_bf_number;
  logic         win_ratio;
  logic [7:0]   smooth_rd_en;
  logic [63:0]  smooth_rd_addr;
  logic [575:0] smooth_rd_data;
  logic [71:0]  ring [8][4][64];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++)
      if (smooth_rd_en[e])
        smooth_rd_data[72*e +: 72] <= ring[e][smooth_rd_addr[8*e+7 -: 2]][smooth_rd_addr[8*e +: 6]];
      else
        smooth_rd_data[72*e +: 72] <= 72'hBAD;
  end

  task automatic load_window(int w);
    for (int e = 0; e < 8; e++)
      for (int word = 0; word < 64; word++)
        for (int b = 0; b < 9; b++)
          ring[e][w % 4][word][71-8*b -: 8] = (9*word + b < 300) ? segment_byte[w][e][9*word + b] : 8'hA5;
  endtask

  // WINDOW SCHEDULE
  int cycle;
  int window_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cycle <= 0;
    else
      cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    win_done <= 1'b0;
    if (rst_n && cycle % 256 == 100 && window_count < NUM_WINDOWS) begin
      load_window(window_count);
      win_done <= 1'b1;
      win_slot <= 2'(window_count % 4);
      win_bf_number <= 16'(1000 + 2 * window_count);
      win_ratio <= 1'(window_count % 3 == 0);
      for (int e = 0; e < 8; e++)
        win_length[12*e +: 12] <= segment_length[window_count][e];
      window_count <= window_count + 1;
    end
  end

  initial window_count = 0;

  // DUT: FRAMER
  logic        fh_tx_valid, fh_tx_ready, fh_tx_frame_start, fh_tx_frame_end;
  logic [2:0]  fh_tx_count;
  logic [95:0] fh_tx_words;
  logic        frame_launched;

  fhc_framer framer (
    .clk, .rst_n,
    .win_done, .win_slot, .win_length, .win_bf_number, .win_ratio,
    .smooth_rd_en, .smooth_rd_addr, .smooth_rd_data,
    .launch_offset(10'd32),
    .mac_dst(48'h020000000002), .mac_src(48'h020000000001),
    .fh_tx_valid, .fh_tx_ready, .fh_tx_count, .fh_tx_words, .fh_tx_frame_start, .fh_tx_frame_end,
    .frame_launched
  );

  // LINK MODEL
  // The TX FIFO holds 16 entries and the link drains 781.25 words per 256 cycles. A frame
  // starts on the link once 12 entries or all of it are queued, and must never run dry.
  int unsigned tx_queue [$];            // words, bit 24 marks a frame start, bit 25 an end
  int          tx_entries;
  int          link_credit;             // in 1/1024 words
  bit          link_in_frame;
  int          underruns = 0;
  int unsigned link_words [$];
  int          frame_word_count;

  assign fh_tx_ready = tx_entries < 16;

  always @(posedge clk) begin
    if (rst_n) begin
      if (fh_tx_valid && fh_tx_ready) begin
        for (int i = 0; i < int'(fh_tx_count); i++) begin
          int unsigned word;
          word = fh_tx_words[95-24*i -: 24];
          if (i == 0 && fh_tx_frame_start)
            word |= 1 << 24;
          if (i == int'(fh_tx_count) - 1 && fh_tx_frame_end)
            word |= 1 << 25;
          tx_queue.push_back(word);
        end
        tx_entries++;
      end

      link_credit += 3125;              // 781.25 / 256 words per cycle, in 1/1024
      while (link_credit >= 1024) begin
        link_credit -= 1024;
        if (!link_in_frame) begin
          int queued_ends;
          queued_ends = 0;
          foreach (tx_queue[i])
            if (tx_queue[i][25]) queued_ends++;
          if (tx_queue.size() != 0 && (tx_queue.size() >= 48 || queued_ends != 0))
            link_in_frame = 1;
        end
        if (link_in_frame) begin
          if (tx_queue.size() == 0) begin
            underruns++;
          end else begin
            int unsigned word;
            word = tx_queue.pop_front();
            link_words.push_back(word);
            if (word[25])
              link_in_frame = 0;
          end
        end
      end
      tx_entries = (tx_queue.size() + 3) / 4;
    end
  end

  // FRAME CHECK AGAINST THE FORMAT
  logic [7:0] frame_bytes [$];
  int         frames_seen = 0;
  int         format_errors = 0;

  function automatic void expected_frame(int w, ref logic [7:0] bytes [$]);
    logic [143:0] meta;
    logic [95:0]  lengths;
    logic [15:0]  header_crc;
    logic [31:0]  crc;
    bytes = {};
    for (int i = 0; i < 7; i++) bytes.push_back(8'h55);
    bytes.push_back(8'hD5);
    for (int i = 0; i < 6; i++) bytes.push_back(i == 0 ? 8'h02 : (i == 5 ? 8'h02 : 8'h00));
    for (int i = 0; i < 6; i++) bytes.push_back(i == 0 ? 8'h02 : (i == 5 ? 8'h01 : 8'h00));
    bytes.push_back(8'h88);
    bytes.push_back(8'hB5);
    for (int e = 0; e < 8; e++)
      lengths[95-12*e -: 12] = segment_length[w][e];
    meta = {16'(w), 16'(1000 + 2 * w), 8'd2, 7'd0, 1'(w % 3 == 0), lengths};
    for (int i = 0; i < 18; i++) bytes.push_back(meta[143-8*i -: 8]);
    header_crc = crc16_meta(meta);
    bytes.push_back(header_crc[15:8]);
    bytes.push_back(header_crc[7:0]);
    for (int e = 0; e < 8; e++) begin
      int length;
      length = int'(segment_length[w][e]);
      for (int i = 0; i < (length + 7) / 8; i++) begin
        logic [7:0] value;
        value = segment_byte[w][e][i];
        if (8 * i + 8 > length)
          value &= 8'hFF << (8 * i + 8 - length);
        bytes.push_back(value);
      end
    end
    crc = 32'hFFFFFFFF;
    for (int i = 8; i < bytes.size(); i++)
      crc = crc32_byte(crc, bytes[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) bytes.push_back(crc[8*i +: 8]);
  endfunction

  // The link words are checked and then handed to the RX side.
  int unsigned rx_queue [$];
  int          link_checked = 0;

  always @(posedge clk) begin
    while (link_checked < link_words.size()) begin
      int unsigned word;
      word = link_words[link_checked];
      link_checked++;
      if (word[24])
        frame_bytes = {};
      for (int b = 0; b < 3; b++)
        frame_bytes.push_back(word[23-8*b -: 8]);
      if (word[25]) begin
        logic [7:0] expected [$];
        expected_frame(frames_seen, expected);
        while (frame_bytes.size() > expected.size() && frame_bytes[$] == 8'd0)
          void'(frame_bytes.pop_back());
        if (frame_bytes.size() != expected.size()) begin
          $display("frame %0d: %0d bytes, expected %0d", frames_seen, frame_bytes.size(), expected.size());
          format_errors++;
        end else begin
          foreach (expected[i])
            if (frame_bytes[i] !== expected[i]) begin
              if (format_errors < 10)
                $display("frame %0d byte %0d: %h, expected %h", frames_seen, i, frame_bytes[i], expected[i]);
              format_errors++;
            end
        end
        frames_seen++;
      end
      rx_queue.push_back(word);
    end
  end

  // RX SIDE WITH IMPAIRMENTS
  // Entries of 1 to 4 words, never spanning two frames, faster than the link on average.
  // As in the link half, the start flag marks the first word of every frame and nothing else.
  logic        fh_rx_valid, fh_rx_start;
  logic [2:0]  fh_rx_count;
  logic [95:0] fh_rx_words;
  int          rx_frame = -1;
  int          rx_word_in_frame;
  bit          rx_skip;

  always @(posedge clk) begin
    fh_rx_valid <= 1'b0;
    fh_rx_start <= 1'b0;
    if (rst_n && rx_queue.size() != 0 && ($urandom % 16) != 0) begin
      int want, taken;
      logic [95:0] words;
      logic start;
      want = ($urandom % 4 == 0) ? 1 + $urandom % 4 : 4;
      taken = 0;
      words = {$urandom, $urandom, $urandom};   // stale words past the count
      start = 1'b0;
      while (taken < want && rx_queue.size() != 0) begin
        int unsigned word;
        word = rx_queue[0];
        if (word[24] && taken != 0)
          break;
        void'(rx_queue.pop_front());
        if (word[24]) begin
          rx_frame++;
          rx_word_in_frame = 0;
          rx_skip = rx_frame == DROP_WINDOW;
          start = 1'b1;
        end
        if (rx_frame == FCS_WINDOW && word[25])
          word ^= 24'hFFFFFF;
        if (rx_frame == HEADER_WINDOW && rx_word_in_frame == 11)
          word ^= 24'h000100;
        if (rx_frame == TRUNCATE_WINDOW && rx_word_in_frame >= 40)
          rx_skip = 1;
        rx_word_in_frame++;
        if (!rx_skip) begin
          words[95-24*taken -: 24] = word[23:0];
          taken++;
        end
        if (word[25])
          break;
      end
      if (taken != 0) begin
        fh_rx_valid <= 1'b1;
        fh_rx_start <= start;
        fh_rx_count <= 3'(taken);
        fh_rx_words <= words;
      end
    end
  end

  // DOWNLINK TIMING MODEL
  // Playout of BF 1000 + 2w at 700 cycles after the SFD of window w's frame, so frames are
  // never late, except LATE_WINDOW: from its last word cycles_until its commit the counter runs
  // five BFs ahead.
  logic [15:0] core_time;
  logic        dl_acquire;
  logic [15:0] dl_acquire_window;
  logic [8:0]  dl_acquire_bf_number;
  logic        dl_acquired;
  logic [15:0] dl_next_bf_number;
  logic [15:0] dl_cycles_to_next;
  int          playout_base;            // playout cycle of BF 1000
  int          sfd_cycles [$];

  assign core_time = 16'(cycle);

  always_comb begin
    int next_bf, cycles_until;
    dl_acquired = 1'b0;
    dl_next_bf_number = '0;
    dl_cycles_to_next = '0;
    if (playout_base > 0) begin
      int base;
      base = playout_base;
      next_bf = 1000 + (cycle >= base ? (cycle - base) / 128 + 1 : 0);
      cycles_until = base + 128 * (next_bf - 1000) - cycle;
      if (deframer.verdict_used != 0 && deframer.verdict[127:112] == 16'(1000 + 2 * LATE_WINDOW))
        next_bf += 5;
      dl_acquired = 1'b1;
      dl_next_bf_number = 16'(next_bf);
      dl_cycles_to_next = 16'(cycles_until);
    end
  end

  // DUT: DEFRAMER
  logic        dfr_wr_en, dfr_commit;
  logic [2:0]  dfr_wr_engine;
  logic [7:0]  dfr_wr_addr;
  logic [71:0] dfr_wr_data;
  logic        dfr_wr2_en;
  logic [2:0]  dfr_wr2_engine;
  logic [1:0]  dfr_wr2_slot;
  logic [71:0] dfr_wr2_data;
  logic [1:0]  dfr_commit_slot;
  logic [15:0] dfr_commit_bf_number;
  logic [95:0] dfr_commit_length;
  logic        dfr_clear, dfr_slip;
  logic [1:0]  dfr_clear_slot;
  logic        good_frame;
  logic [15:0] good_frame_sfd_time, good_frame_bf_number;
  logic        fcs_error, header_error, sequence_gap, late_frame, frame_received, buffer_overflow;

  fhc_deframer deframer (
    .clk, .rst_n, .core_time,
    .fh_rx_valid, .fh_rx_count, .fh_rx_words, .fh_rx_start, .fh_rx_link_up(1'b1),
    .dfr_wr_en, .dfr_wr_engine, .dfr_wr_addr, .dfr_wr_data,
    .dfr_wr2_en, .dfr_wr2_engine, .dfr_wr2_slot, .dfr_wr2_data,
    .dfr_commit, .dfr_commit_slot, .dfr_commit_bf_number, .dfr_commit_length, .dfr_clear, .dfr_clear_slot, .dfr_slip,
    .dl_acquire, .dl_acquire_window, .dl_acquire_bf_number,
    .dl_acquired, .dl_next_bf_number, .dl_cycles_to_next,
    .good_frame, .good_frame_sfd_time, .good_frame_bf_number,
    .fcs_error, .header_error, .sequence_gap, .late_frame, .frame_received, .buffer_overflow
  );

  // The first good frame acquires, with dl_acquired from the next cycle.
  assign dl_acquire = good_frame && playout_base == 0;
  assign dl_acquire_window = good_frame_sfd_time - 16'd64;
  assign dl_acquire_bf_number = good_frame_bf_number[8:0];

  always @(posedge clk) begin
    if (good_frame && playout_base == 0)
      playout_base <= int'(good_frame_sfd_time) + 700 - 128 * (int'(good_frame_bf_number) - 1000);
  end

  // DECOMPRESSOR BUFFERS
  logic [71:0] buffer [8][4][64];
  int commits = 0, commit_errors = 0;
  int count_fcs = 0, count_header = 0, count_gap = 0, count_late = 0, count_good = 0;
  int count_overflow = 0;
  bit committed [NUM_WINDOWS];

  always @(posedge clk) begin
    if (dfr_wr_en)
      buffer[dfr_wr_engine][dfr_wr_addr[7:6]][dfr_wr_addr[5:0]] <= dfr_wr_data;
    if (dfr_wr2_en) begin
      buffer[dfr_wr2_engine][dfr_wr2_slot][0] <= dfr_wr2_data;
      if (dfr_wr_en && dfr_wr_engine == dfr_wr2_engine) begin
        $display("FAIL: both write ports on engine %0d in one cycle", dfr_wr_engine);
        $finish;
      end
    end
    count_fcs += int'(fcs_error);
    count_header += int'(header_error);
    count_gap += int'(sequence_gap);
    count_late += int'(late_frame);
    count_good += int'(good_frame);
    count_overflow += int'(buffer_overflow);
    if (dfr_commit) begin
      int w;
      w = (int'(dfr_commit_bf_number) - 1000) / 2;
      commits++;
      committed[w] = 1;
      if (dfr_commit_slot != 2'(w % 4))
        commit_errors++;
      for (int e = 0; e < 8; e++) begin
        int length;
        length = int'(segment_length[w][e]);
        if (dfr_commit_length[12*e +: 12] != segment_length[w][e])
          commit_errors++;
        for (int i = 0; i < (length + 7) / 8; i++) begin
          logic [7:0] value, got;
          value = segment_byte[w][e][i];
          if (8 * i + 8 > length)
            value &= 8'hFF << (8 * i + 8 - length);
          got = buffer[e][w % 4][i / 9][71 - 8 * (i % 9) -: 8];
          if (got !== value) begin
            if (commit_errors < 30)
              $display("window %0d engine %0d byte %0d: %h, expected %h", w, e, i, got, value);
            commit_errors++;
          end
        end
      end
    end
  end

  // RUN
  initial begin
    int failures;
    failures = 0;
    playout_base = 0;
    if (crc32_word96(32'hFFFFFFFF, {"123456789", 24'd0}) == 32'd0) failures++;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (256 * (NUM_WINDOWS + 4)) @(posedge clk);

    $display("frames on link %0d, format errors %0d, underruns %0d", frames_seen, format_errors, underruns);
    $display("commits %0d, commit errors %0d, good %0d, fcs %0d, header %0d, gap %0d, late %0d, overflow %0d",
             commits, commit_errors, count_good, count_fcs, count_header, count_gap, count_late, count_overflow);
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      bit expect_commit;
      expect_commit = !(w == DROP_WINDOW || w == FCS_WINDOW || w == HEADER_WINDOW ||
                        w == LATE_WINDOW || w == TRUNCATE_WINDOW) &&
                      w < NUM_WINDOWS - 1;
      if (w < NUM_WINDOWS - 1 && committed[w] != expect_commit) begin
        $display("window %0d committed %0d, expected %0d", w, committed[w], expect_commit);
        failures++;
      end
    end
    if (frames_seen != NUM_WINDOWS) failures++;
    if (format_errors != 0) failures++;
    if (underruns != 0) failures++;
    if (commit_errors != 0) failures++;
    if (count_fcs != 1) failures++;
    if (count_header != 2) failures++;  // the metadata bit and the cut frame
    if (count_gap != 5) failures++;     // after each lost, corrupt, late or cut frame
    if (count_late != 1) failures++;
    if (count_overflow != 0) failures++;
    if (failures == 0)
      $display("PASS tb_frame_loopback");
    else
      $display("FAIL tb_frame_loopback: %0d checks failed", failures);
    $finish;
  end

endmodule
