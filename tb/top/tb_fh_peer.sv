// Fronthaul peer model: frame checker on fh TX, loopback or scripted frames on fh RX.
`timescale 1ns / 1fs
module tb_fh_peer #(
  parameter int MAX_FRAMES = 1100
) (
  // FRONTHAUL TX LINK (FROM THE CHIP)
  input  logic        tx_clk,
  input  logic [23:0] tx_word,

  // FRONTHAUL RX LINK (TOWARD THE CHIP)
  output logic        link_clk,
  output logic [23:0] link_word,

  input  logic        start,
  input  realtime     first_frame_time,   // scripted mode: reference time of frame 0
  input  logic        stop_clock
);
  import tb_pkg::*;

  // SETTINGS
  real     ppm = 0.0;
  real     ppm_limit = 100.0;
  bit      scripted = 0;
  int      lost_bfn = -1;          // loopback drops the frame of this window
  int      corrupt_bfn = -1;       // loopback inverts the last FCS byte of this window
  int      lead_in_frames = 2;     // scripted mode: discard frames before frame 0
  int      compare_count = MAX_FRAMES;
  realtime case_start_time = 0;    // frames before it belong to no case BF
  int      forward_first_bfn = -1;  // loopback forwards windows from this BF number
  int      forward_windows = 0;
  realtime forward_after_time = 0;
  real     timing_ppm = 0.0;       // scripted mode: frame timing offset of a peer that is not syntonized
  int      early_frame = -1;       // scripted mode: this frame of the case goes early_cycles early,
  int      early_cycles = 0;       // or right after the previous frame if that ends later
  realtime early_sfd_time = 0;
  bit      idle_pattern = 0;       // scripted mode: lead-in frames carry idle words in their data
  bit      split_sfd = 0;          // scripted mode: frames start at counter positions 3 and 2 in turn
  int      burst_from = -1;        // scripted mode: this frame of the case and the next go back to back,
  int      burst_windows = 0;      // burst_windows frames in all, on a link clock burst_ppm fast
  real     burst_ppm = 0.0;
  bit      bursting = 0;

  // SCHEDULE STEPS (SCRIPTED MODE)
  // From frame step_from of the case, every step_every frames, step_count frames come
  // step_cycles late and the frames after them keep the new schedule. The frame right after
  // step r comes step_next[r] cycles off the new schedule, or right after the late frame if
  // that ends later.
  localparam int MAX_STEPS = 64;
  int      step_from = -1;
  int      step_every = 8;
  int      step_count = 0;
  int      step_cycles = 0;
  int      step_next [MAX_STEPS];

  // LINK RECORD
  // Frames late against a window go back to back until they have caught up, and their
  // gaps can then miss counter position 0 for many windows.
  int      position0_run = 0;         // words since the last position-0 idle
  int      position0_longest = 0;
  int      two_idle_gaps [4] = '{0, 0, 0, 0};   // by the counter position of the first idle word

  // EXPECTED UPLINK FRAMES
  logic [7:0] expected [MAX_FRAMES][MAX_FRAME_BYTES];
  int         expected_length [MAX_FRAMES];
  int         expected_frames = 0;
  int         first_bfn = -1;

  // RESULTS
  int         frames_seen = 0;
  int         frames_checked = 0;
  int         frames_skipped = 0;
  int         tx_error_words = 0;
  int         sequence_base = 0;
  bit         ul_done = 0;
  bit         started = 0;
  realtime    tx_sfd_time [BF_PER_RADIO_FRAME];
  bit         tx_sfd_seen [BF_PER_RADIO_FRAME];
  realtime    rx_sfd_time [BF_PER_RADIO_FRAME];
  int         last_tx_bfn = -1;
  int         header_bfn = -1;      // BF number of the latest frame header on fh TX
  bit         tolerate_bad_frames = 0;
  int         bad_frames = 0;
  int         capped_segments = 0;
  int         max_segment = 0;
  int         discard_frames = 0;
  int         short_gaps = 0;
  realtime    last_start_time = 0;
  realtime    min_spacing = 1.0e12;    // SFD spacing less the change of start delay
  realtime    max_spacing = 0;
  int         spacing_count = 0;
  int         delay_changes = 0;       // spacings across a change of start delay

  // UPLINK HOLD
  // From frame hold_from of the file every frame must be a discard window, whatever its
  // BF number, until the frame of resume_bfn, from which the comparison goes on at that
  // frame of the file. Sequence numbers must still count up by one.
  int         hold_from = -1;
  int         resume_bfn = -1;
  bit         holding = 0;
  bit         resumed = 0;
  int         held_frames = 0;
  int         last_sequence = -1;

  // MISSING FRAMES
  // With allow_missing a frame is compared with the file frame of its BF number, so the
  // frames that the chip drops leave gaps, which are counted. A later frame must still
  // carry the sequence number of its place in the case.
  bit         allow_missing = 0;
  int         missing_frames = 0;
  int         last_missing_bfn = -1;

  // MAC ADDRESSES
  // Frames whose SFD leaves before mac_old_until carry the addresses of the file, frames
  // after mac_new_from carry mac_new, and frames in between are checked by their FCS only.
  realtime    mac_old_until = 1.0e18;
  realtime    mac_new_from = 1.0e18;
  logic [7:0] mac_new [12];
  int         mac_new_frames = 0;
  int         mac_transition_frames = 0;

  // SEGMENT LENGTHS OF EVERY FRAME, AT ITS HEADER
  int         headers_seen = 0;
  int         header_lengths [512][8];
  int         header_sequence [512];

  // FH RX CUT
  // A link clock that stops for more than four words cuts the frame being sent, and the
  // frames that began to arrive before the clock returned are dropped, as by a peer whose
  // link went down.
  int         delay_bfn = -1;        // loopback holds the frame of this window back
  int         delay_words = 0;
  int         delay_count = 0;
  int         frames_cut = 0;
  int         cut_bfn = -1;
  realtime    last_edge_time = 0;

  task automatic load_expected(input string path);
    int fd, length;
    logic [7:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    expected_frames = 0;
    while ($fscanf(fd, "%h", length) == 1) begin
      if (length > MAX_FRAME_BYTES || expected_frames == MAX_FRAMES) begin
        fail($sformatf("ul_frames.txt: frame %0d of %0d bytes does not fit", expected_frames, length));
        break;
      end
      for (int i = 0; i < length; i++) begin
        if ($fscanf(fd, "%h", value) != 1) fail("ul_frames.txt: short line");
        expected[expected_frames][i] = value;
      end
      expected_length[expected_frames] = length;
      expected_frames++;
    end
    $fclose(fd);
    if (expected_frames == 0) fail("ul_frames.txt: no frames");
    else first_bfn = {expected[0][24], expected[0][25]};
  endtask

  // RECEIVE FH TX
  logic        restart = 0;
  logic        aligned;
  logic [23:0] rx_word;
  logic [1:0]  rx_counter;
  int          alignments;
  int          bad_idles = 0;
  int          idle_run = 0;
  bit          in_frame = 0;
  int          frame_bytes = 0;
  int          frame_words_left = 0;   // words that the start word still announces
  int          announced_words = 0;
  int          frame_total = 0;
  logic [7:0]  frame [MAX_FRAME_BYTES];
  realtime     frame_time;
  realtime     spacing;
  realtime     start_delay;
  realtime     last_start_delay = 0;

  // Frames waiting for loopback, as words
  logic [23:0] queue_words [64][800];
  int          queue_count [64];
  int          queue_bytes [64];
  bit          queue_decided [64];
  bit          queue_forward [64];
  bit          queue_complete [64];
  realtime     queue_start_time [64];
  int          queue_head = 0;
  int          queue_tail = 0;
  int          rx_slot = 0;
  realtime     last_frame_time = 0;

  tb_link_rx #(.LANES(FH_LANES)) receiver (
    .clk(tx_clk), .restart(restart), .word(tx_word), .aligned(aligned),
    .aligned_word(rx_word), .counter(rx_counter), .alignments(alignments)
  );

  function automatic bit forwarded(input int bfn);
    return forward_first_bfn >= 0 && frame_time > forward_after_time
           && (bfn - forward_first_bfn + BF_PER_RADIO_FRAME) % BF_PER_RADIO_FRAME < 2 * forward_windows;
  endfunction

  function automatic int segment_bytes(input int engine);
    logic [95:0] packed_lengths;
    for (int i = 0; i < 12; i++) packed_lengths[95 - 8*i -: 8] = frame[28 + i];
    return (packed_lengths[95 - 12*engine -: 12] + 7) / 8;
  endfunction

  function automatic int segment_length(input int engine);
    logic [95:0] packed_lengths;
    for (int i = 0; i < 12; i++) packed_lengths[95 - 8*i -: 8] = frame[28 + i];
    return packed_lengths[95 - 12*engine -: 12];
  endfunction

  // START DELAY
  // Core cycles from a frame's first TX FIFO entry to the cycle that lets its start word
  // go, by the start rule of the TX link half. A discard window is queued whole 18 cycles
  // after its first entry, and its end crosses one link word sooner than the level does.
  // Any other frame waits for its 13th entry, which the framer packs from 12-byte entries
  // out of pieces of up to 18 bytes, taking a piece only while it holds fewer than 12 bytes.
  function automatic realtime frame_start_delay(input bit discard_window);
    // A fixed array rather than a queue, because Icarus crashes on the queue here
    int pieces [160];
    int count, left, fill, taken, cycle, entries;
    if (discard_window) return (18.0 - LINK_PERIOD / CORE_PERIOD) * CORE_PERIOD;
    pieces[0] = 18;
    pieces[1] = 18;
    pieces[2] = 6;
    count = 3;
    for (int e = 0; e < 8; e++) begin
      left = segment_bytes(e);
      while (left > 18) begin
        pieces[count] = 18;
        count++;
        left -= 18;
      end
      pieces[count] = left;
      count++;
    end
    fill = 0;
    taken = 0;
    entries = 0;
    for (cycle = 0; cycle < 64; cycle++) begin
      if (fill < 12 && taken < count) begin
        fill += pieces[taken];
        taken++;
      end
      if (fill >= 12) begin
        fill -= 12;
        entries++;
        if (entries == 13) break;
      end
    end
    if (entries < 13) fail($sformatf("fh TX frame of %0d bytes is not a discard window and has fewer than 13 entries", frame_total));
    return cycle * CORE_PERIOD;
  endfunction

  task automatic note_spacing();
    spacing = frame_time - last_frame_time - (start_delay - last_start_delay);
    if (spacing < min_spacing) min_spacing = spacing;
    if (spacing > max_spacing) max_spacing = spacing;
    spacing_count++;
    if (start_delay != last_start_delay) delay_changes++;
  endtask

  task automatic check_frame();
    logic [15:0] header_crc;
    logic [31:0] fcs;
    int bfn, sequence_number, index, length, position;
    bit discard, matched;
    header_crc = 16'hFFFF;
    fcs = 32'hFFFFFFFF;
    discard = 1;
    matched = 1;

    for (int i = 22; i < 40; i++) header_crc = crc16_byte(header_crc, frame[i]);
    for (int i = 8; i < frame_total - 4; i++) fcs = crc32_byte(fcs, frame[i]);
    fcs ^= 32'hFFFFFFFF;
    // A frame cut by a deliberate reset or clock loss is counted, not failed
    if (tolerate_bad_frames && (frame[7] != 8'hD5 || header_crc != {frame[40], frame[41]}
        || fcs != {frame[frame_total-1], frame[frame_total-2], frame[frame_total-3], frame[frame_total-4]})) begin
      bad_frames++;
      return;
    end
    for (int i = 0; i < 7; i++) if (frame[i] != 8'h55) fail("fh TX preamble");
    if (frame[7] != 8'hD5) fail("fh TX SFD");
    if (header_crc != {frame[40], frame[41]}) fail($sformatf("fh TX header CRC %h", {frame[40], frame[41]}));
    if (fcs != {frame[frame_total-1], frame[frame_total-2], frame[frame_total-3], frame[frame_total-4]})
      fail("fh TX FCS");
    if (frame[26] != 8'd2) fail("fh TX BF count");
    if (frame[27] & 8'hFE) fail("fh TX reserved ratio bits");

    bfn = {frame[24], frame[25]};
    sequence_number = {frame[22], frame[23]};
    tx_sfd_time[bfn] = frame_time;
    tx_sfd_seen[bfn] = 1;
    last_tx_bfn = bfn;
    frames_seen++;

    index = 42;
    for (int e = 0; e < 8; e++) begin
      length = segment_length(e);
      if (length > SEGMENT_CAP_BITS) fail($sformatf("fh TX BF %0d engine %0d segment of %0d bits", bfn, e, length));
      if (length > max_segment) max_segment = length;
      if (length + 28 > SEGMENT_CAP_BITS) capped_segments++;
      if (length != 8 || frame[index] != 8'hCC) discard = 0;
      index += segment_bytes(e);
    end
    if (discard) discard_frames++;

    if (!started && first_bfn >= 0 && bfn == first_bfn && frame_time > case_start_time) begin
      started = 1;
      sequence_base = sequence_number;
    end
    if (!started) begin
      frames_skipped++;
      if (!discard) fail($sformatf("fh TX frame of BF %0d before the case is not a discard window", bfn));
      return;
    end
    if (hold_from >= 0 && last_sequence >= 0 && sequence_number != ((last_sequence + 1) & 16'hFFFF))
      fail($sformatf("fh TX frame of BF %0d: sequence number %0d after %0d", bfn, sequence_number, last_sequence));
    last_sequence = sequence_number;
    if (hold_from >= 0 && !holding && !resumed && frames_checked >= hold_from) holding = 1;
    if (holding) begin
      if (bfn != resume_bfn) begin
        held_frames++;
        start_delay = frame_start_delay(discard);
        note_spacing();
        last_frame_time = frame_time;
        last_start_delay = start_delay;
        if (!discard) fail($sformatf("fh TX frame of BF %0d during the hold is not a discard window", bfn));
        return;
      end
      frames_checked = (bfn - first_bfn + BF_PER_RADIO_FRAME) % BF_PER_RADIO_FRAME / 2;
      sequence_base = (sequence_number - frames_checked) & 16'hFFFF;
      holding = 0;
      resumed = 1;
    end
    if (allow_missing) begin
      position = (bfn - first_bfn + BF_PER_RADIO_FRAME) % BF_PER_RADIO_FRAME / 2;
      if (position > expected_frames) position = expected_frames;
      if (position < frames_checked) begin
        fail($sformatf("fh TX frame of BF %0d after frame %0d of the case", bfn, frames_checked - 1));
        return;
      end
      if (position > frames_checked) begin
        missing_frames += position - frames_checked;
        last_missing_bfn = bf_add(first_bfn, 2 * (position - 1));
        $display("[%0.1f ns] fh TX frames %0d to %0d of the case missing", $realtime, frames_checked, position - 1);
        frames_checked = position;
        if (frames_checked == expected_frames) ul_done = 1;
      end
    end
    if (frames_checked >= expected_frames || frames_checked >= compare_count) return;
    start_delay = frame_start_delay(discard);
    if (frames_checked > 0) note_spacing();
    last_frame_time = frame_time;
    last_start_delay = start_delay;

    if (frame_total != expected_length[frames_checked]) begin
      fail($sformatf("fh TX frame %0d (BF %0d): %0d bytes, expected %0d", frames_checked, bfn,
                     frame_total, expected_length[frames_checked]));
      matched = 0;
    end
    if (sequence_number != ((sequence_base + frames_checked) & 16'hFFFF))
      fail($sformatf("fh TX frame %0d: sequence number %0d, expected %0d", frames_checked,
                     sequence_number, (sequence_base + frames_checked) & 16'hFFFF));
    // Sequence, header CRC and FCS depend on where the case starts in the chip's own
    // sequence, so they are checked above against the frame itself.
    if (frame_time > mac_new_from) begin
      mac_new_frames++;
      for (int i = 0; i < 12; i++)
        if (frame[8 + i] != mac_new[i]) begin
          fail($sformatf("fh TX frame %0d (BF %0d) MAC byte %0d: got %h, expected %h from the registers",
                         frames_checked, bfn, i, frame[8 + i], mac_new[i]));
          break;
        end
    end else if (frame_time > mac_old_until) begin
      mac_transition_frames++;
    end
    for (int i = 0; matched && i < frame_total - 4; i++) begin
      if (i == 22 || i == 23 || i == 40 || i == 41) continue;
      if (i >= 8 && i < 20 && frame_time > mac_old_until) continue;
      if (frame[i] != expected[frames_checked][i]) begin
        fail($sformatf("fh TX frame %0d (BF %0d) byte %0d: got %h, expected %h", frames_checked,
                       bfn, i, frame[i], expected[frames_checked][i]));
        matched = 0;
      end
    end
    frames_checked++;
    if (frames_checked == expected_frames) ul_done = 1;
  endtask

  // A frame is the start word and exactly the words that it announces. Outside a frame,
  // all-zero and all-ones words are idle words and anything else is an error word.
  always @(posedge tx_clk) begin
    restart <= 0;
    if (!aligned && in_frame) begin
      // A realignment cuts the frame, which is not looped back
      in_frame = 0;
      queue_forward[rx_slot] = 0;
      queue_decided[rx_slot] = 1;
      queue_complete[rx_slot] = 1;
      if (tolerate_bad_frames) bad_frames++;
      else fail("fh TX frame cut by a realignment");
    end
    if (aligned && !restart) begin
      if (in_frame) begin
        for (int b = 0; b < 3; b++) begin
          if (frame_bytes < frame_total) frame[frame_bytes] = rx_word[23 - 8*b -: 8];
          else if (rx_word[23 - 8*b -: 8] != 0 && !tolerate_bad_frames) fail("fh TX bytes after the FCS are not zero");
          frame_bytes++;
        end
        if (queue_count[rx_slot] < 800) queue_words[rx_slot][queue_count[rx_slot]] = rx_word;
        queue_count[rx_slot]++;
        if (frame_bytes == 9) frame_time = $realtime - (2 + receiver.delay[0]) * LINK_PERIOD;
        if (frame_bytes == 42) begin
          frame_total = 46;
          for (int e = 0; e < 8; e++) frame_total += segment_bytes(e);
          if ((frame_total + 2) / 3 != announced_words && !tolerate_bad_frames)
            fail($sformatf("fh TX start word announces %0d words for a frame of %0d bytes", announced_words,
                           frame_total));
          // Frames from before the uplink was acquired carry no BF of the case and are
          // not looped back, as by a peer that is not up yet
          queue_bytes[rx_slot] = frame_total;
          queue_forward[rx_slot] = !scripted && forwarded({frame[24], frame[25]});
          queue_decided[rx_slot] = 1;
          for (int e = 0; e < 8; e++) header_lengths[headers_seen % 512][e] = segment_length(e);
          header_sequence[headers_seen % 512] = {frame[22], frame[23]};
          headers_seen++;
          header_bfn = {frame[24], frame[25]};
        end
        frame_words_left--;
        if (frame_words_left == 0) begin
          in_frame = 0;
          queue_complete[rx_slot] = 1;
          if (frame_bytes < 42) begin
            if (!tolerate_bad_frames) fail($sformatf("fh TX frame of %0d words", announced_words));
            else bad_frames++;
            if (!scripted) queue_forward[rx_slot] = 0;
            queue_decided[rx_slot] = 1;
          end else begin
            if (frame_bytes < frame_total) frame_total = frame_bytes;
            check_frame();
          end
        end
      end else if (rx_word == 24'hFFFFFF || rx_word == 24'h0) begin
        // An idle word in the wrong phase still separates frames, and eight of them in a
        // row restart the alignment, as after a reset of the chip's TX link half
        idle_run++;
        if (rx_word == ((rx_counter == 0) ? 24'hFFFFFF : 24'h0)) begin
          bad_idles = 0;
        end else begin
          bad_idles++;
          if (bad_idles == 8) begin
            restart <= 1;
            bad_idles = 0;
          end
        end
      end else if (fh_start_length(rx_word) > 0) begin
        if (frames_seen > 0 && idle_run < 2) begin
          short_gaps++;
          fail($sformatf("fh TX start word %0d idle words after the previous frame", idle_run));
        end
        if (rx_word != fh_start_word(fh_start_length(rx_word))) fail($sformatf("fh TX start word %h", rx_word));
        last_start_time = $realtime;
        idle_run = 0;
        bad_idles = 0;
        in_frame = 1;
        announced_words = fh_start_length(rx_word);
        frame_words_left = announced_words;
        frame_bytes = 0;
        frame_total = MAX_FRAME_BYTES;
        if (!scripted && queue_tail - queue_head >= 63) fail("fh peer loopback queue full");
        rx_slot = queue_tail % 64;
        if (!scripted) queue_tail++;
        queue_start_time[rx_slot] = $realtime;
        queue_count[rx_slot] = 0;
        queue_decided[rx_slot] = 0;
        queue_complete[rx_slot] = 0;
      end else begin
        tx_error_words++;
        bad_idles++;
        idle_run = 0;
        if (bad_idles == 8) begin
          restart <= 1;
          bad_idles = 0;
        end
      end
    end
  end

  // LINK CLOCK
  initial begin
    realtime half;
    real now_ppm;
    link_clk = 0;
    forever begin
      now_ppm = ppm;
      if (now_ppm > ppm_limit) now_ppm = ppm_limit;
      if (now_ppm < -ppm_limit) now_ppm = -ppm_limit;
      if (bursting) now_ppm = burst_ppm;
      half = LINK_PERIOD / 2.0 / (1.0 + now_ppm * 1.0e-6);
      #(half);
      if (stop_clock) link_clk = 0;
      else link_clk = !link_clk;
    end
  end

  // SCRIPTED FRAMES
  // fh_rx_words.txt puts frame k at word 256 + floor(3125 k / 4) and its start word just
  // before it. Each frame is taken out by that position and its header lengths, its start
  // word is checked against them, and it is sent at the reference time of its window, so the
  // peer stays syntonized with the chip whatever its link clock.
  logic [23:0] script_words [MAX_FRAMES][800];
  int          script_count [MAX_FRAMES];
  logic [23:0] script_start [MAX_FRAMES];
  int          script_frames = 0;

  function automatic int words_of_frame(input int slot);
    logic [7:0] bytes [42];
    logic [95:0] lengths;
    int total = 46;
    for (int i = 0; i < 42; i++) bytes[i] = script_words[slot][i / 3][23 - 8 * (i % 3) -: 8];
    for (int i = 0; i < 12; i++) lengths[95 - 8*i -: 8] = bytes[28 + i];
    for (int e = 0; e < 8; e++) total += (lengths[95 - 12*e -: 12] + 7) / 8;
    return (total + 2) / 3;
  endfunction

  task automatic check_script_slot(input int slot, input int count);
    logic [23:0] idle;
    script_count[slot] = count ? words_of_frame(slot) : 0;
    idle = ((256 + (3125 * (slot - lead_in_frames)) / 4 - 1) % 4 == 0) ? 24'hFFFFFF : 24'h0;
    if (count > 0 && script_start[slot] != fh_start_word(script_count[slot]))
      fail($sformatf("fh_rx_words.txt: slot %0d has start word %h, expected %h for %0d words", slot - lead_in_frames,
                     script_start[slot], fh_start_word(script_count[slot]), script_count[slot]));
    if (count == 0 && script_start[slot] != idle)
      fail($sformatf("fh_rx_words.txt: empty slot %0d has start word %h", slot - lead_in_frames, script_start[slot]));
  endtask

  task automatic load_script(input string path);
    int fd, i, k, next_start, lead;
    logic [23:0] value;
    logic [23:0] idle;
    int count;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    lead = lead_in_frames;
    i = 0;
    k = -1;
    count = 0;
    next_start = 256;
    for (int f = 0; f < MAX_FRAMES; f++) script_start[f] = 24'h0;
    while ($fscanf(fd, "%h\n", value) == 1) begin
      idle = (i % 4 == 0) ? 24'hFFFFFF : 24'h0;
      if (i == next_start) begin
        if (k >= 0) check_script_slot(lead + k, count);
        k++;
        count = 0;
        next_start = 256 + (3125 * (k + 1)) / 4;
      end
      if (i == next_start - 1 && lead + k + 1 < MAX_FRAMES) begin
        script_start[lead + k + 1] = value;
      end else if (k < 0 || lead + k >= MAX_FRAMES) begin
        if (value != idle) fail($sformatf("fh_rx_words.txt: word %0d is outside every frame slot", i));
      end else if (count > 0 || value != idle) begin
        if (count == 0 && value != 24'h555555)
          fail($sformatf("fh_rx_words.txt: slot %0d starts with %h", k, value));
        if (count < 800) script_words[lead + k][count] = value;
        count++;
      end
      i++;
    end
    if (k >= 0) check_script_slot(lead + k, count);
    $fclose(fd);
    script_frames = lead + k + 1;
    for (int f = 0; f < lead; f++)
      build_discard(f, bf_add(first_bfn, 2 * (f - lead)), (65536 + f - lead) % 65536);
  endtask

  // Lead-in discard frame: eight 8-bit segments of two discard headers, 54 bytes in 18
  // words. With idle_pattern, segment 0 runs on past its headers with eleven words that
  // match the idle pattern from counter position 1 (zero, zero, zero, all ones, ...), which
  // the decompressor never reads. Such a frame is 89 bytes in 30 words.
  localparam int PATTERN_FIRST_WORD = 15;
  localparam int PATTERN_WORDS = 11;

  task automatic build_discard(input int slot, input int bfn, input int sequence_number);
    logic [7:0] bytes [90];
    logic [15:0] header_crc;
    logic [31:0] fcs;
    logic [95:0] lengths;
    int total, index;
    header_crc = 16'hFFFF;
    fcs = 32'hFFFFFFFF;
    lengths = {8{12'd8}};
    if (idle_pattern) lengths[95:84] = 12'(8 * (3 + 3 * PATTERN_WORDS));
    for (int i = 0; i < 7; i++) bytes[i] = 8'h55;
    bytes[7] = 8'hD5;
    for (int i = 0; i < 6; i++) begin
      bytes[8 + i] = (i == 0) ? 8'h02 : (i == 5) ? 8'h02 : 8'h00;
      bytes[14 + i] = (i == 0) ? 8'h02 : (i == 5) ? 8'h01 : 8'h00;
    end
    bytes[20] = 8'h88;
    bytes[21] = 8'hB5;
    bytes[22] = 8'(sequence_number >> 8);
    bytes[23] = 8'(sequence_number);
    bytes[24] = 8'(bfn >> 8);
    bytes[25] = 8'(bfn);
    bytes[26] = 8'd2;
    bytes[27] = 8'd0;
    for (int i = 0; i < 12; i++) bytes[28 + i] = lengths[95 - 8*i -: 8];
    for (int i = 22; i < 40; i++) header_crc = crc16_byte(header_crc, bytes[i]);
    bytes[40] = header_crc[15:8];
    bytes[41] = header_crc[7:0];
    index = 42;
    bytes[index++] = 8'hCC;
    if (idle_pattern) begin
      bytes[index++] = 8'h00;
      bytes[index++] = 8'h00;
      for (int w = 0; w < PATTERN_WORDS; w++)
        for (int b = 0; b < 3; b++) bytes[index++] = (w % 4 == 3) ? 8'hFF : 8'h00;
    end
    for (int e = 1; e < 8; e++) bytes[index++] = 8'hCC;
    for (int i = 8; i < index; i++) fcs = crc32_byte(fcs, bytes[i]);
    fcs ^= 32'hFFFFFFFF;
    for (int b = 0; b < 4; b++) bytes[index++] = fcs[8*b +: 8];
    total = index;
    while (index % 3 != 0) bytes[index++] = 8'h00;
    for (int w = 0; w < index / 3; w++) script_words[slot][w] = {bytes[3*w], bytes[3*w+1], bytes[3*w+2]};
    script_count[slot] = (total + 2) / 3;
  endtask

  // TRANSMIT FH RX
  // Loopback forwards each checked frame once it is complete, so a peer clock faster than
  // the chip's TX clock cannot underrun inside a frame.
  logic [1:0]  counter = 0;
  int          training = 0;
  int          word_index = -1;
  int          sending = -1;
  bit          announce = 0;               // the start word of the frame in sending goes out
  int          idle_after = 2;
  bit          running = 0;
  int          script_next = 0;
  int          frames_sent = 0;
  int          frames_dropped = 0;
  int          first_forwarded_bfn = -1;  // loopback: BF number of the first frame sent on
  bit          lost_dropped = 0;          // the frame of lost_bfn was held back
  int          frames_corrupted = 0;
  int          pattern_frames = 0;
  int          send_bfn;
  int          send_count;
  int          send_total;
  logic [23:0] next;
  bit          idle_sent;

  // DUPLICATE AND LATE FRAMES (SCRIPTED MODE)
  // A duplicated window goes early by half of its own length and two idle words, and its
  // copy follows right after it with one byte inverted, so both SFDs stay inside the
  // deframer's 64-cycle window. It is not measured for latency at the pins.
  // The window of late_bfn goes late_cycles after its reference time, and so does every
  // late_every-th window after it up to late_count late windows. The frames due behind a
  // late frame go as soon as the link allows. A late window that the model plays after its
  // playout point (late_after_playout) is not measured for latency at the pins.
  // With late_gaps, late frame r starts at the counter position that puts the two idle
  // words after it at position late_gaps[r] and the next. Frames of 4k+1 words that follow
  // back to back keep their gaps there.
  localparam int DUPLICATE_SLOT = MAX_FRAMES - 1;
  int      duplicate_bfn [2] = '{-1, -1};
  int      duplicate_flip [2] = '{-1, -1};   // byte to invert in the copy, negative from the end
  bit      duplicate_done [2] = '{0, 0};
  int      duplicates_sent = 0;
  int      late_bfn = -1;
  int      late_cycles = 0;
  int      late_count = 1;
  int      late_every = 0;                   // windows
  string   late_gaps = "";
  bit      late_after_playout = 0;
  realtime late_sfd_time = 0;

  initial begin
    int value;
    if ($value$plusargs("duplicate0_bfn=%d", value)) duplicate_bfn[0] = value;
    if ($value$plusargs("duplicate0_flip=%d", value)) duplicate_flip[0] = value;
    if ($value$plusargs("duplicate1_bfn=%d", value)) duplicate_bfn[1] = value;
    if ($value$plusargs("duplicate1_flip=%d", value)) duplicate_flip[1] = value;
    if ($value$plusargs("late_bfn=%d", value)) late_bfn = value;
    if ($value$plusargs("late_cycles=%d", value)) late_cycles = value;
    if ($value$plusargs("late_count=%d", value)) late_count = value;
    if ($value$plusargs("late_every=%d", value)) late_every = value;
    if ($value$plusargs("late_after_playout=%d", value)) late_after_playout = value != 0;
    void'($value$plusargs("late_gaps=%s", late_gaps));
    for (int i = 0; i < late_gaps.len(); i++)
      if (late_gaps[i] < "0" || late_gaps[i] > "3") fail({"late_gaps holds a counter position other than 0 to 3: ", late_gaps});
    if (late_count > 1 && late_every < 1) fail($sformatf("%0d late frames every %0d windows", late_count, late_every));
  end

  function automatic int script_bfn(input int slot);
    return int'(script_words[slot][8][23:8]);
  endfunction

  function automatic int script_bytes(input int slot);
    logic [95:0] lengths;
    int total = 46;
    for (int i = 0; i < 12; i++) lengths[95 - 8*i -: 8] = script_words[slot][(28 + i) / 3][23 - 8 * ((28 + i) % 3) -: 8];
    for (int e = 0; e < 8; e++) total += (lengths[95 - 12*e -: 12] + 7) / 8;
    return total;
  endfunction

  // Number of the late frame in a slot, or -1
  function automatic int late_index(input int slot);
    int windows;
    if (slot >= script_frames || late_bfn < 0) return -1;
    windows = (script_bfn(slot) - late_bfn + BF_PER_RADIO_FRAME) % BF_PER_RADIO_FRAME / 2;
    if (windows == 0) return 0;
    if (late_every > 0 && windows % late_every == 0 && windows / late_every < late_count) return windows / late_every;
    return -1;
  endfunction

  function automatic bit late_gap_wait(input int slot);
    int r = late_index(slot);
    if (r < 0 || r >= late_gaps.len()) return 0;
    return counter != 2'(late_gaps[r] - "0" - script_count[slot] - 1);
  endfunction

  function automatic realtime script_shift(input int slot);
    if (slot >= script_frames) return 0;
    if (late_index(slot) >= 0) return late_cycles * CORE_PERIOD;
    for (int i = 0; i < 2; i++)
      if (script_bfn(slot) == duplicate_bfn[i]) return -(script_count[slot] + 2) * LINK_PERIOD / 2.0;
    return 0;
  endfunction

  function automatic int duplicate_due();
    for (int i = 0; i < 2; i++)
      if (!duplicate_done[i] && duplicate_bfn[i] >= 0 && script_next > 0 && script_next <= script_frames
          && script_bfn(script_next - 1) == duplicate_bfn[i])
        return i;
    return -1;
  endfunction

  task automatic start_duplicate(input int i);
    int original, flip;
    original = script_next - 1;
    for (int w = 0; w < 800; w++) script_words[DUPLICATE_SLOT][w] = script_words[original][w];
    script_count[DUPLICATE_SLOT] = script_count[original];
    flip = duplicate_flip[i] < 0 ? script_bytes(original) + duplicate_flip[i] : duplicate_flip[i];
    script_words[DUPLICATE_SLOT][flip / 3][23 - 8 * (flip % 3) -: 8] ^= 8'hFF;
    duplicate_done[i] = 1;
    duplicates_sent++;
    sending = DUPLICATE_SLOT;
    send_count = script_count[sending];
    send_total = 3 * send_count;
    send_bfn = script_bfn(sending);
    word_index = 0;
  endtask

  always @(negedge link_clk) begin
    if (scripted && sending >= 0 && word_index > 2) begin
      if (late_after_playout && late_index(sending) >= 0) begin
        if (late_sfd_time == 0) late_sfd_time = rx_sfd_time[send_bfn];
        rx_sfd_time[send_bfn] = 0;
      end
      if (send_bfn == duplicate_bfn[0] || send_bfn == duplicate_bfn[1]) rx_sfd_time[send_bfn] = 0;
    end
  end

  function automatic realtime step_shift(input int index);
    int position, steps, cycles;
    if (step_from < 0 || index < step_from) return 0;
    position = index - step_from;
    steps = position / step_every + 1;
    if (steps > step_count) steps = step_count;
    cycles = steps * step_cycles;
    if (position % step_every == 1 && position / step_every < step_count) cycles += step_next[position / step_every];
    return cycles * CORE_PERIOD;
  endfunction

  function automatic bit in_burst(input int slot);
    return burst_from >= 0 && slot - lead_in_frames > burst_from && slot - lead_in_frames < burst_from + burst_windows;
  endfunction

  function automatic bit pattern_frame(input int slot);
    return idle_pattern && slot < lead_in_frames;
  endfunction

  always @(posedge link_clk) begin
    next = (counter == 0) ? 24'hFFFFFF : 24'h0;
    idle_sent = 0;
    if (start && !running) running = 1;
    if (running && !scripted && last_edge_time > 0 && $realtime - last_edge_time > 4 * LINK_PERIOD) begin
      if (sending >= 0) begin
        frames_cut++;
        cut_bfn = send_bfn;
        queue_head++;
        sending = -1;
        announce = 0;
        idle_after = 0;
      end
      while (queue_head < queue_tail && queue_start_time[queue_head % 64] < $realtime) begin
        frames_dropped++;
        queue_head++;
      end
    end
    last_edge_time = $realtime;
    if (running && training < 256) begin
      training++;
    end else if (running && sending < 0 && idle_after >= 2) begin
      if (!scripted && queue_head < queue_tail && queue_decided[queue_head % 64]) begin
        // A frame is forwarded once 32 of its words are in, which covers 200 ppm between
        // the two link clocks over a whole frame
        sending = queue_head % 64;
        send_total = queue_bytes[sending];
        send_count = (send_total + 2) / 3;
        send_bfn = int'(queue_words[sending][8][23:8]);
        word_index = 0;
        if (!queue_forward[sending]) begin
          queue_head++;
          sending = -1;
        end else if (send_bfn == delay_bfn && delay_count < delay_words) begin
          delay_count++;
          sending = -1;
        end else if (send_bfn == lost_bfn) begin
          frames_dropped++;
          lost_dropped = 1;
          queue_head++;
          sending = -1;
        end else if (queue_count[sending] < 32 && !queue_complete[sending]) begin
          sending = -1;
        end
      end else if (scripted && duplicate_due() >= 0) begin
        start_duplicate(duplicate_due());
      end else if (scripted && script_next < script_frames
                   && (in_burst(script_next)
                       || $realtime >= first_frame_time + (script_next - lead_in_frames) * 2 * BF_PERIOD * (1.0 - timing_ppm * 1.0e-6)
                                       - (script_next - lead_in_frames == early_frame ? early_cycles * CORE_PERIOD : 0)
                                       + script_shift(script_next) + step_shift(script_next - lead_in_frames))
                   && !(pattern_frame(script_next) && (counter + 1 + PATTERN_FIRST_WORD) % 4 != 1)
                   && !(split_sfd && (counter + 1) % 4 != 3 - script_next % 2)
                   && !late_gap_wait(script_next)) begin
        // A pattern frame waits until its first pattern word falls on counter position 1.
        // With split_sfd the first word of a frame waits for position 3 or 2, so that the
        // chip's first RX entry of the frame ends before the SFD word.
        if (pattern_frame(script_next)) pattern_frames++;
        if (burst_windows > 0 && script_next - lead_in_frames == burst_from) bursting = 1;
        sending = script_next;
        send_count = script_count[sending];
        send_total = 3 * send_count;
        send_bfn = int'(script_words[sending][8][23:8]);
        word_index = 0;
        script_next++;
        if (send_count == 0) sending = -1;
      end
    end
    if (sending >= 0 && word_index == 0 && !announce) begin
      announce = 1;
      if (frames_sent > 0 && idle_after == 2) two_idle_gaps[2'(counter - 2)]++;
      if (!scripted && first_forwarded_bfn < 0) first_forwarded_bfn = send_bfn;
      next = fh_start_word(send_count);
    end else if (sending >= 0) begin
      announce = 0;
      if (!scripted && word_index >= queue_count[sending]) fail("fh peer loopback ran out of frame words");
      next = scripted ? script_words[sending][word_index] : queue_words[sending][word_index];
      if (!scripted && send_bfn == corrupt_bfn && word_index == (send_total - 1) / 3) begin
        next[23 - 8 * ((send_total - 1) % 3) -: 8] = ~next[23 - 8 * ((send_total - 1) % 3) -: 8];
        frames_corrupted++;
      end
      if (word_index == 2) begin
        rx_sfd_time[send_bfn] = $realtime;
        if (scripted && sending - lead_in_frames == early_frame) early_sfd_time = $realtime;
      end
      word_index++;
      if (word_index == send_count) begin
        if (!scripted) queue_head++;
        if (scripted && sending - lead_in_frames == burst_from + burst_windows - 1) bursting = 0;
        sending = -1;
        idle_after = 0;
        frames_sent++;
      end
    end else begin
      idle_after++;
      idle_sent = 1;
    end
    if (idle_sent && counter == 0) begin
      position0_run = 0;
    end else begin
      position0_run++;
      if (position0_run > position0_longest) position0_longest = position0_run;
    end
    counter <= counter + 1;
    link_word <= next;
  end

endmodule
