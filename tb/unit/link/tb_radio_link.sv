// Radio TX bridge driving the radio RX bridge through a lane model, with faults.
`timescale 1ps/1ps
module tb_radio_link;

  localparam int  MAX_BF      = 600;
  localparam real CORE_PERIOD = 20345.0;   // 49.152 MHz
  localparam real LINK_PERIOD = 6666.667;  // 150 MHz

  // CLOCKS
  logic clk_tx_core = 0;
  logic clk_rx_core = 0;
  logic clk_link = 0;
  logic rx_clock_run = 1;
  logic clk_rx_link;
  real  rx_core_period = CORE_PERIOD;
  real  link_ppm = 0.0;
  real  ppm_phase = 0.0;
  int   seed = 1;

  always #(CORE_PERIOD / 2) clk_tx_core = ~clk_tx_core;
  always #(rx_core_period / 2) clk_rx_core = ~clk_rx_core;

  // The link clock drifts sinusoidally within 100 ppm around a random offset.
  initial begin
    forever begin
      #(LINK_PERIOD * (1.0 + link_ppm * 1.0e-6) / 2.0) clk_link = ~clk_link;
    end
  end
  always @(posedge clk_link) begin
    ppm_phase = ppm_phase + 0.00002;
    link_ppm  = 100.0 * $sin(ppm_phase);
  end

  // The forwarded clock stops cleanly while low.
  logic rx_gate = 1;
  always @(negedge clk_link) rx_gate <= rx_clock_run;
  assign clk_rx_link = clk_link & rx_gate;

  // RESETS
  logic rst_tx_core_n = 0;
  logic rst_rx_core_n = 0;
  logic rst_tx_link_n = 0;
  logic rst_rx_link_n = 0;

  // DUT
  logic [119:0] dl_beat_data;
  logic         dl_beat_valid = 0;
  logic         dl_beat_first = 0;
  logic [15:0]  dl_bf_number = 0;
  logic         dl_bf_symbol_start = 0;
  logic         dl_bf_slot_start = 0;
  logic         dl_bf_mute = 0;
  logic         dl_marker;
  logic         tx_count_drop;
  logic         tx_count_underrun;
  logic [43:0]  radio_tx_word;
  logic [43:0]  radio_rx_word;

  logic         ul_marker;
  logic         ul_beat_valid;
  logic         ul_beat_first;
  logic [119:0] ul_beat_data;
  logic [15:0]  ul_bf_number;
  logic         ul_bf_symbol_start;
  logic         ul_bf_slot_start;
  logic         ul_link_up;
  logic         ul_bf_drop;
  logic         clock_lost;
  logic         rx_count_overflow;
  logic         rx_count_error_word;
  logic         rx_count_align_error;
  logic         rx_count_lost_clock;
  logic         rx_count_bf_drop;

  fhc_radio_tx_bridge tx (
    .clk_core(clk_tx_core), .rst_core_n(rst_tx_core_n),
    .dl_beat_valid(dl_beat_valid), .dl_beat_first(dl_beat_first), .dl_beat_data(dl_beat_data),
    .dl_bf_number(dl_bf_number), .dl_bf_symbol_start(dl_bf_symbol_start),
    .dl_bf_slot_start(dl_bf_slot_start), .dl_bf_mute(dl_bf_mute), .dl_marker(dl_marker),
    .count_drop(tx_count_drop), .count_underrun(tx_count_underrun),
    .clk_radio_tx(clk_link), .rst_radio_tx_n(rst_tx_link_n), .radio_tx_word(radio_tx_word)
  );

  fhc_radio_rx_bridge rx (
    .clk_radio_rx(clk_rx_link), .rst_radio_rx_n(rst_rx_link_n), .radio_rx_word(radio_rx_word),
    .clk_core(clk_rx_core), .rst_core_n(rst_rx_core_n), .ul_acquired(1'b1),
    .ul_marker(ul_marker), .ul_beat_valid(ul_beat_valid), .ul_beat_first(ul_beat_first),
    .ul_beat_data(ul_beat_data), .ul_bf_number(ul_bf_number),
    .ul_bf_symbol_start(ul_bf_symbol_start), .ul_bf_slot_start(ul_bf_slot_start),
    .ul_link_up(ul_link_up), .ul_bf_drop(ul_bf_drop), .clock_lost(clock_lost),
    .count_overflow(rx_count_overflow), .count_error_word(rx_count_error_word),
    .count_align_error(rx_count_align_error), .count_lost_clock(rx_count_lost_clock),
    .count_bf_drop(rx_count_bf_drop)
  );

  // LANE MODEL
  // Each lane is delayed by its own number of bits, which is a word skew of 0 or 1 plus a
  // rotation of 0 to 3 bits.
  int          lane_delay [11];
  logic [15:0] lane_history [11];

  always @(posedge clk_link) begin
    for (int l = 0; l < 11; l++) begin
      logic [15:0] history;
      history = {lane_history[l][11:0], radio_tx_word[4*l +: 4]};
      lane_history[l] <= history;
      radio_rx_word[4*l +: 4] <= history[lane_delay[l] +: 4];
    end
  end

  // SOURCE
  logic [119:0] sent_beat [MAX_BF][128];
  logic [15:0]  sent_number [MAX_BF];
  logic [2:0]   sent_flags [MAX_BF];
  realtime      sent_time [MAX_BF];
  int           sent_count = 0;
  logic         source_on = 0;
  int           beat = 0;

  always @(posedge clk_tx_core) begin
    if (source_on && sent_count < MAX_BF) begin
      if (beat == 0) begin
        sent_number[sent_count] = 16'(1000 + sent_count);
        sent_flags[sent_count]  = {3'(sent_count % 7 == 3), 1'(sent_count % 16 == 0),
                                   1'(sent_count % 4 == 0)};
        sent_time[sent_count]   = $realtime;
      end
      sent_beat[sent_count][beat] = {$urandom, $urandom, $urandom, $urandom};
      dl_beat_valid      <= 1'b1;
      dl_beat_first      <= beat == 0;
      dl_beat_data       <= sent_beat[sent_count][beat];
      dl_bf_number       <= sent_number[sent_count];
      dl_bf_symbol_start <= sent_flags[sent_count][0];
      dl_bf_slot_start   <= sent_flags[sent_count][1];
      dl_bf_mute         <= sent_flags[sent_count][2];
      if (beat == 127) begin
        beat = 0;
        sent_count++;
      end else begin
        beat++;
      end
    end else begin
      dl_beat_valid <= 1'b0;
      dl_beat_first <= 1'b0;
    end
  end

  // SINK AND SCOREBOARD
  int      errors = 0;
  int      next_expected = 0;
  int      delivered = 0;
  int      missing = 0;
  int      damaged = 0;
  int      counted = 0;
  int      collected = 0;
  logic    collecting = 0;
  logic [119:0] got_beat [128];
  realtime last_delivery = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  always @(posedge clk_rx_core) begin
    counted <= counted + tx_count_drop + tx_count_underrun + rx_count_overflow
             + rx_count_error_word + rx_count_align_error + rx_count_lost_clock + rx_count_bf_drop;

    // A BF left unfinished shows up as missing when the next one completes.
    if (rx_count_bf_drop || !rst_rx_core_n)
      collecting = 0;
    if (ul_beat_valid && ul_beat_first) begin
      collecting = 1;
      collected  = 0;
    end
    if (ul_beat_valid) begin
      if (!collecting)
        fail("beat outside a BF");
      else begin
        got_beat[collected] = ul_beat_data;
        collected++;
        if (collected == 128) begin
          int index;
          int bad;
          collecting = 0;
          index = next_expected;
          while (index < sent_count && sent_number[index] != ul_bf_number)
            index++;
          if (index >= sent_count) begin
            fail($sformatf("BF %0d was never sent or came out of order", ul_bf_number));
          end else begin
            missing += index - next_expected;
            bad = 0;
            for (int b = 0; b < 128; b++)
              if (got_beat[b] !== sent_beat[index][b])
                bad++;
            if ({ul_bf_slot_start, ul_bf_symbol_start} != sent_flags[index][1:0])
              bad++;
            if (bad != 0)
              damaged++;
            delivered++;
            next_expected = index + 1;
            last_delivery = $realtime;
          end
        end
      end
    end
  end

  // DROP FLAG
  // ul_bf_drop must come exactly for the BFs whose beats stop short, while their beats are
  // counted, unless the link went down in the BF. With the link up it must come within
  // 8 cycles of the BF's last beat, because the abort follows the last entry that the BF
  // kept. A BF that loses one of its last entries is therefore dropped about 124 cycles
  // after its first beat, which can be after the uplink has started to read it (121
  // cycles for a BF 8 cycles late), and the uplink then takes the next BF as the first
  // discard BF. The latest drop is reported.
  int   drop_beats = -1;         // beats of the current BF, -1 outside a BF
  int   drop_cycles = 0;         // core cycles since its first beat
  int   drop_idle = 0;           // core cycles since its last beat
  int   drop_idle_max = 0;
  bit   drop_link_down = 0;
  int   drop_flags = 0;
  int   drop_latest = 0;
  int   short_bfs = 0;

  always @(posedge clk_rx_core) begin
    if (!rst_rx_core_n) begin
      drop_beats = -1;
    end else begin
      if (drop_beats >= 0) begin
        drop_cycles++;
        drop_idle++;
      end
      if (!ul_link_up) drop_link_down = 1;
      if (ul_bf_drop) begin
        drop_flags++;
        if (drop_beats <= 0 || drop_beats >= 128)
          fail($sformatf("ul_bf_drop after %0d beats of a BF", drop_beats));
        else if (!drop_link_down && drop_idle > 8)
          fail($sformatf("ul_bf_drop %0d cycles after the last beat", drop_idle));
        if (!drop_link_down && drop_idle > drop_idle_max) drop_idle_max = drop_idle;
        if (!drop_link_down && drop_cycles > drop_latest) drop_latest = drop_cycles;
        drop_beats = -1;
      end
      if (ul_beat_valid) begin
        if (ul_beat_first) begin
          if (drop_beats > 0 && drop_beats < 128) begin
            short_bfs++;
            if (!drop_link_down)
              fail($sformatf("BF cut after %0d beats without ul_bf_drop", drop_beats));
          end
          drop_beats = 0;
          drop_cycles = 0;
          drop_link_down = !ul_link_up;
        end
        if (drop_beats >= 0) drop_beats++;
        drop_idle = 0;
        if (drop_beats == 128) drop_beats = -1;
      end
    end
  end

  // LOSS RESET
  // The link half stays in reset for as long as the clock counts as lost.
  int lost_events = 0;

  always @(posedge clk_rx_core)
    if (rx_count_lost_clock) lost_events++;

  always @(negedge clk_rx_core)
    if (rst_rx_core_n && clock_lost && rx.link_rst_n !== 1'b0)
      fail("radio RX link half out of reset while the clock is lost");

  // TX POP PREDICTION
  // The TX link half registers whether its head is free a cycle ahead, and the FIFO pops on
  // that register, so it must always match the head state it predicts.
  always @(negedge clk_link)
    if (rst_tx_link_n && tx.link.head_free !== (!tx.link.head_valid || tx.link.head_done))
      fail($sformatf("TX head free %b with head valid %b and done %b", tx.link.head_free,
                     tx.link.head_valid, tx.link.head_done));

  // CROSSING DELAYS
  // Radio RX: marker word at the RX pins to ul_marker. Radio TX: dl_marker to the marker
  // word at the TX pins. Both in core cycles, paired by BF number.
  realtime rx_pin_time [1024];
  realtime tx_write_time [1024];
  real     rx_delay_min = 1.0e9, rx_delay_max = 0.0;
  real     tx_delay_min = 1.0e9, tx_delay_max = 0.0;
  logic    measure = 0;
  logic    backlog = 0;     // a slow core left entries queued, so markers wait
  int      max_lane_words;

  // A word is at the RX pins once its most delayed lane has arrived: one link cycle for
  // the model's register and one more word when a lane is delayed by four bits or more.
  // Payload words can carry the sync pattern, so a marker is taken only as the first word
  // of a BF leaving the TX link half.
  logic tx_marker_out;
  assign tx_marker_out = radio_tx_word[43:32] == 12'hB4D && tx.link.sending && tx.link.words_sent == 1;

  always @(posedge clk_link)
    if (tx_marker_out)
      rx_pin_time[radio_tx_word[25:16]] = $realtime + (1 + max_lane_words) * LINK_PERIOD;

  always @(posedge clk_rx_core) begin
    if (ul_marker && measure && rx_pin_time[rx.core.next_number[9:0]] > 0) begin
      real cycles;
      cycles = ($realtime - rx_pin_time[rx.core.next_number[9:0]]) / CORE_PERIOD;
      if (cycles < rx_delay_min) rx_delay_min = cycles;
      if (cycles > rx_delay_max) rx_delay_max = cycles;
    end
  end

  always @(posedge clk_tx_core)
    if (dl_marker)
      tx_write_time[dl_bf_number[9:0]] = $realtime;

  always @(posedge clk_link) begin
    if (tx_marker_out && measure && tx_write_time[radio_tx_word[25:16]] > 0) begin
      real cycles;
      cycles = ($realtime - tx_write_time[radio_tx_word[25:16]]) / CORE_PERIOD;
      if (cycles < tx_delay_min) tx_delay_min = cycles;
      if (cycles > tx_delay_max) tx_delay_max = cycles;
    end
  end

  // PHASES
  int phase_missing;
  int phase_counted;
  int phase_damaged;

  task automatic mark_phase();
    phase_missing = missing;
    phase_counted = counted;
    phase_damaged = damaged;
  endtask

  task automatic run_bfs(input int count);
    repeat (count * 128) @(posedge clk_tx_core);
  endtask

  task automatic expect_clean(input string name, input int bfs);
    int start_delivered;
    mark_phase();
    start_delivered = delivered;
    run_bfs(bfs);
    if (missing != phase_missing || damaged != phase_damaged || counted != phase_counted)
      fail($sformatf("%s: %0d missing, %0d damaged, %0d counts in clean traffic", name,
                     missing - phase_missing, damaged - phase_damaged, counted - phase_counted));
    if (delivered - start_delivered < bfs - 2)
      fail($sformatf("%s: only %0d of %0d BFs delivered", name, delivered - start_delivered, bfs));
    if (!ul_link_up)
      fail($sformatf("%s: link not up", name));
    $display("%s: %0d BFs delivered", name, delivered - start_delivered);
  endtask

  // Faults may lose BFs, but every loss after the fault window must be counted, and the
  // link must deliver again.
  task automatic expect_recovery(input string name, input int excused);
    realtime fault_end;
    fault_end = $realtime;
    run_bfs(12);
    if (last_delivery < fault_end)
      fail($sformatf("%s: no BF delivered after the fault", name));
    if ((missing - phase_missing) + (damaged - phase_damaged) > (counted - phase_counted) + excused)
      fail($sformatf("%s: %0d BFs missing and %0d damaged against %0d counts and %0d excused",
                     name, missing - phase_missing, damaged - phase_damaged,
                     counted - phase_counted, excused));
    $display("%s: %0d missing, %0d damaged, %0d counts", name, missing - phase_missing,
             damaged - phase_damaged, counted - phase_counted);
    run_bfs(2);
    measure = !backlog;
    expect_clean({name, " recovered"}, 10);
  endtask

  task automatic wait_fifo_busy(input bit rx_side);
    do @(posedge clk_tx_core);
    while (rx_side ? (rx.fifo.write_binary[3:0] == 0 || rx.fifo.write_level == 0 || rx.core.bf_queued == 0)
                   : (tx.fifo.write_binary[3:0] == 0 || tx.fifo.write_level == 0
                      || !tx.link.sending));
  endtask

  // A one-cycle reset pulse, then the first cycle after it must find the FIFO held.
  task automatic pulse_reset(input int which);
    case (which)
      0: begin @(posedge clk_rx_link); #1 rst_rx_link_n = 0; @(posedge clk_rx_link); #1 rst_rx_link_n = 1;
               @(posedge clk_rx_link); #1;
               if (rx.fifo.write_ready) fail("radio RX FIFO accepts in the first link cycle after reset");
         end
      1: begin @(posedge clk_rx_core); #1 rst_rx_core_n = 0; @(posedge clk_rx_core); #1 rst_rx_core_n = 1;
               @(posedge clk_rx_core); #1;
               if (rx.fifo.read_valid) fail("radio RX FIFO offers data in the first core cycle after reset");
         end
      2: begin @(posedge clk_tx_core); #1 rst_tx_core_n = 0; @(posedge clk_tx_core); #1 rst_tx_core_n = 1;
               @(posedge clk_tx_core); #1;
               if (tx.fifo.write_ready) fail("radio TX FIFO accepts in the first core cycle after reset");
         end
      default: begin @(posedge clk_link); #1 rst_tx_link_n = 0; @(posedge clk_link); #1 rst_tx_link_n = 1;
               @(posedge clk_link); #1;
               if (tx.fifo.read_valid) fail("radio TX FIFO offers data in the first link cycle after reset");
         end
    endcase
  endtask

  initial begin
    int lost_before;
    int drops_before;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("seed %0d", seed);
    void'($urandom(seed));
    ppm_phase = real'($urandom % 1000) / 100.0;
    for (int l = 0; l < 11; l++)
      lane_delay[l] = 4 * ($urandom % 2) + $urandom % 4;
    max_lane_words = 0;
    for (int l = 0; l < 11; l++) begin
      lane_history[l] = '0;
      if (lane_delay[l] >= 4)
        max_lane_words = 1;
    end
    $write("lane delays in bits:");
    for (int l = 0; l < 11; l++)
      $write(" %0d", lane_delay[l]);
    $display("");

    // Bring-up
    #(100ns);
    rst_tx_core_n = 1; rst_rx_core_n = 1; rst_tx_link_n = 1; rst_rx_link_n = 1;
    source_on = 1;
    run_bfs(6);
    if (!ul_link_up) fail("link not up after training");
    mark_phase();
    run_bfs(2);
    measure = 1;
    expect_clean("steady traffic", 30);

    // Lost received clock mid-BF, then recovery without any other reset
    mark_phase();
    measure = 0;
    wait_fifo_busy(1);
    lost_before = 0;
    @(negedge clk_link) rx_clock_run = 0;
    // 16 silent cycles after the last toggle edge, which can come up to three cycles
    // before the stop, plus two for the synchronizer
    repeat (22) @(posedge clk_rx_core);
    if (!clock_lost) fail("clock loss not detected within 22 core cycles");
    // The link-up flag is registered one cycle after the loss.
    repeat (2) @(posedge clk_rx_core);
    if (ul_link_up) fail("link still up with the clock stopped");
    repeat (150) @(posedge clk_rx_core);
    @(negedge clk_link) rx_clock_run = 1;
    repeat (30) @(posedge clk_rx_core);
    if (clock_lost) fail("clock loss not cleared after the clock returned");
    expect_recovery("lost clock", 3);
    if (lost_events != 1) fail($sformatf("%0d lost-clock counts for one stop", lost_events));

    // Single-side resets at a non-zero FIFO pointer
    mark_phase();
    measure = 0;
    wait_fifo_busy(1);
    pulse_reset(0);
    expect_recovery("radio_rx reset", 2);
    mark_phase();
    measure = 0;
    wait_fifo_busy(1);
    pulse_reset(1);
    expect_recovery("RX core reset", 2);
    mark_phase();
    measure = 0;
    wait_fifo_busy(0);
    pulse_reset(2);
    expect_recovery("TX core reset", 2);
    mark_phase();
    measure = 0;
    wait_fifo_busy(0);
    pulse_reset(3);
    expect_recovery("radio_tx reset", 2);

    // Overflow: the RX core clock runs too slow for the link. Entries that are still queued
    // when it is back stay queued, because BFs come at the core rate, so the crossing delay
    // is measured only before.
    mark_phase();
    measure = 0;
    backlog = 1;
    drops_before = drop_flags;
    rx_core_period = 28000.0;
    run_bfs(10);
    rx_core_period = CORE_PERIOD;
    expect_recovery("RX FIFO overflow", 0);
    if (drop_flags == drops_before)
      fail("no ul_bf_drop in the overflow phase");
    $display("RX FIFO overflow: %0d BFs flagged by ul_bf_drop, the latest %0d cycles after its first beat",
             drop_flags - drops_before, drop_latest);

    // Overflow inside one BF: the RX core clock runs slow for 70 cycles from the 10th
    // beat of a BF, so the FIFO fills, the BF loses an entry, and the core half then waits
    // for the next marker with the FIFO empty.
    mark_phase();
    measure = 0;
    drops_before = drop_flags;
    drop_latest = 0;
    drop_idle_max = 0;
    run_bfs(2);
    do @(posedge clk_rx_core); while (!(ul_beat_valid && ul_beat_first));
    repeat (10) @(posedge clk_rx_core);
    rx_core_period = 32000.0;
    repeat (70) @(posedge clk_rx_core);
    rx_core_period = CORE_PERIOD;
    expect_recovery("overflow inside a BF", 0);
    if (drop_flags != drops_before + 1)
      fail($sformatf("%0d BFs flagged by ul_bf_drop for an overflow inside one BF", drop_flags - drops_before));
    $display("overflow inside a BF: %0d BFs flagged by ul_bf_drop, %0d cycles after its first beat, %0d after its last",
             drop_flags - drops_before, drop_latest, drop_idle_max);

    // A radio_rx reset far longer than the loss limit, with the clock running, holds the
    // FIFO but is not a lost clock
    mark_phase();
    measure = 0;
    wait_fifo_busy(1);
    lost_before = lost_events;
    @(posedge clk_rx_link); #1 rst_rx_link_n = 0;
    repeat (200) @(posedge clk_rx_core);
    if (clock_lost) fail("radio_rx reset of 200 core cycles taken for a lost clock");
    if (ul_link_up) fail("link up while radio_rx reset is held");
    @(posedge clk_rx_link); #1 rst_rx_link_n = 1;
    expect_recovery("long radio_rx reset", 2);
    if (lost_events != lost_before)
      fail($sformatf("long radio_rx reset counted %0d lost clocks", lost_events - lost_before));

    $display("crossing delay radio RX pins to ul_marker: %0.2f to %0.2f core cycles",
             rx_delay_min, rx_delay_max);
    $display("crossing delay dl_marker to radio TX pins: %0.2f to %0.2f core cycles",
             tx_delay_min, tx_delay_max);
    $display("BFs sent %0d, delivered %0d, missing %0d, damaged %0d, counter increments %0d",
             sent_count, delivered, missing, damaged, counted);
    if (errors == 0)
      $display("PASS tb_radio_link");
    else
      $display("FAIL tb_radio_link: %0d errors", errors);
    $finish;
  end

  initial begin
    #(5ms);
    $display("FAIL tb_radio_link: timeout");
    $finish;
  end

endmodule
module tb_radio_debug;
  logic verbose = $test$plusargs("verbose");
  always @(posedge tb_radio_link.clk_rx_core) if (verbose) begin
    if (tb_radio_link.tx_count_drop) $display("%0t tx drop level=%0d trained=%0d held=%0d", $realtime, tb_radio_link.tx.write_level, tb_radio_link.tx.trained_sync, tb_radio_link.tx.write_held);
    if (tb_radio_link.tx_count_underrun) $display("%0t tx underrun", $realtime);
    if (tb_radio_link.rx_count_overflow) $display("%0t rx overflow", $realtime);
    if (tb_radio_link.rx_count_error_word) $display("%0t rx error word", $realtime);
    if (tb_radio_link.rx_count_align_error) $display("%0t rx align", $realtime);
    if (tb_radio_link.rx_count_lost_clock) $display("%0t rx lost", $realtime);
    if (tb_radio_link.rx_count_bf_drop) $display("%0t rx bf drop", $realtime);
  end
endmodule
