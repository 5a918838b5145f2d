// Deframer on the model's fronthaul RX words, checked against its counters and the frames.
module tb_deframer_vectors;
  import fhc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // VECTORS
  // Frames are found by their length fields. Idle words sit between them.
  string vectors;
  int    frame_start_word [$];
  int    frame_words [$];
  logic [23:0] words [$];

  task automatic load_vectors();
    int file, code;
    logic [23:0] word;
    int i;
    file = $fopen({vectors, "/fh_rx_words.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/fh_rx_words.txt", vectors);
    while ($fscanf(file, "%h", word) == 1)
      words.push_back(word);
    $fclose(file);
    i = 0;
    while (i < words.size()) begin
      if (words[i] == 24'h555555 && i + 14 <= words.size()) begin
        logic [7:0] header [42];
        int length;
        for (int b = 0; b < 42; b++)
          header[b] = words[i + b / 3][23 - 8 * (b % 3) -: 8];
        length = 46;
        for (int e = 0; e < 8; e++) begin
          logic [95:0] field;
          for (int b = 0; b < 12; b++)
            field[95 - 8 * b -: 8] = header[28 + b];
          length += (int'(field[95 - 12 * e -: 12]) + 7) / 8;
        end
        frame_start_word.push_back(i);
        frame_words.push_back((length + 2) / 3);
        i += (length + 2) / 3;
      end else begin
        i++;
      end
    end
  endtask

  function automatic logic [7:0] frame_byte(int frame, int index);
    return words[frame_start_word[frame] + index / 3][23 - 8 * (index % 3) -: 8];
  endfunction

  // DRIVE
  // Frame f enters at the core cycle of its first word, in entries of one to four words.
  logic        fh_rx_valid = 1'b0, fh_rx_start = 1'b0;
  logic [2:0]  fh_rx_count = '0;
  logic [95:0] fh_rx_words = '0;
  int          cycle = 0;
  logic [15:0] core_time;
  int          last_word_cycle [int];

  assign core_time = 16'(cycle);

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "no +vectors= directory");
    load_vectors();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    void'($value$plusargs("burst_frames=%d", burst_frames));
    flood = $test$plusargs("flood");
    if ($value$plusargs("paced_ppm=%f", paced_ppm))
      drive_paced();
    else if (flood)
      drive_flood();
    else for (int f = 0; f < frame_start_word.size(); f++) begin
      int sent, start_cycle;
      start_cycle = 100 + (frame_start_word[f] * 256) / 781;
      while (cycle < start_cycle) @(negedge clk);
      sent = 0;
      while (sent < frame_words[f]) begin
        int take;
        take = ($urandom % 4 == 0) ? 1 + $urandom % 4 : 4;
        if (take > frame_words[f] - sent) take = frame_words[f] - sent;
        fh_rx_valid = 1'b1;
        fh_rx_start = sent == 0;
        fh_rx_count = 3'(take);
        fh_rx_words = {$urandom, $urandom, $urandom};     // stale words past the count
        for (int k = 0; k < take; k++)
          fh_rx_words[95 - 24 * k -: 24] = words[frame_start_word[f] + sent + k];
        sent += take;
        if (sent == frame_words[f]) last_word_cycle[f] = cycle;
        @(negedge clk);
        fh_rx_valid = 1'b0;
        fh_rx_start = 1'b0;
        if ($urandom % 16 == 0) @(negedge clk);
      end
    end
    repeat (600) @(negedge clk);
    finish_run();
  end

  // With +paced_ppm the words arrive at the link rate, that many ppm fast, and an entry
  // takes the words that have arrived, up to four, as the RX bridge delivers them.
  real paced_ppm;

  // With +burst_frames only the first frames are paced, back to back, and the rest follow
  // on their own schedule, each at the link rate from its place in the file.
  int  burst_frames = 0;
  bit  flood;

  task automatic drive_paced();
    real words_per_cycle;
    words_per_cycle = 781.25 / 256.0 * (1.0 + paced_ppm * 1.0e-6);
    for (int f = 0; f < frame_start_word.size(); f++) begin
      int sent;
      if (burst_frames > 0 && f == burst_frames) begin
        drive_scheduled(f);
        break;
      end
      sent = 0;
      while (sent < frame_words[f]) begin
        int arrived, take;
        arrived = int'($floor((cycle - 100) * words_per_cycle)) - frame_start_word[f] - sent;
        take = arrived > 4 ? 4 : arrived;
        if (take > frame_words[f] - sent) take = frame_words[f] - sent;
        if (take > 0) begin
          fh_rx_valid = 1'b1;
          fh_rx_start = sent == 0;
          fh_rx_count = 3'(take);
          fh_rx_words = {$urandom, $urandom, $urandom};
          for (int k = 0; k < take; k++)
            fh_rx_words[95 - 24 * k -: 24] = words[frame_start_word[f] + sent + k];
          sent += take;
          if (sent == frame_words[f]) last_word_cycle[f] = cycle;
        end
        @(negedge clk);
        fh_rx_valid = 1'b0;
        fh_rx_start = 1'b0;
      end
    end
  endtask

  // Frames whose time has passed when the burst ends are not sent.
  int  frames_skipped = 0;
  bit  skipped [int];

  task automatic drive_scheduled(input int first);
    real words_per_cycle;
    words_per_cycle = 781.25 / 256.0;
    for (int f = first; f < frame_start_word.size(); f++) begin
      int sent, start_cycle;
      start_cycle = 100 + (frame_start_word[f] * 256) / 781;
      if (start_cycle < cycle) begin
        skipped[f] = 1;
        frames_skipped++;
        continue;
      end
      while (cycle < start_cycle) @(negedge clk);
      sent = 0;
      while (sent < frame_words[f]) begin
        int arrived, take;
        arrived = int'($floor((cycle - start_cycle) * words_per_cycle)) - sent;
        take = arrived > 4 ? 4 : arrived;
        if (take > frame_words[f] - sent) take = frame_words[f] - sent;
        if (take > 0) begin
          fh_rx_valid = 1'b1;
          fh_rx_start = sent == 0;
          fh_rx_count = 3'(take);
          fh_rx_words = {$urandom, $urandom, $urandom};
          for (int k = 0; k < take; k++)
            fh_rx_words[95 - 24 * k -: 24] = words[frame_start_word[f] + sent + k];
          sent += take;
          if (sent == frame_words[f]) last_word_cycle[f] = cycle;
        end
        @(negedge clk);
        fh_rx_valid = 1'b0;
        fh_rx_start = 1'b0;
      end
    end
  endtask

  // With +flood the first frames come back to back as an entry of one to four words every
  // cycle. Short entries leave words in the pack at a frame's end, and the input queue
  // stalls a cycle at the next frame start, so a stall at each of five frame starts with no
  // idle cycle between them overflows the queue.
  task automatic drive_flood();
    for (int f = 0; f < burst_frames; f++) begin
      int sent;
      sent = 0;
      while (sent < frame_words[f]) begin
        int take;
        take = 1 + $urandom % 4;
        if (take > frame_words[f] - sent) take = frame_words[f] - sent;
        fh_rx_valid = 1'b1;
        fh_rx_start = sent == 0;
        fh_rx_count = 3'(take);
        fh_rx_words = {$urandom, $urandom, $urandom};
        for (int k = 0; k < take; k++)
          fh_rx_words[95 - 24 * k -: 24] = words[frame_start_word[f] + sent + k];
        sent += take;
        if (sent == frame_words[f]) last_word_cycle[f] = cycle;
        @(negedge clk);
      end
    end
    fh_rx_valid = 1'b0;
    fh_rx_start = 1'b0;
    drive_scheduled(burst_frames);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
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
    .dl_acquire(1'b0), .dl_acquire_window(16'd0), .dl_acquire_bf_number(9'd0),
    .dl_acquired(1'b0), .dl_next_bf_number(16'd0), .dl_cycles_to_next(16'd0),
    .good_frame, .good_frame_sfd_time, .good_frame_bf_number,
    .fcs_error, .header_error, .sequence_gap, .late_frame, .frame_received, .buffer_overflow
  );

  // CHECK
  logic [71:0] buffer [8][4][64];
  int commits = 0, fcs = 0, headers = 0, gaps = 0, overflows = 0, content_errors = 0;
  int frame_of_bf [int];
  int max_queued = 0;                   // segment queue entries
  int max_lag = 0;                      // cycles from a frame's last word to its commit
  int lag_limit = 1000000;
  int input_losses = 0, segment_losses = 0;
  int last_committed = -1, expected_gaps = 0, first_missed_after_burst = -1;
  bit committed [int];

  initial begin
    wait (rst_n);
    for (int f = 0; f < frame_start_word.size(); f++)
      frame_of_bf[{frame_byte(f, 24), frame_byte(f, 25)}] = f;
  end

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
    fcs += int'(fcs_error);
    headers += int'(header_error);
    gaps += int'(sequence_gap);
    overflows += int'(buffer_overflow);
    input_losses += int'(deframer.input_overflow);
    segment_losses += int'(deframer.segment_overflow);
    if (deframer.segment_write_pointer - deframer.segment_head_pointer > 6'(max_queued))
      max_queued = int'(6'(deframer.segment_write_pointer - deframer.segment_head_pointer));
    if (dfr_commit) begin
      int f, position;
      commits++;
      f = frame_of_bf[int'(dfr_commit_bf_number)];
      committed[f] = 1;
      if (last_committed >= 0 && f != last_committed + 1) expected_gaps++;
      last_committed = f;
      if (last_word_cycle.exists(f) && cycle - last_word_cycle[f] > max_lag)
        max_lag = cycle - last_word_cycle[f];
      position = 42;
      for (int e = 0; e < 8; e++) begin
        int length;
        length = (int'(dfr_commit_length[12 * e +: 12]) + 7) / 8;
        for (int i = 0; i < length; i++)
          if (buffer[e][dfr_commit_slot][i / 9][71 - 8 * (i % 9) -: 8] !== frame_byte(f, position + i)) begin
            if (content_errors < 5)
              $display("BF %0d engine %0d byte %0d differs", dfr_commit_bf_number, e, i);
            content_errors++;
          end
        position += length;
      end
    end
  end

  task automatic finish_run();
    int file, want_commits, want_fcs, want_headers, want_gaps, want_missing;
    file = $fopen({vectors, "/dl_counters.txt"}, "r");
    if (file == 0 || $fscanf(file, "%h %h %h %h %h", want_commits, want_fcs, want_headers,
                             want_gaps, want_missing) != 5)
      $fatal(1, "cannot read %s/dl_counters.txt", vectors);
    void'($value$plusargs("lag_limit=%d", lag_limit));
    $display("%s: %0d frames, commits %0d/%0d, fcs %0d/%0d, header %0d/%0d, gaps %0d/%0d, content errors %0d, overflow %0d",
             vectors, frame_start_word.size(), commits, want_commits, fcs, want_fcs, headers,
             want_headers, gaps, want_gaps, content_errors, overflows);
    $display("segment queue at most %0d entries, commit at most %0d cycles after the last word (limit %0d)",
             max_queued, max_lag, lag_limit);
    if (burst_frames > 0) begin
      // Frames that lost a write are given up as header errors, every other frame commits,
      // and so does every frame after the burst.
      for (int f = burst_frames; f < frame_start_word.size(); f++)
        if (!committed.exists(f) && !skipped.exists(f) && first_missed_after_burst < 0) first_missed_after_burst = f;
      $display("burst of %0d frames: %0d input and %0d segment queue losses, %0d frames given up, %0d not sent, gaps %0d/%0d, first frame after the burst not committed %0d",
               burst_frames, input_losses, segment_losses, headers, frames_skipped, gaps, expected_gaps, first_missed_after_burst);
      if (commits + headers + frames_skipped == frame_start_word.size() && fcs == 0 && headers > 0 && gaps == expected_gaps &&
          content_errors == 0 && overflows == input_losses + segment_losses &&
          (flood ? input_losses > 0 : segment_losses > 0) && first_missed_after_burst < 0)
        $display("PASS tb_deframer_vectors");
      else
        $display("FAIL tb_deframer_vectors");
    end else if (commits == want_commits && fcs == want_fcs && headers == want_headers && gaps == want_gaps &&
        content_errors == 0 && overflows == 0 && commits != 0 && max_lag <= lag_limit)
      $display("PASS tb_deframer_vectors");
    else
      $display("FAIL tb_deframer_vectors");
    $finish;
  endtask

endmodule
