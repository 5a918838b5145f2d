// Fronthaul TX bridge driving the fronthaul RX bridge through a lane model, with faults.
`timescale 1ps/1ps
module tb_fh_link;

  localparam int  MAX_FRAMES  = 1200;
  localparam int  MAX_WORDS   = 320;
  localparam int  BURST_WORDS = 769;     // with its start word and two idles, 772 words
  localparam int  BURST_FRAMES = 20;
  localparam int  ALIGN_BOUND = 4096;
  // A slipped lane must restart alignment within the 4,096 counted words, one frame of at
  // most 1,024 words that the count skips, and 64 words for the lane model, the link half
  // pipeline and the crossing to the core clock, about twice what these take.
  localparam int  SLIP_BOUND  = ALIGN_BOUND + 1024 + 64;
  localparam real CORE_PERIOD = 20345.0;
  localparam real LINK_PERIOD = 6666.667;

  // CLOCKS
  logic clk_tx_core = 0;
  logic clk_rx_core = 0;
  logic clk_link = 0;
  logic rx_clock_run = 1;
  logic rx_gate = 1;
  logic clk_rx_link;
  real  rx_core_period = CORE_PERIOD;
  real  link_ppm = 0.0;
  real  ppm_phase = 0.0;
  int   seed = 1;

  always #(CORE_PERIOD / 2) clk_tx_core = ~clk_tx_core;
  always #(rx_core_period / 2) clk_rx_core = ~clk_rx_core;
  initial forever #(LINK_PERIOD * (1.0 + link_ppm * 1.0e-6) / 2.0) clk_link = ~clk_link;
  always @(posedge clk_link) begin
    ppm_phase = ppm_phase + 0.00002;
    link_ppm  = 100.0 * $sin(ppm_phase);
  end
  always @(negedge clk_link) rx_gate <= rx_clock_run;
  assign clk_rx_link = clk_link & rx_gate;

  // RESETS
  logic rst_tx_core_n = 0;
  logic rst_rx_core_n = 0;
  logic rst_tx_link_n = 0;
  logic rst_rx_link_n = 0;

  // DUT
  logic        fh_tx_valid = 0;
  logic        fh_tx_ready;
  logic [2:0]  fh_tx_count = 0;
  logic [95:0] fh_tx_words = 0;
  logic        fh_tx_frame_start = 0;
  logic        fh_tx_frame_end = 0;
  logic        tx_count_drop;
  logic        tx_count_underrun;
  logic        frame_sent;
  logic [15:0] frame_sent_bf_number;
  logic [23:0] fh_tx_word;
  logic [23:0] fh_rx_word;
  logic        fh_rx_valid;
  logic [2:0]  fh_rx_count;
  logic [95:0] fh_rx_words;
  logic        fh_rx_start;
  logic        fh_rx_link_up;
  logic        clock_lost;
  logic        rx_count_overflow;
  logic        rx_count_align_error;
  logic [1:0]  rx_count_start_error;
  logic        rx_count_lost_clock;

  fhc_fh_tx_bridge tx (
    .clk_core(clk_tx_core), .rst_core_n(rst_tx_core_n),
    .fh_tx_valid(fh_tx_valid), .fh_tx_ready(fh_tx_ready), .fh_tx_count(fh_tx_count),
    .fh_tx_words(fh_tx_words), .fh_tx_frame_start(fh_tx_frame_start),
    .fh_tx_frame_end(fh_tx_frame_end), .count_drop(tx_count_drop),
    .count_underrun(tx_count_underrun), .frame_sent(frame_sent),
    .frame_sent_bf_number(frame_sent_bf_number),
    .clk_fh_tx(clk_link), .rst_fh_tx_n(rst_tx_link_n), .fh_tx_word(fh_tx_word)
  );

  fhc_fh_rx_bridge rx (
    .clk_fh_rx(clk_rx_link), .rst_fh_rx_n(rst_rx_link_n), .fh_rx_word(fh_rx_word),
    .clk_core(clk_rx_core), .rst_core_n(rst_rx_core_n),
    .fh_rx_valid(fh_rx_valid), .fh_rx_count(fh_rx_count), .fh_rx_words(fh_rx_words),
    .fh_rx_start(fh_rx_start), .fh_rx_link_up(fh_rx_link_up), .clock_lost(clock_lost),
    .count_overflow(rx_count_overflow), .count_align_error(rx_count_align_error),
    .count_start_error(rx_count_start_error), .count_lost_clock(rx_count_lost_clock)
  );

  // LANE MODEL
  // damage_start flips one bit of the next start word on the wire.
  int          lane_delay [6];
  logic [15:0] lane_history [6];
  int          max_lane_words;
  logic        damage_start = 0;
  int          damaged_frame = -1;
  int          frame_at_pins = -1;

  function automatic bit is_start_word(input logic [23:0] word);
    return word[23:18] == 6'h2D && fhc_link_pkg::crc8_36({20'd0, word[23:8]}) == word[7:0];
  endfunction

  always @(posedge clk_link) begin
    logic [23:0] wire_word;
    wire_word = fh_tx_word;
    if (damage_start && is_start_word(fh_tx_word)) begin
      wire_word[12] = !wire_word[12];
      damage_start <= 0;
      damaged_frame <= frame_at_pins + 1;
    end
    for (int l = 0; l < 6; l++) begin
      logic [15:0] history;
      history = {lane_history[l][11:0], wire_word[4*l +: 4]};
      lane_history[l] <= history;
      fh_rx_word[4*l +: 4] <= history[lane_delay[l] +: 4];
    end
  end

  // SOURCE
  // Frames carry their index in the first word and in the BF number field (word 8), and
  // segment lengths in words 9 to 13 that give their length, as the TX core half reads it.
  // Their data holds zero words, runs of them, all-ones words and whole runs of the idle
  // pattern, which look like idle words, and words with half their lanes at all ones,
  // which look like idles after a lane slip. Some frames are mostly zero words.
  logic [23:0] frame_word [MAX_FRAMES][BURST_WORDS + 3];
  int          frame_length [MAX_FRAMES];
  int          frame_count = 0;
  logic        source_on = 0;
  int          source_word = 0;
  int          source_gap = 0;

  // A burst is sent back to back, with frame lengths that keep the gaps on fixed counter
  // positions. Plain frames hold no word that can look like an idle word, even with one
  // lane a word late or early.
  int          burst_left = 0;
  int          burst_first = 0;
  int          burst_last = 0;
  logic        plain_data = 0;
  int          pin_start_position [MAX_FRAMES];

  // Frames that reach the pins inside a fault window may be lost without a count, since
  // the link is down or in reset then.
  logic        fault_window = 0;
  logic        excused [MAX_FRAMES];

  function automatic logic [23:0] data_word(input int index, input logic [23:0] previous);
    int pick;
    pick = $urandom % 100;
    if (pick < 12)
      return 24'h000000;
    else if (pick < 15)
      return 24'hFFFFFF;
    else if (pick < 33)
      return {12'hFFF, 12'($urandom % 12'hFFF)};
    else
      return 24'h100000 | 24'($urandom % 24'h0FFFFE);
  endfunction

  // A burst frame is made while the one before is on the wire. Its length moves the start
  // of the next frame to counter position 3 in the first half of the burst and to 0 in the
  // second, so the gaps take positions 1-2 and then 2-3.
  function automatic int burst_length(input int index);
    int position, target;
    if (index == 0 || pin_start_position[index - 1] < 0)
      return BURST_WORDS;
    position = (pin_start_position[index - 1] + frame_length[index - 1] + 3) % 4;
    target   = BURST_FRAMES - burst_left + 1 < BURST_FRAMES / 2 ? 3 : 0;
    return BURST_WORDS + (target - position + 4) % 4;
  endfunction

  task automatic make_frame(input int index);
    int run_start, run_length, bytes_left;
    logic [7:0]  header [12];
    logic [95:0] lengths;
    frame_length[index] = burst_left != 0 ? burst_length(index) : 16 + $urandom % (MAX_WORDS - 16);
    if (burst_left == BURST_FRAMES)
      burst_first = index;
    if (burst_left == 1)
      burst_last = index;
    if (burst_left != 0)
      burst_left--;
    frame_word[index][0] = {8'hA5, 16'(index)};
    for (int w = 1; w < frame_length[index]; w++)
      frame_word[index][w] = data_word(w, frame_word[index][w-1]);
    // Every eighth frame is zero-filled but for every fourth word
    if (index % 8 == 5)
      for (int w = 1; w < frame_length[index]; w++)
        frame_word[index][w] = (w % 4 == 0) ? {8'h10, 16'(w)} : 24'h000000;
    // One run of up to twelve zero words and one of the idle pattern, which reaches it in
    // phase for a quarter of the frames
    run_length = 1 + $urandom % (frame_length[index] < 26 ? frame_length[index] - 14 : 12);
    run_start = 14 + $urandom % (frame_length[index] - 14 - run_length + 1);
    for (int w = run_start; w < run_start + run_length; w++)
      frame_word[index][w] = 24'h000000;
    run_length = 1 + $urandom % (frame_length[index] < 26 ? frame_length[index] - 14 : 12);
    run_start = 14 + $urandom % (frame_length[index] - 14 - run_length + 1);
    for (int w = run_start; w < run_start + run_length; w++)
      frame_word[index][w] = (w % 4 == 0) ? 24'hFFFFFF : 24'h000000;
    if (plain_data)
      for (int w = 1; w < frame_length[index]; w++)
        frame_word[index][w] = 24'h100000 | 24'($urandom % 24'h0FFFFE);
    // Segment lengths in bytes 28 to 39, 3 w - 2 to 3 w bytes in all
    bytes_left = 3 * frame_length[index] - $urandom % 3 - 46;
    for (int e = 0; e < 8; e++) begin
      int take;
      take = bytes_left > 511 ? 511 : bytes_left;
      lengths[95 - 12*e -: 12] = 12'(8 * take - (take > 0 ? $urandom % 8 : 0));
      bytes_left -= take;
    end
    for (int b = 0; b < 12; b++)
      header[b] = lengths[95 - 8*b -: 8];
    frame_word[index][8][23:8]  = 16'(index);
    frame_word[index][9][15:0]  = {header[0], header[1]};
    frame_word[index][10]       = {header[2], header[3], header[4]};
    frame_word[index][11]       = {header[5], header[6], header[7]};
    frame_word[index][12]       = {header[8], header[9], header[10]};
    frame_word[index][13][23:16] = header[11];
  endtask

  always @(posedge clk_tx_core) begin
    if (fh_tx_valid && !fh_tx_ready) begin
      // hold the entry
    end else if (source_on && frame_count < MAX_FRAMES && source_gap == 0) begin
      int left;
      if (source_word == 0)
        make_frame(frame_count);
      left = frame_length[frame_count] - source_word;
      fh_tx_valid       <= 1'b1;
      fh_tx_count       <= left >= 4 ? 3'd4 : 3'(left);
      fh_tx_frame_start <= source_word == 0;
      fh_tx_frame_end   <= left <= 4;
      for (int k = 0; k < 4; k++)
        fh_tx_words[95 - 24*k -: 24] <= k < left ? frame_word[frame_count][source_word + k] : 24'h0;
      if (left <= 4) begin
        source_word = 0;
        frame_count++;
        source_gap = $urandom % 3 == 0 ? $urandom % 40 : 0;
        if (burst_left != 0)
          source_gap = 0;
      end else begin
        source_word += 4;
      end
    end else begin
      fh_tx_valid <= 1'b0;
      if (source_gap != 0)
        source_gap--;
    end
  end

  // DEFRAMER MODEL AND SCOREBOARD
  // Like the deframer, it opens a frame at every start flag and knows its length from its
  // first word. A frame still open at a start flag is damaged.
  int   errors = 0;
  int   next_expected = 0;
  int   delivered = 0;
  int   missing = 0;
  int   damaged = 0;
  int   excused_missing = 0;
  int   good_frames = 0;
  int   counted = 0;
  int   start_errors = 0;
  int   align_errors = 0;
  logic framing = 0;
  int   current = 0;
  int   position = 0;
  logic current_bad = 0;
  realtime last_delivery = 0;
  real     sfd_delay_min = 1.0e9, sfd_delay_max = 0.0;
  realtime rx_pin_time [MAX_FRAMES];
  logic    measure = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  task automatic take_word(input logic [23:0] word, input logic start);
    if (start && framing) begin
      framing = 0;
      if (excused[current])
        excused_missing++;
      else begin
        damaged++;
        if ($test$plusargs("verbose"))
          $display("%0t frame %0d cut by a start", $realtime, current);
      end
    end
    if (!framing) begin
      if (!start)
        return;
      if (word[23:16] != 8'hA5) begin
        fail($sformatf("start flag on word %h", word));
        return;
      end
      if (int'(word[15:0]) > frame_count || int'(word[15:0]) < next_expected) begin
        fail($sformatf("frame %0d out of order", word[15:0]));
        return;
      end
      current     = word[15:0];
      for (int f = next_expected; f < current; f++)
        if (excused[f])
          excused_missing++;
        else begin
          missing++;
          if ($test$plusargs("verbose"))
            $display("%0t frame %0d missing (length %0d), next seen %0d", $realtime, f, frame_length[f], current);
        end
      next_expected = current + 1;
      framing      = 1;
      position    = 0;
      current_bad = 0;
    end
    if (word !== frame_word[current][position])
      current_bad = 1;
    if (measure && position == 2 && rx_pin_time[current] > 0) begin
      real cycles;
      cycles = ($realtime - rx_pin_time[current] - 2 * LINK_PERIOD) / CORE_PERIOD;
      if (cycles < sfd_delay_min) sfd_delay_min = cycles;
      if (cycles > sfd_delay_max) sfd_delay_max = cycles;
    end
    position++;
    if (position == frame_length[current]) begin
      framing = 0;
      delivered++;
      last_delivery = $realtime;
      if (!current_bad)
        good_frames++;
      if (current_bad && excused[current])
        excused_missing++;
      else if (current_bad) begin
        damaged++;
        if ($test$plusargs("verbose"))
          $display("%0t frame %0d damaged", $realtime, current);
      end
    end
  endtask

  always @(posedge clk_rx_core) begin
    counted <= counted + tx_count_drop + tx_count_underrun + rx_count_overflow
             + rx_count_align_error + rx_count_start_error + rx_count_lost_clock;
    start_errors <= start_errors + rx_count_start_error;
    align_errors <= align_errors + rx_count_align_error;
    // A frame cut by a link loss ends there, as the deframer drops it.
    if (!rst_rx_core_n || !fh_rx_link_up)
      framing = 0;
    if (fh_rx_valid)
      for (int k = 0; k < fh_rx_count; k++)
        take_word(fh_rx_words[95 - 24*k -: 24], fh_rx_start && k == 0);
  end

  // CROSSING DELAYS
  // TX: the start entry written into the FIFO to the first word at the TX pins, for
  // frames of twelve entries or more. RX: the first word and the SFD word (word 2) at the
  // RX pins to the fh_rx_valid that carries each.
  realtime tx_write_time [MAX_FRAMES];
  real     tx_delay_min = 1.0e9, tx_delay_max = 0.0;
  real     rx_delay_min = 1.0e9, rx_delay_max = 0.0;

  always @(posedge clk_tx_core)
    if (tx.write_valid && tx.write_ready && fh_tx_frame_start)
      tx_write_time[fh_tx_words[79:72]] = $realtime;

  always @(posedge clk_link) begin
    if (fh_tx_word[23:16] == 8'hA5 && fh_tx_word[15:0] < MAX_FRAMES) begin
      int index;
      index = fh_tx_word[15:0];
      frame_at_pins = index;
      excused[index] = excused[index] | fault_window;
      rx_pin_time[index] = $realtime + (1 + max_lane_words) * LINK_PERIOD;
      if (measure && frame_length[index] >= 48 && tx_write_time[index] > 0) begin
        real cycles;
        cycles = ($realtime - tx_write_time[index]) / CORE_PERIOD;
        if (cycles < tx_delay_min) tx_delay_min = cycles;
        if (cycles > tx_delay_max) tx_delay_max = cycles;
      end
    end
  end

  always @(posedge clk_rx_core) begin
    if (measure && fh_rx_valid && fh_rx_start && fh_rx_words[95:88] == 8'hA5
        && fh_rx_words[87:72] < MAX_FRAMES && rx_pin_time[fh_rx_words[87:72]] > 0) begin
      real cycles;
      cycles = ($realtime - rx_pin_time[fh_rx_words[87:72]]) / CORE_PERIOD;
      if (cycles < rx_delay_min) rx_delay_min = cycles;
      if (cycles > rx_delay_max) rx_delay_max = cycles;
    end
  end

  // GAP POSITIONS
  // Follows the frames at the TX pins for the counter position of every start word, and
  // for the longest run of words without a position-0 idle, in all and outside frames.
  // The word at the pins was sent at one counter position before the present one.
  int   pin_frame_left = 0;
  int   pin_start = 0;
  logic pin_first = 0;
  int   run_words = 0;
  int   run_outside = 0;
  int   longest_run = 0;
  int   longest_outside = 0;

  always @(posedge clk_link) begin
    logic [1:0] position;
    position = tx.link.idle_counter - 2'd1;
    if (!rst_tx_link_n) begin
      pin_frame_left = 0;
    end else if (pin_frame_left != 0) begin
      if (pin_first && fh_tx_word[23:16] == 8'hA5 && fh_tx_word[15:0] < MAX_FRAMES)
        pin_start_position[fh_tx_word[15:0]] = pin_start;
      pin_first = 0;
      pin_frame_left--;
      run_words++;
    end else if (position == 0 && fh_tx_word == '1) begin
      run_words   = 0;
      run_outside = 0;
    end else begin
      run_words++;
      run_outside++;
      if (is_start_word(fh_tx_word)) begin
        pin_frame_left = int'(fh_tx_word[17:8]) + 1;
        pin_start      = position;
        pin_first      = 1;
      end
    end
    if (run_words > longest_run)
      longest_run = run_words;
    if (run_outside > longest_outside)
      longest_outside = run_outside;
  end

  // SENT REPORTS
  // In clean traffic every frame is reported sent once and in order, with its BF number,
  // a fixed time after its first word reaches the TX pins, apart from the one core cycle
  // in which the pointer crossing may sample.
  realtime word0_time [MAX_FRAMES];
  real     sent_delay_min = 1.0e9, sent_delay_max = -1.0e9;
  int      last_sent = -1;
  int      sent_reports = 0;

  always @(posedge clk_link)
    if (fh_tx_word[23:16] == 8'hA5 && fh_tx_word[15:0] < MAX_FRAMES)
      word0_time[fh_tx_word[15:0]] = $realtime;

  always @(posedge clk_tx_core) begin
    if (frame_sent) begin
      int index;
      index = frame_sent_bf_number;
      sent_reports++;
      if (measure && (index >= MAX_FRAMES || word0_time[index] == 0))
        fail($sformatf("frame %0d reported sent before its first word", index));
      else if (measure) begin
        real cycles;
        if (last_sent >= 0 && index != last_sent + 1)
          fail($sformatf("frame %0d reported sent after frame %0d", index, last_sent));
        cycles = ($realtime - word0_time[index]) / CORE_PERIOD;
        if (cycles < sent_delay_min) sent_delay_min = cycles;
        if (cycles > sent_delay_max) sent_delay_max = cycles;
      end
      last_sent = index;
    end
  end

  // LOSS RESET
  // The link half stays in reset for as long as the clock counts as lost.
  int lost_events = 0;

  always @(posedge clk_rx_core)
    if (rx_count_lost_clock) lost_events++;

  always @(negedge clk_rx_core)
    if (rst_rx_core_n && clock_lost && rx.link_rst_n !== 1'b0)
      fail("fronthaul RX link half out of reset while the clock is lost");

  // PHASES
  int phase_missing;
  int phase_counted;
  int phase_damaged;

  task automatic mark_phase();
    phase_missing = missing;
    phase_counted = counted;
    phase_damaged = damaged;
  endtask

  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk_tx_core);
  endtask

  task automatic expect_clean(input string name, input int cycles);
    int start_delivered;
    mark_phase();
    start_delivered = delivered;
    run_cycles(cycles);
    if (missing != phase_missing || damaged != phase_damaged || counted != phase_counted)
      fail($sformatf("%s: %0d missing, %0d damaged, %0d counts in clean traffic", name,
                     missing - phase_missing, damaged - phase_damaged, counted - phase_counted));
    if (delivered - start_delivered < cycles / 200)
      fail($sformatf("%s: only %0d frames delivered", name, delivered - start_delivered));
    if (!fh_rx_link_up)
      fail($sformatf("%s: link not up", name));
    $display("%s: %0d frames delivered", name, delivered - start_delivered);
  endtask

  task automatic expect_recovery(input string name);
    realtime fault_end;
    fault_end = $realtime;
    wait (fh_rx_link_up && tx.link.trained);
    good_frames = 0;
    wait (good_frames != 0);
    fault_window = 0;
    run_cycles(2000);
    if (last_delivery < fault_end)
      fail($sformatf("%s: no frame delivered after the fault", name));
    if ((missing - phase_missing) + (damaged - phase_damaged) > (counted - phase_counted))
      fail($sformatf("%s: %0d frames missing and %0d damaged against %0d counts",
                     name, missing - phase_missing, damaged - phase_damaged,
                     counted - phase_counted));
    $display("%s: %0d missing, %0d damaged, %0d counts", name, missing - phase_missing,
             damaged - phase_damaged, counted - phase_counted);
    measure = 1;
    expect_clean({name, " recovered"}, 2000);
  endtask

  task automatic wait_fifo_busy(input bit rx_side);
    do @(posedge clk_tx_core);
    while (rx_side ? (rx.fifo.write_binary[3:0] == 0 || !framing)
                   : (tx.fifo.write_binary[3:0] == 0 || tx.fifo.write_level == 0 || !tx.link.sending));
  endtask

  task automatic excuse_in_flight();
    for (int f = (next_expected > 0 ? next_expected - 1 : 0); f <= frame_count && f < MAX_FRAMES; f++)
      excused[f] = 1;
  endtask

  task automatic pulse_reset(input int which);
    excuse_in_flight();
    case (which)
      0: begin @(posedge clk_rx_link); #1 rst_rx_link_n = 0; @(posedge clk_rx_link); #1 rst_rx_link_n = 1;
               @(posedge clk_rx_link); #1;
               if (rx.fifo.write_ready) fail("fronthaul RX FIFO accepts in the first link cycle after reset");
         end
      1: begin @(posedge clk_rx_core); #1 rst_rx_core_n = 0; @(posedge clk_rx_core); #1 rst_rx_core_n = 1;
               @(posedge clk_rx_core); #1;
               if (rx.fifo.read_valid) fail("fronthaul RX FIFO offers data in the first core cycle after reset");
         end
      2: begin @(posedge clk_tx_core); #1 rst_tx_core_n = 0; @(posedge clk_tx_core); #1 rst_tx_core_n = 1;
               @(posedge clk_tx_core); #1;
               if (tx.fifo.write_ready) fail("fronthaul TX FIFO accepts in the first core cycle after reset");
         end
      default: begin @(posedge clk_link); #1 rst_tx_link_n = 0; @(posedge clk_link); #1 rst_tx_link_n = 1;
               @(posedge clk_link); #1;
               if (tx.fifo.read_valid) fail("fronthaul TX FIFO offers data in the first link cycle after reset");
         end
    endcase
  endtask

  // The top lane slips by one word, later if its delay allows and earlier otherwise, so
  // that the lane skew stays below two words. It carries 0xB in every start word and 0x1
  // in plain data, never the nibble of the word beside it, so the slip leaves no chance
  // start word.
  task automatic slip_lane(input string name);
    int words, align_before, start_before;
    mark_phase();
    measure = 0;
    fault_window = 1;
    wait_fifo_busy(0);
    excuse_in_flight();
    align_before = align_errors;
    start_before = start_errors;
    @(negedge clk_link);
    lane_delay[5] = lane_delay[5] < 4 ? lane_delay[5] + 4 : lane_delay[5] - 4;
    max_lane_words = 0;
    for (int l = 0; l < 6; l++)
      if (lane_delay[l] >= 4)
        max_lane_words = 1;

    words = 0;
    while (align_errors == align_before && words < SLIP_BOUND) begin
      @(posedge clk_link);
      words++;
    end
    if (align_errors == align_before) begin
      fail($sformatf("%s: no alignment restart within %0d words", name, SLIP_BOUND));
      fault_window = 0;
      return;
    end
    $display("%s: lane 5 delay %0d bits, alignment restart counted %0d words after the slip (bound %0d)",
             name, lane_delay[5], words, SLIP_BOUND);
    expect_recovery(name);
    if (align_errors - align_before != 1 || start_errors - start_before != 1)
      fail($sformatf("%s: %0d alignment errors and %0d start errors, expected 1 each", name,
                     align_errors - align_before, start_errors - start_before));
  endtask

  initial begin
    for (int f = 0; f < MAX_FRAMES; f++) begin
      excused[f] = 0;
      pin_start_position[f] = -1;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("seed %0d", seed);
    void'($urandom(seed));
    ppm_phase = real'($urandom % 1000) / 100.0;
    max_lane_words = 0;
    $write("lane delays in bits:");
    for (int l = 0; l < 6; l++) begin
      lane_delay[l]   = 4 * ($urandom % 2) + $urandom % 4;
      lane_history[l] = '0;
      if (lane_delay[l] >= 4)
        max_lane_words = 1;
      $write(" %0d", lane_delay[l]);
    end
    $display("");

    #(100ns);
    rst_tx_core_n = 1; rst_rx_core_n = 1; rst_tx_link_n = 1; rst_rx_link_n = 1;
    source_on = 1;
    run_cycles(800);
    if (!fh_rx_link_up) fail("link not up after training");
    measure = 1;
    expect_clean("steady traffic", 6000);

    mark_phase();
    measure = 0;
    fault_window = 1;
    wait_fifo_busy(1);
    excuse_in_flight();
    @(negedge clk_link) rx_clock_run = 0;
    // 16 silent cycles after the last toggle edge, which can come up to three cycles
    // before the stop, plus two for the synchronizer
    repeat (22) @(posedge clk_rx_core);
    if (!clock_lost) fail("clock loss not detected within 22 core cycles");
    // The link-up flag is registered one cycle after the loss.
    repeat (2) @(posedge clk_rx_core);
    if (fh_rx_link_up) fail("link still up with the clock stopped");
    repeat (150) @(posedge clk_rx_core);
    @(negedge clk_link) rx_clock_run = 1;
    repeat (30) @(posedge clk_rx_core);
    if (clock_lost) fail("clock loss not cleared after the clock returned");
    expect_recovery("lost clock");
    if (lost_events != 1) fail($sformatf("%0d lost-clock counts for one stop", lost_events));

    for (int which = 0; which < 4; which++) begin
      mark_phase();
      measure = 0;
      fault_window = 1;
      wait_fifo_busy(which < 2);
      pulse_reset(which);
      expect_recovery(which == 0 ? "fh_rx reset" : which == 1 ? "RX core reset"
                      : which == 2 ? "TX core reset" : "fh_tx reset");
    end

    // A damaged start word loses its frame alone and counts once
    mark_phase();
    measure = 0;
    begin
      int errors_before;
      errors_before = start_errors;
      damage_start = 1;
      wait (!damage_start);
      run_cycles(3000);
      if (start_errors - errors_before != 1 || counted - phase_counted != 1)
        fail($sformatf("damaged start word: %0d start errors and %0d counts, expected 1", start_errors - errors_before,
                       counted - phase_counted));
      if (missing - phase_missing != 1 || damaged != phase_damaged)
        fail($sformatf("damaged start word: %0d frames missing and %0d damaged, expected frame %0d missing alone",
                       missing - phase_missing, damaged - phase_damaged, damaged_frame));
      $display("damaged start word: frame %0d lost, %0d start error", damaged_frame, start_errors - errors_before);
    end
    expect_clean("after the damaged start word", 2000);

    // Overflow: the RX core clock runs too slow for the link
    mark_phase();
    measure = 0;
    fault_window = 1;
    fault_window = 0;
    rx_core_period = 60000.0;
    run_cycles(1500);
    rx_core_period = CORE_PERIOD;
    if (counted == phase_counted) fail("no overflow counted with a slow RX core clock");
    expect_recovery("RX FIFO overflow");

    // An fh_rx reset far longer than the loss limit, with the clock running, holds the FIFO
    // but is not a lost clock
    mark_phase();
    measure = 0;
    fault_window = 1;
    wait_fifo_busy(1);
    excuse_in_flight();
    @(posedge clk_rx_link); #1 rst_rx_link_n = 0;
    repeat (200) @(posedge clk_rx_core);
    if (clock_lost) fail("fh_rx reset of 200 core cycles taken for a lost clock");
    if (fh_rx_link_up) fail("link up while fh_rx reset is held");
    @(posedge clk_rx_link); #1 rst_rx_link_n = 1;
    expect_recovery("long fh_rx reset");
    if (lost_events != 1)
      fail($sformatf("long fh_rx reset counted %0d lost clocks", lost_events - 1));

    // Frames back to back, with their gaps off counter position 0 for three times the bound
    mark_phase();
    measure = 1;
    begin
      int start_delivered, align_before;
      int starts [4];
      start_delivered = delivered;
      align_before    = align_errors;
      longest_run     = 0;
      longest_outside = 0;
      burst_left      = BURST_FRAMES;
      wait (burst_left == 0);
      for (int step = 0; step < 50 && next_expected <= burst_last + 1; step++)
        run_cycles(100);
      if (next_expected <= burst_last + 1)
        fail($sformatf("back-to-back frames: frame %0d not delivered", next_expected));
      if (missing != phase_missing || damaged != phase_damaged || counted != phase_counted)
        fail($sformatf("back-to-back frames: %0d missing, %0d damaged, %0d counts (%0d alignment errors)",
                       missing - phase_missing, damaged - phase_damaged, counted - phase_counted,
                       align_errors - align_before));
      if (longest_run < 3 * ALIGN_BOUND)
        fail($sformatf("back-to-back frames: longest run without a position-0 idle only %0d words",
                       longest_run));
      starts = '{0, 0, 0, 0};
      for (int f = burst_first; f <= burst_last; f++)
        if (pin_start_position[f] >= 0)
          starts[pin_start_position[f]]++;
      $display("back-to-back frames: frames %0d to %0d, start words at positions 0 to 3: %0d %0d %0d %0d",
               burst_first, burst_last, starts[0], starts[1], starts[2], starts[3]);
      $display("back-to-back frames: %0d words at the TX pins without a position-0 idle, %0d of them outside frames",
               longest_run, longest_outside);
      $display("back-to-back frames: %0d frames delivered, %0d alignment errors", delivered - start_delivered,
               align_errors - align_before);
    end

    // A lane slip of one word, which leaves only mixed words between frames
    plain_data = 1;
    begin
      int first_plain;
      first_plain = frame_count + 1;
      wait (frame_at_pins > first_plain);
    end
    slip_lane("lane slip");
    slip_lane("lane restored");

    $display("crossing delay fronthaul RX pins to fh_rx_valid: %0.2f to %0.2f core cycles",
             rx_delay_min, rx_delay_max);
    $display("crossing delay SFD word at the fronthaul RX pins to the fh_rx_valid that carries it: %0.2f to %0.2f core cycles",
             sfd_delay_min, sfd_delay_max);
    $display("crossing delay start entry write to fronthaul TX pins: %0.2f to %0.2f core cycles",
             tx_delay_min, tx_delay_max);
    $display("frame_sent after the first frame word at the TX pins: %0.2f to %0.2f core cycles, %0d reports",
             sent_delay_min, sent_delay_max, sent_reports);
    if (sent_delay_max - sent_delay_min > 1.01 || sent_reports < frame_count / 2)
      fail("frame_sent does not follow the first frame word at a fixed delay");
    $display("frames sent %0d, delivered %0d, missing %0d, damaged %0d, lost in fault windows %0d, counter increments %0d",
             frame_count, delivered, missing, damaged, excused_missing, counted);
    if (errors == 0)
      $display("PASS tb_fh_link");
    else
      $display("FAIL tb_fh_link: %0d errors", errors);
    $finish;
  end

  initial begin
    #(5ms);
    $display("FAIL tb_fh_link: timeout");
    $finish;
  end

endmodule
