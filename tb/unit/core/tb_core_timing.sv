// Timing and control with the register block: acquisition, slips, playout and latency.
module tb_core_timing;
  import fhc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  localparam int UL_CROSSING = 11;
  localparam int DL_CROSSING = 7;

  // STIMULUS SIGNALS
  logic        ul_marker = 1'b0, ul_beat_valid = 1'b0, ul_beat_first = 1'b0, ul_link_up = 1'b0;
  logic        ul_bf_drop = 1'b0;
  logic [15:0] ul_bf_number = '0;
  logic        frame_sent = 1'b0;
  logic [15:0] frame_sent_bf_number = '0;
  logic        good_frame = 1'b0, dfr_commit = 1'b0;
  logic [15:0] good_frame_sfd_time = '0, good_frame_bf_number = '0, dfr_commit_bf_number = '0;
  logic        dl_marker = 1'b0;
  logic [15:0] dl_marker_bf_number = '0;

  logic        access_valid = 1'b0, access_write = 1'b0;
  logic [9:0]  access_address = '0;
  logic [31:0] access_wdata = '0;
  logic [1:0]  count_increment [30];

  // DUT
  logic [15:0] core_time;
  logic        read_valid, read_symbol_start, read_slot_start, read_discard, ul_acquired, ul_slip, write_hold;
  logic [6:0]  read_cycle;
  logic [15:0] read_bf_number;
  logic        dl_acquired, dl_playing, dl_slip, dl_bf_start, dl_bf_symbol_start, dl_bf_slot_start;
  logic [15:0] dl_next_bf_number, dl_cycles_to_next, dl_bf_number;
  logic [7:0]  compressor_gate_enable, decompressor_gate_enable;
  logic        ul_latency_valid, dl_latency_valid;
  logic [31:0] ul_latency, dl_latency;
  logic [11:0] playout_offset;

  fhc_core_timing #(.UL_CROSSING_DELAY(UL_CROSSING), .DL_CROSSING_DELAY(DL_CROSSING)) timing (
    .clk, .rst_n, .core_time,
    .ul_marker, .ul_beat_valid, .ul_beat_first, .ul_bf_number, .ul_link_up, .ul_bf_drop,
    .read_valid, .read_cycle, .read_bf_number, .read_symbol_start, .read_slot_start, .read_discard,
    .ul_acquired, .ul_slip, .write_hold, .frame_sent, .frame_sent_bf_number,
    .good_frame, .good_frame_sfd_time, .good_frame_bf_number, .dfr_commit, .dfr_commit_bf_number, .dfr_slip(1'b0),
    .playout_offset, .dl_link_up(1'b1), .dl_acquire(), .dl_acquire_window(), .dl_acquire_bf_number(), .dl_acquired, .dl_playing, .dl_next_bf_number, .dl_cycles_to_next, .dl_slip,
    .dl_bf_start, .dl_bf_number, .dl_bf_symbol_start, .dl_bf_slot_start,
    .dl_marker, .dl_marker_bf_number, .compressor_gate_enable, .decompressor_gate_enable,
    .ul_latency_valid, .ul_latency, .dl_latency_valid, .dl_latency
  );

  logic        access_done;
  logic [31:0] access_rdata;
  logic        ratio_select;
  logic [9:0]  launch_offset;
  logic [191:0] axc_step_offset;
  logic [47:0] mac_dst, mac_src;
  logic [3:0]  alarm;
  logic        radio_rx_clock_lost = 1'b0;
  logic [19:0] fifo_level = '0;
  logic [63:0] smooth_fill = '0;

  fhc_core_regs registers (
    .clk, .rst_n,
    .access_valid, .access_write, .access_address, .access_wdata, .access_done, .access_rdata,
    .ratio_select, .launch_offset, .playout_offset, .axc_step_offset, .mac_dst, .mac_src,
    .link_status({1'b1, dl_acquired, ul_acquired, 1'b0, ul_link_up}),
    .radio_rx_clock_lost, .fh_rx_clock_lost(1'b0), .alarm,
    .ul_latency_valid, .ul_latency, .dl_latency_valid, .dl_latency,
    .win_done(1'b0), .win_length('0), .fifo_level, .smooth_fill, .count_increment
  );

  always_comb begin
    for (int i = 0; i < 30; i++)
      count_increment[i] = 2'd0;
    count_increment[9] = 2'(ul_slip);
    count_increment[24] = 2'(dl_slip);
    count_increment[20] = extra_increment;
    count_increment[28] = bf_drop_increment;
    count_increment[15] = overflow_increment;
  end

  logic [1:0] extra_increment = 2'd0;
  logic [1:0] bf_drop_increment = 2'd0;
  logic [1:0] overflow_increment = 2'd0;

  // CHECKS
  int failures = 0;

  task automatic expect_equal(string what, longint got, longint want);
    if (got != want) begin
      $display("%s: %0d, expected %0d", what, got, want);
      failures++;
    end
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] value);
    @(negedge clk);
    access_valid = 1'b1;
    access_write = 1'b0;
    access_address = address[11:2];
    @(negedge clk);
    access_valid = 1'b0;
    while (!access_done) @(negedge clk);
    value = access_rdata;
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] value);
    @(negedge clk);
    access_valid = 1'b1;
    access_write = 1'b1;
    access_address = address[11:2];
    access_wdata = value;
    @(negedge clk);
    access_valid = 1'b0;
    access_write = 1'b0;
  endtask

  task automatic check_register(string what, logic [11:0] address, logic [31:0] want);
    logic [31:0] value;
    register_read(address, value);
    expect_equal(what, value, want);
  endtask

  // UPLINK BF WRITES
  // BF k of the radio link starts writing at base + 128 k + jitter[k]. BF k is dropped by
  // the bridge drop_after[k] cycles after its first beat.
  int  ul_base = 100;
  int  ul_jitter [64];
  int  ul_first_bf = 1918;              // two BFs before a slot start
  int  ul_count = 40;
  int  drop_after [int];
  int  cycle = 0;
  bit  ul_running = 0;
  int  write_cycles [64];

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (ul_running) begin
      int near;
      ul_beat_valid = 1'b0;
      ul_beat_first = 1'b0;
      ul_marker = 1'b0;
      ul_bf_drop = 1'b0;
      near = (cycle - ul_base) / 128;
      for (int k = near - 2; k <= near + 1; k++) begin
        int start;
        if (k < 0 || k >= ul_count) continue;
        start = ul_base + 128 * k + (k < 64 ? ul_jitter[k] : 0);
        if (cycle == start - 2) begin
          ul_marker = 1'b1;
          ul_bf_number = 16'((ul_first_bf + k) % BF_PER_RADIO_FRAME);
        end
        if (cycle == start) begin
          ul_beat_valid = 1'b1;
          ul_beat_first = 1'b1;
          if (k < 64) write_cycles[k] = cycle;
        end
        if (drop_after.exists(k) && cycle == start + drop_after[k])
          ul_bf_drop = 1'b1;
      end
    end
  end

  // record every read start and its discard flag
  int read_start_cycle [int];
  bit read_start_discard [int];
  int ul_slips = 0;

  always @(posedge clk) begin
    if (read_valid && read_cycle == 7'd0) begin
      read_start_cycle[int'(read_bf_number)] = cycle;
      read_start_discard[int'(read_bf_number)] = read_discard;
    end
    ul_slips += int'(ul_slip);
  end

  // DOWNLINK PLAYOUT RECORD
  int dl_start_cycle [int];
  int dl_slips = 0;

  always @(posedge clk) begin
    if (dl_bf_start && dl_acquired)
      dl_start_cycle[int'(dl_bf_number)] = cycle;
    dl_slips += int'(dl_slip);
  end

  // LATENCY EVENTS
  // The bridge presents the BF number with the first beat, two cycles after the marker.
  task automatic ul_marker_and_beat(int bf);
    @(negedge clk);
    ul_marker = 1'b1;
    @(negedge clk);
    ul_marker = 1'b0;
    @(negedge clk);
    ul_beat_valid = 1'b1;
    ul_beat_first = 1'b1;
    ul_bf_number = 16'(bf);
    @(negedge clk);
    ul_beat_valid = 1'b0;
    ul_beat_first = 1'b0;
  endtask

  task automatic ul_frame_sent(int bf);
    @(negedge clk);
    frame_sent = 1'b1;
    frame_sent_bf_number = 16'(bf);
    @(negedge clk);
    frame_sent = 1'b0;
  endtask

  task automatic dl_commit(int bf, int sfd_cycle);
    @(negedge clk);
    dfr_commit = 1'b1;
    dfr_commit_bf_number = 16'(bf);
    good_frame_sfd_time = 16'(sfd_cycle);
    @(negedge clk);
    dfr_commit = 1'b0;
  endtask

  task automatic dl_radio_marker(int bf);
    @(negedge clk);
    dl_marker = 1'b1;
    dl_marker_bf_number = 16'(bf);
    @(negedge clk);
    dl_marker = 1'b0;
  endtask

  task automatic wait_until(int target);
    while (cycle < target) @(negedge clk);
  endtask

  initial begin
    logic [31:0] value;
    int jitter_ok [6] = '{0, 8, -8, 3, -5, 0};

    for (int k = 0; k < 64; k++)
      ul_jitter[k] = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // UPLINK ACQUISITION, TOLERANCE AND SLIP
    // BFs 0-5 on time or within 8 cycles, BF 6 nine cycles late.
    for (int k = 0; k < 6; k++)
      ul_jitter[k + 1] = jitter_ok[k];
    ul_jitter[7] = 9;
    ul_link_up = 1'b1;
    ul_running = 1;
    // The first marker comes inside the free-running window of BFs 0 and 1, so BF 1 is
    // read at once, and the new phase must skip the window of BF 1918 to start on 1920.
    wait_until(ul_base + 128 * 6 + 100);
    expect_equal("odd BF of the window in progress read next", read_start_cycle[1] - read_start_cycle[0], 128);
    expect_equal("odd BF of the window in progress is discarded", read_start_discard[1], 1);
    expect_equal("window of the acquired BF skipped", read_start_cycle.exists(ul_first_bf)
                 || read_start_cycle.exists(ul_first_bf + 1), 0);
    expect_equal("slot start BF is not discarded", read_start_discard[1920], 0);
    expect_equal("slot start BF read phase against the counter",
                 read_start_cycle[1920] - (write_cycles[0] + 256), 1 + UL_READ_PHASE);
    expect_equal("slips within tolerance", ul_slips, 0);
    wait_until(ul_base + 128 * 7 + 20);
    expect_equal("slip at 9 cycles", ul_slips, 1);
    expect_equal("uplink lost after the slip", ul_acquired, 1'b0);
    wait_until(ul_base + 128 * 8 + 20);
    expect_equal("uplink acquired again from the next BF", ul_acquired, 1'b1);
    check_register("RADIO_RX_BF_SLIP", 12'h104, 1);
    wait_until(ul_base + 128 * 10);
    ul_running = 0;

    // UPLINK BF DROPS
    // Acquired at BF 1640, the engines start at the symbol start 1646. BF 1650 is dropped
    // 60 cycles after its first beat and the symbol start 2196 after 120, so each is read
    // as a discard BF up to the next symbol start. BF 2474 is dropped 140 cycles after its
    // first beat, after its read has started, so the discard BFs start with the next BF.
    // The counter keeps its phase throughout.
    begin
      int slips_before;
      bit acquired_throughout;
      // The BFs of the section above stopped, which slips once.
      repeat (300) @(negedge clk);
      slips_before = ul_slips;
      ul_base = cycle + 50;
      ul_first_bf = 1640;
      ul_count = 1110;
      for (int k = 0; k < 64; k++)
        ul_jitter[k] = 0;
      drop_after[1650 - 1640] = 60;
      drop_after[2196 - 1640] = 120;
      drop_after[2474 - 1640] = 140;
      ul_running = 1;
      wait_until(ul_base + 128 * 2);
      acquired_throughout = 1;
      while (cycle < ul_base + 128 * 1108) begin
        @(negedge clk);
        if (!ul_acquired) acquired_throughout = 0;
      end
      ul_running = 0;
      expect_equal("uplink acquired through the drops", acquired_throughout, 1);
      expect_equal("slips with the drops", ul_slips - slips_before, 0);
      for (int bf = 1640; bf < 2745; bf++) begin
        bit want;
        want = bf < 1646 || (bf >= 1650 && bf < 1920) || (bf >= 2196 && bf < 2470)
               || (bf >= 2475 && bf < 2744);
        if (!read_start_discard.exists(bf) || read_start_discard[bf] != want) begin
          expect_equal($sformatf("discard flag of BF %0d around the drops", bf),
                       read_start_discard.exists(bf) ? read_start_discard[bf] : -1, want);
          break;
        end
      end
      expect_equal("read phase kept after the drops",
                   read_start_cycle[2744] - (ul_base + 128 * (2744 - 1640)), 1 + UL_READ_PHASE);
    end

    // UPLINK LATENCY: markers of BFs 2, 4, 6 stamped, frame starts at varying delays
    begin
      int marker_cycle [3];
      int delay [3] = '{450, 470, 455};
      for (int i = 0; i < 3; i++) begin
        ul_marker_and_beat(2 + 2 * i);
        marker_cycle[i] = cycle - 3;
        repeat (16) @(negedge clk);
      end
      for (int i = 0; i < 3; i++) begin
        wait_until(marker_cycle[i] + delay[i]);
        ul_frame_sent(2 + 2 * i);
      end
      // a frame whose first BF was never stamped gives no sample
      ul_frame_sent(20);
      repeat (4) @(negedge clk);
      // each frame start reaches the DUT one cycle after its wait
      check_register("UL_LATENCY_MIN", 12'h050, 451 + UL_CROSSING);
      check_register("UL_LATENCY_MAX", 12'h054, 471 + UL_CROSSING);
      check_register("UL_LATENCY_LAST", 12'h058, 456 + UL_CROSSING);
    end

    // LATENCY_CLEAR together with a sample, then alone
    begin
      int marker_at;
      ul_marker_and_beat(8);
      marker_at = cycle - 3;
      wait_until(marker_at + 500);
      // The sample is registered one cycle after the frame is reported sent, so the clear
      // goes in that cycle.
      @(negedge clk);
      frame_sent = 1'b1;
      frame_sent_bf_number = 16'd8;
      @(negedge clk);
      frame_sent = 1'b0;
      access_valid = 1'b1;
      access_write = 1'b1;
      access_address = 10'h012;
      @(negedge clk);
      access_valid = 1'b0;
      access_write = 1'b0;
      check_register("UL_LATENCY_MIN with clear", 12'h050, 501 + UL_CROSSING);
      check_register("UL_LATENCY_MAX with clear", 12'h054, 501 + UL_CROSSING);
      check_register("UL_LATENCY_LAST with clear", 12'h058, 501 + UL_CROSSING);
    end
    register_write(12'h048, 0);
    check_register("UL_LATENCY_MIN after clear", 12'h050, 32'hFFFFFFFF);
    check_register("UL_LATENCY_MAX after clear", 12'h054, 0);
    check_register("UL_LATENCY_LAST after clear", 12'h058, 501 + UL_CROSSING);

    // DOWNLINK ACQUISITION AND PLAYOUT
    begin
      int sfd, sfd_time;
      sfd = cycle;
      sfd_time = int'(core_time);
      repeat (100) @(negedge clk);
      @(negedge clk);
      good_frame = 1'b1;
      good_frame_bf_number = 16'd100;
      good_frame_sfd_time = 16'(sfd_time);
      @(negedge clk);
      good_frame = 1'b0;
      wait_until(sfd + PLAYOUT_OFFSET_DEFAULT + 600);
      expect_equal("playout of the acquiring BF", dl_start_cycle[100] - sfd, PLAYOUT_OFFSET_DEFAULT);
      expect_equal("next BF 128 cycles later", dl_start_cycle[101] - dl_start_cycle[100], 128);
      expect_equal("downlink acquired", dl_acquired, 1'b1);

      // a frame 60 cycles off its prediction keeps the counter, 70 cycles off slips it
      @(negedge clk);
      good_frame = 1'b1;
      good_frame_bf_number = 16'd106;
      good_frame_sfd_time = 16'(sfd_time + 6 * 128 + 60);
      @(negedge clk);
      good_frame = 1'b0;
      expect_equal("no slip at 60 cycles", dl_slips, 0);
      @(negedge clk);
      good_frame = 1'b1;
      good_frame_bf_number = 16'd106;
      good_frame_sfd_time = 16'(sfd_time + 6 * 128 + 70);
      @(negedge clk);
      good_frame = 1'b0;
      // the decision comes three cycles after the frame
      repeat (4) @(negedge clk);
      expect_equal("slip at 70 cycles", dl_slips, 1);
      check_register("DL_BF_SLIP", 12'h150, 1);
    end

    // ACQUISITION WHILE A BF PLAYS
    // The frame arrives 300 cycles after its SFD, early in a BF, so its own BF would play
    // before the current one ends and the counter starts one BF later on the frame's grid.
    begin
      int sfd, sfd_time;
      sfd = cycle;
      sfd_time = int'(core_time);
      repeat (100) @(negedge clk);
      good_frame = 1'b1;
      good_frame_bf_number = 16'd400;
      good_frame_sfd_time = 16'(sfd_time);
      @(negedge clk);
      good_frame = 1'b0;
      wait_until(sfd + PLAYOUT_OFFSET_DEFAULT + 256 + 20);
      expect_equal("playout of BF 400 after a stopped counter", dl_start_cycle[400] - sfd, PLAYOUT_OFFSET_DEFAULT);
      expect_equal("BF 402 on the same grid", dl_start_cycle[402] - sfd, PLAYOUT_OFFSET_DEFAULT + 256);
      sfd = cycle - 300;
      sfd_time = int'(core_time) - 300;
      good_frame = 1'b1;
      good_frame_bf_number = 16'd500;
      good_frame_sfd_time = 16'(sfd_time);
      @(negedge clk);
      good_frame = 1'b0;
      wait_until(sfd + PLAYOUT_OFFSET_DEFAULT + 128 * 3);
      expect_equal("BF 500 skipped", dl_start_cycle.exists(500), 0);
      expect_equal("playout of BF 501 on the frame's grid", dl_start_cycle[501] - sfd, PLAYOUT_OFFSET_DEFAULT + 128);
      expect_equal("BF 402 played whole", dl_start_cycle[501] - dl_start_cycle[402] >= 128, 1);
      expect_equal("slips after the two acquisitions", dl_slips, 3);
    end

    // DOWNLINK LATENCY
    begin
      int sfd;
      sfd = cycle;
      dl_commit(200, int'(core_time));
      wait_until(sfd + 530);
      dl_radio_marker(201);             // odd BF, not a window start
      dl_radio_marker(200);
      repeat (3) @(negedge clk);
      // the radio marker of BF 200 comes three cycles after the wait
      check_register("DL_LATENCY_LAST", 12'h064, 533 + DL_CROSSING);
      check_register("DL_LATENCY_MIN", 12'h05C, 533 + DL_CROSSING);
    end

    // COUNTERS AND ALARMS WHERE REQUESTS MEET
    @(negedge clk);
    extra_increment = 2'd2;
    @(negedge clk);
    extra_increment = 2'd0;
    check_register("two increments in one cycle", 12'h140, 2);
    @(negedge clk);
    extra_increment = 2'd1;
    access_valid = 1'b1;
    access_write = 1'b1;
    access_address = 10'h050;           // FCS_ERROR at 0x140
    @(negedge clk);
    extra_increment = 2'd0;
    access_valid = 1'b0;
    access_write = 1'b0;
    check_register("increment with clearing write", 12'h140, 1);
    begin
      logic [31:0] slips;
      register_read(12'h104, slips);
      @(negedge clk);
      bf_drop_increment = 2'd1;
      @(negedge clk);
      bf_drop_increment = 2'd0;
      check_register("RADIO_RX_BF_DROP", 12'h11C, 1);
      check_register("RADIO_RX_BF_SLIP without the drop", 12'h104, slips);
    end
    radio_rx_clock_lost = 1'b1;
    @(negedge clk);
    access_valid = 1'b1;
    access_write = 1'b1;
    access_address = 10'h011;
    access_wdata = 32'hF;
    @(negedge clk);
    access_valid = 1'b0;
    access_write = 1'b0;
    radio_rx_clock_lost = 1'b0;
    check_register("alarm set with its clear", 12'h044, 32'h1);
    register_write(12'h044, 32'h1);
    check_register("alarm cleared", 12'h044, 0);

    // frame errors and BF drops leave bit 3 clear, an overflow sets it
    @(negedge clk);
    extra_increment = 2'd1;
    bf_drop_increment = 2'd1;
    @(negedge clk);
    extra_increment = 2'd0;
    bf_drop_increment = 2'd0;
    check_register("alarm after an FCS error and a BF drop", 12'h044, 0);
    @(negedge clk);
    overflow_increment = 2'd1;
    @(negedge clk);
    overflow_increment = 2'd0;
    check_register("alarm after an overflow", 12'h044, 32'h8);
    check_register("ID", 12'h000, 32'h46484301);
    check_register("unmapped", 12'h3FC, 0);

    // LAUNCH_OFFSET RANGE
    begin
      logic [31:0] written [10] = '{0, 3, 29, 30, 31, 100, 200, 201, 32'h400, 32'hFFFF_FFFF};
      logic [31:0] stored [10] = '{30, 30, 30, 30, 31, 100, 200, 200, 200, 200};
      foreach (written[i]) begin
        register_write(12'h008, written[i]);
        check_register($sformatf("LAUNCH_OFFSET after a write of %0h", written[i]), 12'h008, stored[i]);
        expect_equal($sformatf("launch_offset after a write of %0h", written[i]), launch_offset, stored[i]);
      end
    end

    // HIGH-WATER MARKS
    for (int i = 0; i < 4; i++) check_register("FIFO mark after reset", 12'h160 + 12'(4 * i), 0);
    for (int e = 0; e < 8; e++) check_register("SMOOTH_HIGH after reset", 12'h180 + 12'(4 * e), 0);
    @(negedge clk);
    fifo_level = {5'd16, 5'd3, 5'd9, 5'd7};
    for (int e = 0; e < 8; e++) smooth_fill[8*e +: 8] = 8'(60 + e);
    @(negedge clk);
    fifo_level = {5'd4, 5'd1, 5'd12, 5'd2};
    smooth_fill = {8{8'd128}};
    @(negedge clk);
    fifo_level = '0;
    smooth_fill = '0;
    repeat (2) @(negedge clk);
    check_register("RADIO_RX_FIFO_HIGH", 12'h160, 7);
    check_register("RADIO_TX_FIFO_HIGH", 12'h164, 12);
    check_register("FH_RX_FIFO_HIGH", 12'h168, 3);
    check_register("FH_TX_FIFO_HIGH", 12'h16C, 16);
    for (int e = 0; e < 8; e++) check_register($sformatf("SMOOTH_HIGH%0d", e), 12'h180 + 12'(4 * e), 128);
    // A write restarts the mark from the fill of its own cycle and leaves the others.
    fifo_level = {5'd0, 5'd0, 5'd0, 5'd5};
    smooth_fill[8*3 +: 8] = 8'd17;
    repeat (2) @(negedge clk);
    register_write(12'h160, 32'h0);
    register_write(12'h18C, 32'h0);
    fifo_level = '0;
    smooth_fill = '0;
    repeat (2) @(negedge clk);
    check_register("RADIO_RX_FIFO_HIGH after its write", 12'h160, 5);
    check_register("RADIO_TX_FIFO_HIGH after another write", 12'h164, 12);
    check_register("SMOOTH_HIGH3 after its write", 12'h18C, 17);
    check_register("SMOOTH_HIGH2 after another write", 12'h188, 128);

    if (failures == 0)
      $display("PASS tb_core_timing");
    else
      $display("FAIL tb_core_timing: %0d checks failed", failures);
    $finish;
  end

endmodule
