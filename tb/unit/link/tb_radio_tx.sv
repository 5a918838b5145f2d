// Radio TX bridge alone, every BF on the link checked word by word and every count exactly.
`timescale 1ps/1ps
module tb_radio_tx;

  localparam int  MAX_BF      = 400;
  localparam int  BF_WORDS    = 351;
  localparam real CORE_PERIOD = 20345.0;   // 49.152 MHz
  localparam real LINK_PERIOD = 6666.667;  // 150 MHz

  // CLOCKS
  // The link clock runs at a fixed offset within 100 ppm and can be stopped while low,
  // which is how the bench fills the FIFO.
  logic clk_core = 0;
  logic clk_link_free = 0;
  logic link_run = 1;
  logic link_gate = 1;
  logic clk_link;
  real  link_ppm = 0.0;
  int   seed = 1;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial forever #(LINK_PERIOD * (1.0 + link_ppm * 1.0e-6) / 2.0) clk_link_free = ~clk_link_free;
  always @(negedge clk_link_free) link_gate <= link_run;
  assign clk_link = clk_link_free & link_gate;

  // DUT
  logic         rst_core_n = 0;
  logic         rst_link_n = 0;
  logic         dl_beat_valid = 0;
  logic         dl_beat_first = 0;
  logic [119:0] dl_beat_data = '0;
  logic [15:0]  dl_bf_number = 0;
  logic         dl_bf_symbol_start = 0;
  logic         dl_bf_slot_start = 0;
  logic         dl_bf_mute = 0;
  logic         dl_marker;
  logic         count_drop;
  logic         count_underrun;
  logic [43:0]  radio_tx_word;

  fhc_radio_tx_bridge dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .dl_beat_valid(dl_beat_valid), .dl_beat_first(dl_beat_first), .dl_beat_data(dl_beat_data),
    .dl_bf_number(dl_bf_number), .dl_bf_symbol_start(dl_bf_symbol_start),
    .dl_bf_slot_start(dl_bf_slot_start), .dl_bf_mute(dl_bf_mute), .dl_marker(dl_marker),
    .count_drop(count_drop), .count_underrun(count_underrun),
    .clk_radio_tx(clk_link), .rst_radio_tx_n(rst_link_n), .radio_tx_word(radio_tx_word)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  // SOURCE
  // BFs follow each other without a gap, as from the sample buffer. A BF can be cut to 127
  // beats or stall for a number of cycles after one of its beats.
  logic [119:0] sent_beat [MAX_BF][128];
  logic [15:0]  sent_number [MAX_BF];
  logic [2:0]   sent_flags [MAX_BF];       // mute, slot start, symbol start
  int           sent_beats [MAX_BF];
  int           sent_edge [MAX_BF];        // core edge that samples the first beat
  realtime      sent_time [MAX_BF];
  int           sent_count = 0;
  bit           source_on = 0;
  int           beat = 0;
  int           core_edge = 0;
  int           short_bf = -1;
  int           stall_bf = -1;
  int           stall_after = 0;
  int           stall_cycles = 0;
  int           stall_left = 0;

  always @(posedge clk_core) begin
    core_edge++;
    if (stall_left > 0) begin
      stall_left--;
      dl_beat_valid <= 1'b0;
      dl_beat_first <= 1'b0;
    end else if (source_on && sent_count < MAX_BF) begin
      if (beat == 0) begin
        sent_number[sent_count] = 16'(1000 + sent_count);
        sent_flags[sent_count]  = {1'($urandom % 5 == 0), 1'(sent_count % 16 == 0), 1'(sent_count % 4 == 0)};
        sent_beats[sent_count]  = sent_count == short_bf ? 127 : 128;
        sent_edge[sent_count]   = core_edge + 1;
        sent_time[sent_count]   = $realtime + CORE_PERIOD;
      end
      sent_beat[sent_count][beat] = {$urandom, $urandom, $urandom, $urandom};
      dl_beat_valid      <= 1'b1;
      dl_beat_first      <= beat == 0;
      dl_beat_data       <= sent_beat[sent_count][beat];
      dl_bf_number       <= sent_number[sent_count];
      dl_bf_symbol_start <= sent_flags[sent_count][0];
      dl_bf_slot_start   <= sent_flags[sent_count][1];
      dl_bf_mute         <= sent_flags[sent_count][2];
      if (sent_count == stall_bf && beat == stall_after)
        stall_left = stall_cycles;
      beat++;
      if (beat == sent_beats[sent_count]) begin
        for (int b = beat; b < 128; b++)
          sent_beat[sent_count][b] = '0;
        beat = 0;
        sent_count++;
      end
    end else begin
      dl_beat_valid <= 1'b0;
      dl_beat_first <= 1'b0;
    end
  end

  // EXPECTED WORDS
  function automatic logic [7:0] crc8(input logic [35:0] data);
    logic [7:0] crc = '0;
    for (int i = 35; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  function automatic bit is_marker(input logic [43:0] word);
    return word[43:32] == 12'hB4D && word[7:0] == crc8(word[43:8]);
  endfunction

  function automatic logic [43:0] marker_of(input int index);
    logic [35:0] upper;
    upper = {12'hB4D, sent_number[index], sent_flags[index][0], sent_flags[index][1],
             sent_flags[index][2], 5'd0};
    return {upper, crc8(upper)};
  endfunction

  logic [43:0] expected [BF_WORDS];

  task automatic expected_bf(input int index);
    logic [15399:0] payload;
    payload = '0;
    for (int b = 0; b < 128; b++)
      payload[120*b +: 120] = sent_beat[index][b];
    expected[0] = marker_of(index);
    for (int w = 1; w < BF_WORDS; w++)
      expected[w] = payload[44*(w-1) +: 44];
  endtask

  // RESETS
  // A BF is lost to a reset, and never counted, if its first beat came before the reset
  // asserted (before it ended, for a core reset, whose core half does not see it) and its
  // last word had not left the link by then. Only BFs of the last 300 cycles can be.
  bit      reset_core_side [16];
  realtime reset_start [16];
  realtime reset_finish [16];
  int      reset_count = 0;
  realtime bf_done_time [MAX_BF];

  function automatic bit lost_to_reset(input int index);
    realtime limit;
    for (int r = 0; r < reset_count; r++) begin
      limit = reset_core_side[r] ? reset_finish[r] : reset_start[r];
      if (sent_time[index] < limit && sent_time[index] + 300 * CORE_PERIOD > reset_start[r]
          && (bf_done_time[index] == 0 || bf_done_time[index] > reset_start[r]))
        return 1;
    end
    return 0;
  endfunction

  // COUNTS
  // A drop is counted in the cycle after the first beat that the core half refuses.
  int drop_edge_of [MAX_BF];
  int drop_count = 0;
  int underrun_count = 0;

  always @(negedge clk_core) begin
    if (count_drop === 1'b1) begin
      int found;
      found = -1;
      drop_count++;
      for (int i = 0; i <= sent_count && i < MAX_BF; i++)
        if (sent_edge[i] == core_edge) found = i;
      if (found < 0) fail("RADIO_TX_DROP counted away from a first beat");
      else drop_edge_of[found] = core_edge;
    end
    if (count_underrun === 1'b1)
      underrun_count++;
    if (count_drop === 1'bx || count_underrun === 1'bx)
      fail("unknown count output");
  end

  // LINK MONITOR
  // Outside a BF every word must be the idle word of its counter position or a marker,
  // and a marker starts exactly 351 words.
  int          words_since_reset = 0;
  int          idle_position = 0;
  int          position = -1;
  logic [43:0] received [BF_WORDS];
  bit          word_fresh = 0;
  int          next_index = 0;      // first BF not yet resolved
  int          exact_bfs = 0;
  int          padded_bfs = 0;       // padded and counted
  int          absent_bfs = 0;       // dropped and counted
  int          lost_bfs = 0;         // lost to a reset
  int          damaged_bfs = 0;      // padded, absent or lost
  int          marker_words = 0;
  int          expected_drops = 0;

  task automatic resolve_absent(input int index);
    damaged_bfs++;
    if (drop_edge_of[index] != 0) begin
      absent_bfs++;
      expected_drops++;
    end else if (lost_to_reset(index)) begin
      lost_bfs++;
    end else begin
      fail($sformatf("BF %0d never reached the link and was not counted", sent_number[index]));
    end
  endtask

  task automatic resolve_bf(input bit cut_by_reset);
    int index;
    int mismatch;
    // The source may still be sending the BF that the link has already ended.
    index = next_index;
    while (index <= sent_count && index < MAX_BF && sent_number[index] != received[0][31:16])
      index++;
    if (index > sent_count || index >= MAX_BF) begin
      fail($sformatf("marker of BF %0d out of order or never sent (next BF %0d, %0d sent)",
                     received[0][31:16], sent_number[next_index], sent_count));
      return;
    end
    for (int i = next_index; i < index; i++)
      resolve_absent(i);
    next_index = index + 1;
    bf_done_time[index] = cut_by_reset ? 0 : $realtime;
    expected_bf(index);

    if (drop_edge_of[index] != 0)
      fail($sformatf("BF %0d was counted as dropped but reached the link", sent_number[index]));
    if (received[0] !== expected[0]) begin
      fail($sformatf("BF %0d marker %h, expected %h", sent_number[index], received[0], expected[0]));
      damaged_bfs++;
      return;
    end

    mismatch = -1;
    for (int w = 1; w < BF_WORDS && mismatch < 0; w++)
      if (cut_by_reset && w >= position) mismatch = w;
      else if (received[w] !== expected[w]) mismatch = w;
    if (mismatch < 0 && sent_beats[index] == 128) begin
      exact_bfs++;
      return;
    end

    damaged_bfs++;
    if (cut_by_reset) begin
      if (!lost_to_reset(index))
        fail($sformatf("BF %0d cut on the link outside a reset", sent_number[index]));
      lost_bfs++;
      return;
    end
    if (mismatch < 0) mismatch = BF_WORDS;
    for (int w = mismatch; w < BF_WORDS; w++)
      if (received[w] !== '0) begin
        fail($sformatf("BF %0d word %0d: got %h, expected %h or a zero pad from word %0d",
                       sent_number[index], w, received[w], expected[w], mismatch));
        return;
      end
    $display("BF %0d padded with zero words from word %0d%s", sent_number[index], mismatch,
             lost_to_reset(index) ? ", lost to a reset" : "");
    if (lost_to_reset(index)) lost_bfs++;
    else padded_bfs++;
  endtask

  // The link word changes at each rising edge out of reset, so it is read on the falling one.
  always @(posedge clk_link) word_fresh <= rst_link_n;

  always @(negedge rst_link_n) begin
    if (position >= 0) begin
      for (int w = position; w < BF_WORDS; w++) received[w] = 'x;
      resolve_bf(1);
    end
    position = -1;
    words_since_reset = 0;
    idle_position = 0;
  end

  always @(negedge clk_link) begin
    if (rst_link_n && word_fresh) begin
      logic [43:0] word;
      word = radio_tx_word;
      words_since_reset++;
      if (position >= 0) begin
        received[position] = word;
        position++;
        if (position == BF_WORDS) begin
          resolve_bf(0);
          position = -1;
        end
      end else if (word === (idle_position == 0 ? {44{1'b1}} : 44'h0)) begin
      end else if (is_marker(word)) begin
        marker_words++;
        if (words_since_reset <= 256)
          fail($sformatf("marker after only %0d words since the link reset", words_since_reset - 1));
        received[0] = word;
        position = 1;
      end else begin
        fail($sformatf("word %h outside a BF is neither the idle word of position %0d nor a marker",
                       word, idle_position));
      end
      idle_position = (idle_position + 1) % 4;
    end
  end

  // HEAD INVARIANT
  // The link half decides a cycle ahead whether its head is free, and the FIFO pops on
  // that register, so it must match the head state it predicts.
  // The FIFO must show no entry while the link half still clears its head after a core reset.
  always @(negedge clk_link) begin
    if (rst_link_n && dut.link.head_free !== (!dut.link.head_valid || dut.link.head_done))
      fail($sformatf("head free %b with head valid %b and done %b", dut.link.head_free,
                     dut.link.head_valid, dut.link.head_done));
    if (rst_link_n && dut.link.fifo_valid && !dut.link.fifo_up)
      fail("FIFO entry offered while the link half clears its head");
    if (rst_link_n && dut.link.head_usable !== (dut.link.head_valid && !dut.link.head_cut))
      fail("registered head_usable differs from head_valid and head_cut");
  end

  // PHASES
  int phase_damaged;

  task automatic run_bfs(input int count);
    repeat (count * 128) @(posedge clk_core);
  endtask

  // BFs that no later marker has resolved are taken as absent once they are well overdue.
  // Drops are checked BF by BF as they resolve, underruns here against the padded BFs.
  task automatic check_counts(input string name);
    while (next_index < sent_count && sent_time[next_index] + 600 * CORE_PERIOD < $realtime) begin
      resolve_absent(next_index);
      next_index++;
    end
    if (underrun_count != padded_bfs)
      fail($sformatf("%s: RADIO_TX_UNDERRUN counted %0d, %0d BFs padded outside resets", name,
                     underrun_count, padded_bfs));
    if (drop_count != expected_drops + pending_drops())
      fail($sformatf("%s: RADIO_TX_DROP counted %0d, %0d BFs absent outside resets", name, drop_count,
                     expected_drops + pending_drops()));
  endtask

  function automatic int pending_drops();
    int pending = 0;
    for (int i = next_index; i < sent_count; i++)
      if (drop_edge_of[i] != 0) pending++;
    return pending;
  endfunction

  // A fault may damage at most the given number of BFs, counted as above, and the BFs
  // after it must all be exact.
  task automatic expect_fault(input string name, input int allowed);
    int damaged;
    run_bfs(6);
    check_counts(name);
    damaged = damaged_bfs - phase_damaged;
    $display("%s: %0d BFs damaged (padded %0d, dropped %0d, lost to resets %0d)", name, damaged,
             padded_bfs, absent_bfs, lost_bfs);
    if (damaged == 0 && allowed > 0) fail($sformatf("%s: the fault damaged no BF", name));
    if (damaged > allowed) fail($sformatf("%s: %0d BFs damaged, at most %0d allowed", name, damaged, allowed));
    phase_damaged = damaged_bfs;
    run_bfs(8);
    check_counts({name, " recovered"});
    if (damaged_bfs != phase_damaged)
      fail($sformatf("%s: %0d BFs damaged after recovery", name, damaged_bfs - phase_damaged));
    phase_damaged = damaged_bfs;
  endtask

  task automatic reset_core(input int cycles);
    @(posedge clk_core);
    #1 rst_core_n = 0;
    reset_core_side[reset_count] = 1;
    reset_start[reset_count] = $realtime;
    reset_finish[reset_count] = $realtime + 1.0e12;
    reset_count++;
    repeat (cycles) @(posedge clk_core);
    #1 rst_core_n = 1;
    reset_finish[reset_count - 1] = $realtime;
    @(posedge clk_core);
    #1;
    if (dut.fifo.write_ready) fail("FIFO accepts in the first core cycle after a core reset");
  endtask

  task automatic reset_link(input int cycles);
    @(posedge clk_link);
    #1;
    reset_core_side[reset_count] = 0;
    reset_start[reset_count] = $realtime;
    reset_finish[reset_count] = $realtime + 1.0e12;
    reset_count++;
    rst_link_n = 0;
    repeat (cycles) @(posedge clk_link);
    #1 rst_link_n = 1;
    reset_finish[reset_count - 1] = $realtime;
    @(posedge clk_link);
    #1;
    if (dut.fifo.read_valid) fail("FIFO offers data in the first link cycle after a link reset");
  endtask

  // Waits for the link half to be in a BF, or holding a BF start, at the given word.
  task automatic wait_link_word(input int word);
    do @(posedge clk_link);
    while (!(dut.link.sending && dut.link.words_sent == 9'(word)));
  endtask

  task automatic wait_waiting_start();
    do @(posedge clk_link);
    while (!(dut.link.head_valid && dut.link.head_first && !dut.link.sending && !dut.link.padding));
  endtask

  int length;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("seed %0d", seed);
    void'($urandom(seed));
    link_ppm = real'(int'($urandom % 201) - 100);
    $display("link clock offset %0.0f ppm", link_ppm);
    for (int i = 0; i < MAX_BF; i++) begin
      drop_edge_of[i] = 0;
      bf_done_time[i] = 0;
      sent_edge[i] = -1;
    end

    // Bring-up and steady traffic
    #(100ns);
    rst_core_n = 1;
    rst_link_n = 1;
    source_on = 1;
    run_bfs(4);
    phase_damaged = damaged_bfs;
    run_bfs(20);
    check_counts("steady traffic");
    if (damaged_bfs > 3) fail($sformatf("%0d BFs damaged at start-up", damaged_bfs));
    phase_damaged = damaged_bfs;
    run_bfs(10);
    check_counts("steady traffic");
    if (damaged_bfs != phase_damaged || exact_bfs < 25)
      fail($sformatf("steady traffic: %0d exact, %0d damaged", exact_bfs, damaged_bfs - phase_damaged));
    phase_damaged = damaged_bfs;

    // Core reset while the link half holds a BF start that waits for its entries
    wait_waiting_start();
    reset_core(2);
    expect_fault("core reset with a waiting BF start", 1);

    // Core reset while a BF is on the link
    wait_link_word(150);
    reset_core(2);
    expect_fault("core reset inside a BF", 1);

    // Link reset while a BF is on the link
    wait_link_word(200);
    reset_link(6);
    expect_fault("link reset inside a BF", 3);

    // Link clock stopped inside a BF until the FIFO is full, for several lengths
    for (int k = 0; k < 5; k++) begin
      length = k == 0 ? 40 : k == 1 ? 52 : k == 2 ? 58 : k == 3 ? 64 : 90;
      wait_link_word(100 + 3 * k + 7 * (seed % 5));
      @(negedge clk_link_free) link_run = 0;
      repeat (length) @(posedge clk_core);
      @(negedge clk_link_free) link_run = 1;
      expect_fault($sformatf("link clock stopped for %0d core cycles", length), 2);
    end

    // A 127-beat BF followed at once by the next
    short_bf = sent_count + 2;
    expect_fault("127-beat BF", 1);

    // Beats stop for 40 cycles inside a BF, so the link runs dry
    stall_bf = sent_count + 2;
    stall_after = 60;
    stall_cycles = 40;
    expect_fault("beats stopped inside a BF", 1);

    $display("BFs sent %0d: exact %0d, padded %0d, dropped %0d, lost to resets %0d; markers %0d; counts drop %0d underrun %0d",
             sent_count, exact_bfs, padded_bfs, absent_bfs, lost_bfs, marker_words, drop_count, underrun_count);
    if (errors == 0)
      $display("PASS tb_radio_tx");
    else
      $display("FAIL tb_radio_tx: %0d errors", errors);
    $finish;
  end

  initial begin
    #(10ms);
    $display("FAIL tb_radio_tx: timeout");
    $finish;
  end

endmodule
