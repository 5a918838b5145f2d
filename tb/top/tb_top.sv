// Top-level testbench: radio board, fronthaul peer and register master around the chip.
`timescale 1ns / 1fs

module tb_top;
  import tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_LAUNCH_OFFSET = 12'h008;
  localparam logic [11:0] REG_PLAYOUT_OFFSET = 12'h00C;
  localparam logic [11:0] REG_AXC_STEP_OFFSET = 12'h010;
  localparam logic [11:0] REG_MAC_DST_HI = 12'h030;
  localparam logic [11:0] REG_MAC_DST_LO = 12'h034;
  localparam logic [11:0] REG_MAC_SRC_HI = 12'h038;
  localparam logic [11:0] REG_MAC_SRC_LO = 12'h03C;
  localparam logic [11:0] REG_LINK_STATUS = 12'h040;
  localparam logic [11:0] REG_ALARM = 12'h044;
  localparam logic [11:0] REG_LATENCY_CLEAR = 12'h048;
  localparam logic [11:0] REG_UL_LATENCY_MIN = 12'h050;
  localparam logic [11:0] REG_UL_LATENCY_MAX = 12'h054;
  localparam logic [11:0] REG_UL_LATENCY_LAST = 12'h058;
  localparam logic [11:0] REG_DL_LATENCY_MIN = 12'h05C;
  localparam logic [11:0] REG_DL_LATENCY_MAX = 12'h060;
  localparam logic [11:0] REG_DL_LATENCY_LAST = 12'h064;
  localparam logic [11:0] REG_SMOOTH_OVERFLOW = 12'h080;
  localparam logic [11:0] REG_SEGMENT_BITS = 12'h0A0;
  localparam logic [11:0] REG_RADIO_RX_OVERFLOW = 12'h100;
  localparam logic [11:0] REG_RADIO_RX_BF_SLIP = 12'h104;
  localparam logic [11:0] REG_RADIO_RX_ERROR_WORD = 12'h108;
  localparam logic [11:0] REG_RADIO_RX_ALIGN_ERROR = 12'h10C;
  localparam logic [11:0] REG_RADIO_RX_LOST_CLOCK = 12'h110;
  localparam logic [11:0] REG_RADIO_RX_BF_DROP = 12'h11C;
  localparam logic [11:0] REG_RADIO_TX_UNDERRUN = 12'h114;
  localparam logic [11:0] REG_RADIO_TX_DROP = 12'h118;
  localparam logic [11:0] REG_FH_RX_OVERFLOW = 12'h120;
  localparam logic [11:0] REG_FH_RX_ALIGN_ERROR = 12'h124;
  localparam logic [11:0] REG_FH_RX_LOST_CLOCK = 12'h128;
  localparam logic [11:0] REG_FH_RX_START_ERROR = 12'h12C;
  localparam logic [11:0] REG_FH_TX_UNDERRUN = 12'h130;
  localparam logic [11:0] REG_FH_TX_DROP = 12'h134;
  localparam logic [11:0] REG_FCS_ERROR = 12'h140;
  localparam logic [11:0] REG_HEADER_ERROR = 12'h144;
  localparam logic [11:0] REG_SEQUENCE_GAP = 12'h148;
  localparam logic [11:0] REG_LATE_FRAME = 12'h14C;
  localparam logic [11:0] REG_DL_BF_SLIP = 12'h150;
  localparam logic [11:0] REG_MISSING_WINDOW = 12'h154;
  localparam logic [11:0] REG_FRAMES_RX = 12'h158;
  localparam logic [11:0] REG_FRAMES_TX = 12'h15C;
  localparam logic [11:0] REG_RADIO_RX_FIFO_HIGH = 12'h160;
  localparam logic [11:0] REG_RADIO_TX_FIFO_HIGH = 12'h164;
  localparam logic [11:0] REG_FH_RX_FIFO_HIGH = 12'h168;
  localparam logic [11:0] REG_FH_TX_FIFO_HIGH = 12'h16C;
  localparam logic [11:0] REG_SMOOTH_HIGH = 12'h180;

  localparam int CHIP_ID = 32'h46484301;
  localparam int LATENCY_LIMIT = 9830;
  localparam int LATENCY_SPREAD = 128;
  localparam int LATENCY_TOLERANCE = 2;
  // The FPGA's DDR gearing adds time at the pins that the chip's registers do not see (in
  // short UL_LATENCY_LAST reads up to 2.85 cycles below the pins, against 1.29 at chip
  // level), so the FPGA level allows two cycles more.
  int latency_tolerance = LATENCY_TOLERANCE;
  localparam int MAX_BF = 2000;
  // Largest buffer fills the design allows: radio RX, radio TX, fronthaul RX and TX FIFO
  // entries, then 72-bit smoothing ring words.
  localparam int FIFO_HIGH_BOUND [4] = '{17, 15, 3, 16};
  localparam int SMOOTH_HIGH_BOUND = 64;

  // CLOCKS AND RESETS
  logic       clk_core = 0;
  logic       clk_sdram = 0;
  logic       clk_radio_tx = 0;
  logic       clk_fh_tx = 0;
  logic       clk_eth_tx = 0;
  logic       clk_eth_rx = 0;
  logic       clk_mgmt_fpga = 0;
  logic       por_n = 0;
  logic [8:0] reset_request_n = '0;
  logic       core_pll_locked = 1;
  int         radio_tx_ppb = 0;
  int         fh_tx_ppb = 0;
  bit         core_stopped = 0;

  initial forever begin
    #(CORE_PERIOD / 4.0);
    if (!core_stopped) clk_sdram = !clk_sdram;
    #(CORE_PERIOD / 4.0);
    if (!core_stopped) begin
      clk_sdram = !clk_sdram;
      clk_core = !clk_core;
    end
  end

  initial forever begin
    #(LINK_PERIOD / 2.0 / (1.0 + radio_tx_ppb * 1.0e-9));
    clk_radio_tx = !clk_radio_tx;
  end

  initial forever begin
    #(LINK_PERIOD / 2.0 / (1.0 + fh_tx_ppb * 1.0e-9));
    clk_fh_tx = !clk_fh_tx;
  end

  initial forever begin
    #(ETH_PERIOD / 2.0);
    clk_eth_tx = !clk_eth_tx;
    if (clk_eth_tx) clk_mgmt_fpga = !clk_mgmt_fpga;
  end

  initial forever begin
    #(ETH_PERIOD / 2.0 * 1.00003);
    clk_eth_rx = !clk_eth_rx;
  end

  // PIN-LEVEL SIGNALS
  logic        radio_rx_clk, radio_tx_clk, fh_rx_clk, fh_tx_clk, clk_mgmt;
  logic [43:0] radio_rx_word, radio_tx_word;
  logic [23:0] fh_rx_word, fh_tx_word;
  logic        reg_req, reg_write, reg_ack, reg_error;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic [3:0]  alarm;
  logic        radio_start = 0, peer_start = 0, radio_stop_clock = 0, peer_stop_clock = 0;
  realtime     first_bf_time = 0, first_frame_time = 0;

  tb_dut dut (
    .clk_core(clk_core), .clk_sdram(clk_sdram), .clk_radio_tx(clk_radio_tx), .clk_fh_tx(clk_fh_tx),
    .clk_eth_tx(clk_eth_tx), .clk_eth_rx(clk_eth_rx), .clk_mgmt_fpga(clk_mgmt_fpga), .por_n(por_n),
    .reset_request_n(reset_request_n), .core_pll_locked(core_pll_locked),
    .radio_rx_clk(radio_rx_clk), .radio_rx_word(radio_rx_word),
    .radio_tx_clk(radio_tx_clk), .radio_tx_word(radio_tx_word),
    .fh_rx_clk(fh_rx_clk), .fh_rx_word(fh_rx_word), .fh_tx_clk(fh_tx_clk), .fh_tx_word(fh_tx_word),
    .clk_mgmt(clk_mgmt), .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_error(reg_error), .reg_rdata(reg_rdata),
    .alarm(alarm)
  );

  tb_radio_board #(.MAX_BF(MAX_BF)) radio (
    .link_clk(radio_rx_clk), .link_word(radio_rx_word), .tx_clk(radio_tx_clk), .tx_word(radio_tx_word),
    .start(radio_start), .first_bf_time(first_bf_time), .stop_clock(radio_stop_clock)
  );

  tb_fh_peer peer (
    .tx_clk(fh_tx_clk), .tx_word(fh_tx_word), .link_clk(fh_rx_clk), .link_word(fh_rx_word),
    .start(peer_start), .first_frame_time(first_frame_time), .stop_clock(peer_stop_clock)
  );

  tb_reg_master regs (
    .clk(clk_mgmt), .req(reg_req), .write(reg_write), .addr(reg_addr), .wdata(reg_wdata),
    .ack(reg_ack), .error(reg_error), .rdata(reg_rdata)
  );

  // CASE SETTINGS
  string   vectors = "build/tb/short";
  string   scenario = "normal";
  int      config_ratio, launch_offset, playout_offset, num_bf, num_frames;
  logic [31:0] config_offsets [8];
  int      ratio_of_bf [MAX_BF];
  int      expected_overflow [8];
  int      expected_dl [6];          // committed, FCS errors, header errors, gaps, missing, late
  int      timeout_bf = 0;
  int      compare_limit_bfn = -1;   // scenarios that disturb traffic stop comparing here
  int      fault_index = -1;         // case BF or frame index of a scenario's fault
  int      resume_index = -1;        // case BF index of the symbol start where traffic is compared again

  // Final counter checks that a scenario changes on purpose
  int      expected_ul_slip = 0;     // -1: not fixed by the scenario
  int      expected_rx_overflow = 0;
  int      expected_rx_bf_drop = -1;     // the overflow count unless the case gives it
  int      windows_skipped = 0;      // uplink windows that a change of BF phase left without a frame
  int      skipped_played = -1;      // of those, the ones whose playout point comes while the
                                     // downlink plays (-1: all of them)
  int      expected_fh_rx_overflow = 0;
  int      expected_dl_slip = 0;     // -1: not fixed by the scenario
  int      header_error_extra = 0;
  int      sequence_gap_allowance = 0;
  int      frames_rx_allowance = 0;
  bit      check_missing_window = 1;
  bit      check_frames_rx = 1;
  bit      check_spacing = 1;
  bit      check_high_water = 0;
  int      expected_fh_tx_drop = 0;

  // Traffic settings of single cases
  int      idle_launch_offset = -1;  // LAUNCH_OFFSET for discard windows before traffic
  int      fh_tx_slow_from = -1;     // case BF index at which the fronthaul TX clock slows
  int      fh_tx_slow_windows = 0;
  int      fh_tx_slow_ppb = 0;
  int      launch_offset_stored = -1;   // LAUNCH_OFFSET read back, when the register clamps the case's value
  int      fifo_high_from = -1;         // case BF index at which RADIO_RX_FIFO_HIGH restarts
  int      fifo_high_windows = 4;
  int      fifo_high_bound = -1;
  int      latency_from = -1;           // case BF indexes of the frames whose UL_LATENCY_LAST is compared
  int      latency_until = -1;
  int      reset_after_marker = -1;     // radio_rx reset, core cycles after the marker of fault_index
  int      reset_cycles = 0;
  int      radio_after_bf = 0;          // the radio starts this many BFs after the fronthaul peer
  int      forward_from = -1;           // case BF index of the first window the peer forwards
                                        // (-1: the first lead-in window)
  int      ul_acquire_at [$];           // case BF indexes of the BFs that acquire the uplink, in order
  int      ul_fifo_wait = 0;            // cycles that every case BF waits in the radio RX FIFO
  int      late_frame = -1;             // case frame index of the peer's first late frame

  task automatic read_config();
    int fd, count, bfn, cycle, flags [4];
    int samples [8];
    fd = $fopen({vectors, "/config.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", vectors, "/config.txt"});
      return;
    end
    count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h", config_ratio, config_offsets[0],
                    config_offsets[1], config_offsets[2], config_offsets[3], config_offsets[4],
                    config_offsets[5], config_offsets[6], config_offsets[7], launch_offset,
                    playout_offset, num_bf, num_frames);
    $fclose(fd);
    if (count != 13) fail($sformatf("config.txt has %0d fields", count));

    fd = $fopen({vectors, "/ul_engine_in.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", vectors, "/ul_engine_in.txt"});
      return;
    end
    for (int b = 0; b < num_bf && b < MAX_BF; b++)
      for (int c = 0; c < 128; c++) begin
        count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", bfn, cycle, flags[0], flags[1],
                        flags[2], flags[3], samples[0], samples[1], samples[2], samples[3],
                        samples[4], samples[5], samples[6], samples[7]);
        if (count != 14) begin
          fail($sformatf("ul_engine_in.txt: BF %0d cycle %0d has %0d fields", b, c, count));
          b = num_bf;
          break;
        end
        if (c == 0) ratio_of_bf[b] = flags[3];
      end
    $fclose(fd);

    fd = $fopen({vectors, "/ul_overflow.txt"}, "r");
    if (fd == 0 || $fscanf(fd, "%h %h %h %h %h %h %h %h", expected_overflow[0], expected_overflow[1],
                           expected_overflow[2], expected_overflow[3], expected_overflow[4],
                           expected_overflow[5], expected_overflow[6], expected_overflow[7]) != 8)
      fail("cannot read ul_overflow.txt");
    if (fd) $fclose(fd);

    fd = $fopen({vectors, "/dl_counters.txt"}, "r");
    if (fd == 0 || $fscanf(fd, "%h %h %h %h %h %h", expected_dl[0], expected_dl[1], expected_dl[2],
                           expected_dl[3], expected_dl[4], expected_dl[5]) != 6)
      fail("cannot read dl_counters.txt");
    if (fd) $fclose(fd);
  endtask

  task automatic read_plusargs();
    int value;
    string text;
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("scenario=%s", scenario));
    if ($value$plusargs("radio_ppb=%d", value)) radio.ppm = value / 1000.0;
    if ($value$plusargs("radio_drift_ppb_per_ms=%d", value)) radio.drift_ppm_per_ms = value / 1000.0;
    if ($value$plusargs("peer_ppb=%d", value)) peer.ppm = value / 1000.0;
    if ($value$plusargs("radio_tx_ppb=%d", value)) radio_tx_ppb = value;
    if ($value$plusargs("fh_tx_ppb=%d", value)) fh_tx_ppb = value;
    if ($value$plusargs("lead_in=%d", value)) radio.lead_in = value;
    if ($value$plusargs("peer_timing_ppb=%d", value)) peer.timing_ppm = value / 1000.0;
    if ($value$plusargs("early_frame=%d", value)) peer.early_frame = value;
    if ($value$plusargs("early_cycles=%d", value)) peer.early_cycles = value;
    if ($value$plusargs("lost_bfn=%d", value)) peer.lost_bfn = value;
    if ($value$plusargs("corrupt_bfn=%d", value)) peer.corrupt_bfn = value;
    if ($value$plusargs("timeout_bf=%d", value)) timeout_bf = value;
    if ($value$plusargs("error_words_before=%d", value)) radio.error_words_before = value;
    if ($value$plusargs("error_word_count=%d", value)) radio.error_word_count = value;
    if ($value$plusargs("error_word_gaps=%d", value)) radio.error_word_gaps = value;
    if ($value$plusargs("bad_crc_bf=%d", value)) radio.bad_crc_bf = value;
    if ($value$plusargs("bad_crc_bf2=%d", value)) radio.bad_crc_bf2 = value;
    if ($value$plusargs("wrong_idle_after=%d", value)) radio.wrong_idle_after = value;
    if ($value$plusargs("wrong_idle_length=%d", value)) radio.wrong_idle_length = value;
    if ($value$plusargs("jump_at=%d", value)) radio.jump_at = value;
    if ($value$plusargs("jump_by=%d", value)) radio.jump_by = value;
    if ($value$plusargs("ul_slips=%d", value)) expected_ul_slip = value;
    if ($value$plusargs("rx_overflows=%d", value)) expected_rx_overflow = value;
    if ($value$plusargs("rx_bf_drops=%d", value)) expected_rx_bf_drop = value;
    if ($value$plusargs("fast_from_bf=%d", value)) radio.fast_from_bf = value;
    if ($value$plusargs("fast_bf_count=%d", value)) radio.fast_bf_count = value;
    if ($value$plusargs("fast_ppb=%d", value)) radio.fast_ppm = value / 1000.0;
    if ($value$plusargs("fault_index=%d", value)) fault_index = value;
    if ($value$plusargs("resume_index=%d", value)) resume_index = value;
    if ($value$plusargs("check_high_water=%d", value)) check_high_water = value != 0;
    if ($value$plusargs("idle_launch_offset=%d", value)) idle_launch_offset = value;
    if ($value$plusargs("fh_tx_slow_from=%d", value)) fh_tx_slow_from = value;
    if ($value$plusargs("fh_tx_slow_windows=%d", value)) fh_tx_slow_windows = value;
    if ($value$plusargs("fh_tx_slow_ppb=%d", value)) fh_tx_slow_ppb = value;
    if ($value$plusargs("burst_from=%d", value)) peer.burst_from = value;
    if ($value$plusargs("burst_windows=%d", value)) peer.burst_windows = value;
    if ($value$plusargs("burst_ppb=%d", value)) peer.burst_ppm = value / 1000.0;
    if ($value$plusargs("launch_offset_stored=%d", value)) launch_offset_stored = value;
    if ($value$plusargs("fifo_high_from=%d", value)) fifo_high_from = value;
    if ($value$plusargs("fifo_high_windows=%d", value)) fifo_high_windows = value;
    if ($value$plusargs("fifo_high_bound=%d", value)) fifo_high_bound = value;
    if ($value$plusargs("latency_from=%d", value)) latency_from = value;
    if ($value$plusargs("latency_until=%d", value)) latency_until = value;
    if ($value$plusargs("reset_after_marker=%d", value)) reset_after_marker = value;
    if ($value$plusargs("reset_cycles=%d", value)) reset_cycles = value;
    if ($value$plusargs("dl_slips=%d", value)) expected_dl_slip = value;
    if ($value$plusargs("skipped_played=%d", value)) skipped_played = value;
    if ($value$plusargs("radio_after_bf=%d", value)) radio_after_bf = value;
    if ($value$plusargs("forward_from=%d", value)) forward_from = value;
    if ($value$plusargs("lead_in_frames=%d", value)) peer.lead_in_frames = value;
    if ($value$plusargs("peer_step_from=%d", value)) peer.step_from = value;
    if ($value$plusargs("peer_step_every=%d", value)) peer.step_every = value;
    if ($value$plusargs("peer_step_count=%d", value)) peer.step_count = value;
    if ($value$plusargs("peer_step_cycles=%d", value)) peer.step_cycles = value;
    // peer_step_next=CYCLES,... gives the offset of the frame after each step
    if ($value$plusargs("peer_step_next=%s", text)) begin
      int count = 0;
      for (int start = 0, i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == ",") begin
          if (count == $size(peer.step_next) || $sscanf(text.substr(start, i - 1), "%d", value) != 1)
            fail({"bad peer_step_next entry ", text.substr(start, i - 1)});
          else
            peer.step_next[count++] = value;
          start = i + 1;
        end
      if (count != peer.step_count) fail($sformatf("peer_step_next has %0d entries for %0d steps", count, peer.step_count));
    end
    if (peer.step_count > $size(peer.step_next) || peer.step_every < 2)
      fail($sformatf("%0d steps every %0d frames", peer.step_count, peer.step_every));
    if ($value$plusargs("ul_fifo_wait=%d", value)) ul_fifo_wait = value;
    if ($value$plusargs("late_frame=%d", value)) late_frame = value;
    if ($value$plusargs("radio_rotation=%s", text))
      for (int l = 0; l < RADIO_LANES && l < text.len(); l++) radio.rotation[l] = text[l] - "0";
    if ($value$plusargs("radio_skew=%s", text))
      for (int l = 0; l < RADIO_LANES && l < text.len(); l++) radio.skew[l] = text[l] - "0";
    // ul_acquire_at=INDEX,... gives every BF that acquires the uplink, in order
    if ($value$plusargs("ul_acquire_at=%s", text)) begin
      int at;
      for (int start = 0, i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == ",") begin
          if ($sscanf(text.substr(start, i - 1), "%d", at) != 1) fail({"bad ul_acquire_at list ", text});
          else ul_acquire_at.push_back(at);
          start = i + 1;
        end
    end
    // radio_early=INDEX:CYCLES,... sets the steps of the radio BF schedule
    if ($value$plusargs("radio_early=%s", text)) begin
      int at;
      real by;
      string step;
      for (int start = 0, i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == ",") begin
          step = text.substr(start, i - 1);
          if ($sscanf(step, "%d:%f", at, by) != 2 || radio.early_steps == 8)
            fail({"bad radio_early step ", step});
          else begin
            radio.early_at[radio.early_steps] = at;
            radio.early_by[radio.early_steps] = by;
            radio.early_steps++;
          end
          start = i + 1;
        end
    end
    peer.scripted = scenario == "scripted" || scenario == "peer_drift" || scenario == "early_frame"
                    || scenario == "radio_tx_reset" || scenario == "fh_rx_pattern" || scenario == "fh_rx_split_sfd"
                    || scenario == "fh_tx_slow" || scenario == "deframer_overrun" || scenario == "peer_steps"
                    || scenario == "fh_rx_catch_up";
    peer.idle_pattern = scenario == "fh_rx_pattern";
    peer.split_sfd = scenario == "fh_rx_split_sfd";
  endtask

  // REGISTER ACCESS
  // Monitors and scenarios share the bus, one access at a time.
  bit reg_lock = 0;

  task automatic bus_read(input logic [11:0] address, output logic [31:0] value);
    while (reg_lock) @(posedge clk_mgmt);
    reg_lock = 1;
    regs.read(address, value);
    reg_lock = 0;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] value);
    while (reg_lock) @(posedge clk_mgmt);
    reg_lock = 1;
    regs.write_register(address, value);
    reg_lock = 0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] got;
    bus_read(address, got);
    if (got !== value) fail($sformatf("%s reads %0d, expected %0d", name, got, value));
  endtask

  // MANAGEMENT PORT
  // Requests of the testbench's own host on the management port, on the chip byte lanes or
  // the RGMII pins. Each task blocks until the response or the host's time-out. At FPGA level
  // the register master's bridge uses the same host, so a caller keeps at most one request
  // of its own outstanding and the port never holds more than two.
  localparam logic [11:0] REG_TRACE_CONTROL = 12'h200;
  localparam logic [11:0] REG_TRACE_TRIGGER = 12'h204;
  localparam logic [11:0] REG_TRACE_POST_DEPTH = 12'h208;
  localparam logic [11:0] REG_TRACE_STATUS = 12'h20C;
  localparam logic [11:0] REG_TRACE_WORDS = 12'h214;
  localparam logic [11:0] REG_TRACE_WRITE_ADDRESS = 12'h220;
  localparam logic [11:0] REG_MGMT_MAC_HI = 12'h300;
  localparam logic [11:0] REG_MGMT_MAC_LO = 12'h304;
  localparam logic [11:0] REG_MDIO_COMMAND = 12'h308;
  localparam logic [11:0] REG_MDIO_STATUS = 12'h30C;
  localparam logic [11:0] REG_MAC_RX_FRAMES = 12'h310;
  localparam logic [11:0] REG_MAC_TX_FRAMES = 12'h330;
  localparam logic [11:0] REG_MGMT_STATUS = 12'h338;
  localparam logic [11:0] REG_MGMT_ALARM = 12'h33C;
  localparam int          TRACE_BURST_WORDS = 256;

  // mgmt_read: count registers upward from address, with the response status
  task automatic mgmt_read(input logic [11:0] address, input int count, output tb_mgmt_pkg::word_queue_t words,
                           output logic [7:0] status);
    dut.host.reg_read({20'd0, address}, count, words, status);
  endtask

  // mgmt_write: the words to consecutive registers upward from address, with the response status
  task automatic mgmt_write(input logic [11:0] address, input tb_mgmt_pkg::word_queue_t words,
                            output logic [7:0] status);
    dut.host.reg_write({20'd0, address}, words, status);
  endtask

  // mgmt_read_register: one register that must read without error
  task automatic mgmt_read_register(input logic [11:0] address, output logic [31:0] value);
    tb_mgmt_pkg::word_queue_t words;
    logic [7:0] status;
    mgmt_read(address, 1, words, status);
    value = words.size() > 0 ? words[0] : 32'hx;
    if (status != tb_mgmt_pkg::STATUS_OK || words.size() != 1)
      fail($sformatf("management port read of %h: status %h, %0d words", address, status, words.size()));
  endtask

  // mgmt_write_register: one register that must be written without error
  task automatic mgmt_write_register(input logic [11:0] address, input logic [31:0] value);
    tb_mgmt_pkg::word_queue_t words;
    logic [7:0] status;
    words = {value};
    mgmt_write(address, words, status);
    if (status != tb_mgmt_pkg::STATUS_OK)
      fail($sformatf("management port write of %h: status %h", address, status));
  endtask

  // mgmt_trace_read: one trace read request of 1 to 256 words from word_address, with the
  // words it returned and its status (0 all done, 4 capture busy, 5 SDRAM not ready or cut)
  task automatic mgmt_trace_read(input logic [22:0] word_address, input int count,
                                 output tb_mgmt_pkg::word_queue_t words, output logic [7:0] status);
    dut.host.trace_read({9'd0, word_address}, count, words, status);
  endtask

  // mgmt_trace_dump: count trace words from word_address in bursts of up to 256, wrapping at
  // the end of the ring, up to the first burst whose status is not 0
  task automatic mgmt_trace_dump(input logic [22:0] word_address, input int count,
                                 output tb_mgmt_pkg::word_queue_t words, output logic [7:0] status);
    tb_mgmt_pkg::word_queue_t burst;
    logic [22:0] address = word_address;
    int left = count;
    words = {};
    status = tb_mgmt_pkg::STATUS_OK;
    while (left > 0 && status == tb_mgmt_pkg::STATUS_OK) begin
      int size = left < TRACE_BURST_WORDS ? left : TRACE_BURST_WORDS;
      mgmt_trace_read(address, size, burst, status);
      foreach (burst[i]) words.push_back(burst[i]);
      address = address + 23'(size);
      left -= size;
    end
  endtask

  // LATENCY
  // Uplink from the marker of a window's first BF at the radio RX pins to the SFD of its
  // frame at the fronthaul TX pins, downlink from the SFD at the fronthaul RX pins to the
  // marker of the window's first BF at the radio TX pins, in core cycles.
  real ul_min = 1.0e9, ul_max = -1.0e9, dl_min = 1.0e9, dl_max = -1.0e9;
  int  ul_count = 0, dl_count = 0;
  // LAST less the pins, over every frame and window read
  real ul_register_low = 1.0e9, ul_register_high = -1.0e9, dl_register_low = 1.0e9, dl_register_high = -1.0e9;
  int  ul_register_reads = 0, dl_register_reads = 0;
  bit  latency_compare = 1;
  bit  spread_paused = 0;      // frames and windows while a scenario sweeps LAUNCH_OFFSET

  function automatic real difference(input logic [31:0] value, input real cycles);
    return (value > cycles) ? value - cycles : cycles - value;
  endfunction

  function automatic bit in_case(input int bfn);
    return ((bfn - radio.first_bfn + BF_PER_RADIO_FRAME) % BF_PER_RADIO_FRAME) < num_bf;
  endfunction

  function automatic bit comparing(input int bfn);
    if (compare_limit_bfn < 0) return 1;
    return ((bfn - radio.first_bfn + BF_PER_RADIO_FRAME) % BF_PER_RADIO_FRAME)
           < ((compare_limit_bfn - radio.first_bfn + BF_PER_RADIO_FRAME) % BF_PER_RADIO_FRAME);
  endfunction

  initial begin : uplink_latency
    int seen;
    int bfn;
    real cycles;
    logic [31:0] value;
    seen = -1;
    wait (peer_start);
    forever begin
      @(posedge clk_core);
      if (peer.frames_seen == seen) continue;
      seen = peer.frames_seen;
      bfn = peer.last_tx_bfn;
      if (!in_case(bfn) || !comparing(bfn) || radio.marker_time[bfn] == 0) continue;
      cycles = (peer.tx_sfd_time[bfn] - radio.marker_time[bfn]) / CORE_PERIOD;
      if (!spread_paused) begin
        ul_count++;
        if (cycles < ul_min) ul_min = cycles;
        if (cycles > ul_max) ul_max = cycles;
      end
      if (cycles > LATENCY_LIMIT) fail($sformatf("uplink latency of BF %0d is %.1f cycles", bfn, cycles));
      // A window whose first marker failed its CRC has no start point in the chip and
      // leaves UL_LATENCY_LAST as it was. The register takes the next frame's latency at its
      // launch, while the peer sees a frame only at its end, and over the port a read can end
      // after the next launch. There a read is compared only if it ended 216 cycles or less
      // after this SFD, which leaves 40 cycles for a lower LAUNCH_OFFSET.
      if (latency_compare && !radio.marker_damaged[bfn]) begin
        bus_read(REG_UL_LATENCY_LAST, value);
        if (peer.last_tx_bfn == bfn
            && (!dut.registers_over_port || $realtime < peer.tx_sfd_time[bfn] + 216 * CORE_PERIOD)) begin
          ul_register_reads++;
          if (value - cycles < ul_register_low) ul_register_low = value - cycles;
          if (value - cycles > ul_register_high) ul_register_high = value - cycles;
          if (value > cycles + latency_tolerance || value + latency_tolerance < cycles)
            fail($sformatf("UL_LATENCY_LAST %0d for BF %0d, pins show %.1f", value, bfn, cycles));
        end
      end
    end
  end

  initial begin : downlink_latency
    int seen;
    int bfn;
    real cycles;
    logic [31:0] value;
    seen = -1;
    wait (peer_start);
    forever begin
      @(posedge clk_core);
      if (radio.checked_bfs == seen) continue;
      seen = radio.checked_bfs;
      bfn = radio.last_tx_bfn;
      if (bfn < 0 || bfn % 2 != 0 || !in_case(bfn) || !comparing(bfn) || peer.rx_sfd_time[bfn] == 0) continue;
      cycles = (radio.tx_marker_time[bfn] - peer.rx_sfd_time[bfn]) / CORE_PERIOD;
      if (!spread_paused) begin
        dl_count++;
        if (cycles < dl_min) dl_min = cycles;
        if (cycles > dl_max) dl_max = cycles;
      end
      if (cycles > LATENCY_LIMIT) fail($sformatf("downlink latency of BF %0d is %.1f cycles", bfn, cycles));
      if (latency_compare) begin
        bus_read(REG_DL_LATENCY_LAST, value);
        if (radio.last_tx_bfn < bfn + 2
            && (!dut.registers_over_port || $realtime < radio.tx_marker_time[bfn] + 216 * CORE_PERIOD)) begin
          dl_register_reads++;
          if (value - cycles < dl_register_low) dl_register_low = value - cycles;
          if (value - cycles > dl_register_high) dl_register_high = value - cycles;
          if (value > cycles + latency_tolerance || value + latency_tolerance < cycles)
            fail($sformatf("DL_LATENCY_LAST %0d for BF %0d, pins show %.1f", value, bfn, cycles));
        end
      end
    end
  end

  // The registers also sample windows that are not compared, such as lead-in windows and
  // muted ones after a slip, so their minimum and maximum are checked against every
  // window whose marker reaches the radio TX pins.
  real dl_all_min = 1.0e9, dl_all_max = -1.0e9;

  initial begin : downlink_latency_all
    int seen;
    int bfn;
    real cycles;
    seen = 0;
    wait (peer_start);
    forever begin
      @(posedge clk_core);
      while (seen < radio.marker_log_bfn.size()) begin
        bfn = radio.marker_log_bfn[seen];
        if (bfn % 2 == 0 && peer.rx_sfd_time[bfn] != 0 && radio.marker_log_time[seen] > peer.rx_sfd_time[bfn]) begin
          cycles = (radio.marker_log_time[seen] - peer.rx_sfd_time[bfn]) / CORE_PERIOD;
          if (cycles < dl_all_min) dl_all_min = cycles;
          if (cycles > dl_all_max) dl_all_max = cycles;
        end
        seen++;
      end
    end
  end

  // UPLINK ACQUISITIONS
  // The BF number of every acquisition, sampled away from the core clock edge
  int ul_acquired_bfn [$];

  initial begin : uplink_acquisitions
    bit acquired = 0;
    wait (radio_start);
    if (ul_acquire_at.size() > 0) forever begin
      @(negedge clk_core);
      if (dut.probe_ul_acquired === 1'b1 && !acquired) begin
        ul_acquired_bfn.push_back(dut.probe_ul_bf_number);
        $display("[%0.1f ns] uplink acquired on BF %0d, %0d BFs sent", $realtime, dut.probe_ul_bf_number,
                 radio.sent_bfs);
      end
      acquired = dut.probe_ul_acquired === 1'b1;
    end
  end

  // SMOOTHING OVERFLOW
  // Read as soon as the header of the last frame of the case is out, before the next
  // window closes, because the samples that follow the case can trip the cap.
  logic [31:0] overflow_at_end [8];
  bit          overflow_read = 0;

  initial begin : overflow_capture
    wait (radio_start);
    wait (peer.started && peer.header_bfn == bf_add(radio.first_bfn, 2 * (num_frames - 1)));
    // Over the port eight single reads take longer than a window, so one request reads all
    if (dut.registers_over_port) begin
      tb_mgmt_pkg::word_queue_t words;
      logic [7:0] status;
      mgmt_read(REG_SMOOTH_OVERFLOW, 8, words, status);
      if (status != tb_mgmt_pkg::STATUS_OK || words.size() != 8)
        fail($sformatf("SMOOTH_OVERFLOW read over the port: status %h, %0d words", status, words.size()));
      for (int e = 0; e < 8 && e < words.size(); e++) overflow_at_end[e] = words[e];
    end else begin
      for (int e = 0; e < 8; e++) bus_read(REG_SMOOTH_OVERFLOW + 12'(4 * e), overflow_at_end[e]);
    end
    overflow_read = 1;
  end

  // RATIO CHANGES
  // CONTROL follows the ratio column of the case while the BF with the change is on the
  // radio RX link, so the controllers see it at the next symbol start.
  initial begin : ratio_changes
    int current;
    wait (radio_start);
    current = config_ratio;
    for (int b = 0; b < num_bf; b++) begin
      if (ratio_of_bf[b] != current) begin
        wait (radio.sent_bfs > radio.lead_in + b);
        bus_write(REG_CONTROL, ratio_of_bf[b]);
        current = ratio_of_bf[b];
      end
    end
  end

  // TIME-OUT
  initial begin
    wait (radio_start);
    #(first_bf_time - $realtime + timeout_bf * BF_PERIOD);
    fail($sformatf("time-out after %0d BFs: %0d of %0d frames and %0d of %0d radio TX BFs checked",
                   timeout_bf, peer.frames_checked, peer.expected_frames, radio.checked_bfs,
                   radio.expected_bfs));
    final_checks();
    finish_run();
  end

  // STOP ON FIRST ERROR
  initial begin
    bit keep_going;
    keep_going = $test$plusargs("continue_on_error");
    wait (errors > 0 && !keep_going);
    #(100 * CORE_PERIOD);
    finish_run();
  end

  // SCENARIOS

  task automatic wait_bf(input int case_index);
    wait (radio.sent_bfs > radio.lead_in + case_index);
  endtask

  // Data after a disturbance depends on where the chip reacquires, so only the BFs and
  // frames before it are compared with the model
  // A frame is on the link for up to one window after its own, and a BF reaches the
  // radio TX about eight BFs after the radio RX, so the limits keep that much margin.
  task automatic limit_compare(input int case_index);
    compare_limit_bfn = bf_add(radio.first_bfn, case_index - 4);
    radio.compare_count = case_index > 10 ? case_index - 10 : 0;
    peer.compare_count = case_index > 4 ? case_index / 2 - 2 : 0;
  endtask

  // A stopped radio RX clock mutes the uplink, raises the alarm and recovers without reset
  task automatic radio_clock_stop();
    logic [31:0] value;
    int stop_index = 300;
    int discard_before;
    int recovered;
    limit_compare(stop_index);
    wait_bf(stop_index);
    discard_before = peer.discard_frames;
    radio_stop_clock = 1;
    #(4 * BF_PERIOD);
    if (alarm[0] !== 1'b1) fail("alarm[0] not raised while the radio RX clock is stopped");
    bus_read(REG_LINK_STATUS, value);
    if (value[0] !== 1'b0) fail("LINK_STATUS shows radio RX up with its clock stopped");
    radio_stop_clock = 0;
    #(8 * BF_PERIOD);
    bus_read(REG_RADIO_RX_LOST_CLOCK, value);
    if (value == 0) fail("RADIO_RX_LOST_CLOCK did not count the stopped clock");
    bus_read(REG_ALARM, value);
    if (value[0] !== 1'b1) fail("ALARM bit 0 not set after the radio RX clock stopped");
    bus_write(REG_ALARM, 32'h1);
    // The link must be up and acquired before the next symbol start (slot offset 550)
    recovered = -1;
    for (int k = 0; k < 240 && recovered < 0; k++) begin
      bus_read(REG_LINK_STATUS, value);
      if (value[0] === 1'b1 && value[2] === 1'b1) recovered = k;
      else #(BF_PERIOD);
    end
    if (recovered < 0 || radio.sent_bfs >= radio.lead_in + 548)
      fail($sformatf("radio RX not reacquired before the next symbol start: LINK_STATUS %h", value));
    else
      $display("radio RX up and acquired %0d BFs after its clock returned", recovered + 8);
    if (peer.discard_frames == discard_before) fail("no discard window while the radio RX clock was stopped");
    if (radio.muted_bfs == 0) fail("no muted radio TX BF after the radio RX clock stopped");
    // Recovery at the next symbol start (slot offset 550) and beyond
    wait_bf(560);
    discard_before = peer.discard_frames;
    wait_bf(600);
    if (peer.discard_frames != discard_before) fail("uplink still sends discard windows after recovery");
    bus_read(REG_ALARM, value);
    if (value[0] !== 1'b0) fail("ALARM bit 0 set again after recovery");
  endtask

  // Every domain reset alone in mid-traffic, with a register access in its first cycle
  task automatic domain_resets();
    string names [9] = '{"core", "sdram", "radio_rx", "radio_tx", "fh_rx", "fh_tx", "eth_tx", "eth_rx", "mgmt"};
    int order [9] = '{2, 3, 4, 5, 1, 7, 8, 6, 0};
    logic [31:0] value;
    bit failed, timed_out;
    int index = 100;
    limit_compare(index);
    latency_compare = 0;
    peer.tolerate_bad_frames = 1;
    foreach (order[i]) begin
      int d = order[i];
      wait_bf(index);
      while (reg_lock) @(posedge clk_mgmt);
      reg_lock = 1;
      @(posedge clk_core);
      reset_request_n[d] = 0;
      #(5 * CORE_PERIOD);
      @(posedge clk_mgmt);
      reset_request_n[d] = 1;
      regs.access(0, REG_ID, '0, value, failed, timed_out);
      if (timed_out) fail($sformatf("access after the %s reset never ended", names[d]));
      else if (!failed && value !== CHIP_ID) fail($sformatf("ID reads %h right after the %s reset", value, names[d]));
      else if (failed && d != 0) fail($sformatf("access right after the %s reset ended with an error", names[d]));
      // The core may still be held for a few cycles after its request is released
      for (int attempt = 0; attempt < 8; attempt++) begin
        repeat (8) @(posedge clk_mgmt);
        regs.access(0, REG_ID, '0, value, failed, timed_out);
        if (!failed || timed_out) break;
      end
      if (failed || timed_out || value !== CHIP_ID)
        fail($sformatf("accesses 8 to 80 cycles after the %s reset: %h error %0d", names[d], value, failed));
      reg_lock = 0;
      index += 20;
      wait_bf(index);
      bus_read(REG_LINK_STATUS, value);
      if (value[4:0] !== 5'h1F) fail($sformatf("LINK_STATUS %h 20 BFs after the %s reset", value, names[d]));
      index += 4;
    end
    // Traffic must be back at the next symbol start
    wait_bf(index + 280);
    if (peer.last_tx_bfn < 0 || peer.discard_frames > 0 && !traffic_resumed()) fail("uplink did not resume after the resets");
  endtask

  // A radio TX reset of the link side, then one of the core side, each alone inside a BF
  // at the radio TX pins with a register access in the first cycle after it ends. Every BF
  // on the link stays whole, the damaged BFs are counted exactly, and the radio TX is
  // compared bit by bit again from the next symbol start.
  task automatic radio_tx_reset_step(input int domain, input int case_index, input int word,
                                     input int words_after, input int resume, output realtime reset_time);
    logic [31:0] value;
    bit failed, timed_out;
    int target = bf_add(radio.first_bfn, case_index);
    int position;
    radio.resumed = 0;
    radio.hold_from = case_index - 2;
    radio.resume_bfn = bf_add(radio.first_bfn, resume);
    while (!(radio.rx_bfn == target && radio.rx_position >= word)) @(posedge clk_radio_tx);
    repeat (words_after) @(posedge clk_radio_tx);
    while (reg_lock) @(posedge clk_mgmt);
    reg_lock = 1;
    @(posedge clk_core);
    reset_request_n[domain] = 0;
    reset_time = $realtime;
    position = radio.rx_position;
    #(5 * CORE_PERIOD);
    @(posedge clk_mgmt);
    reset_request_n[domain] = 1;
    regs.access(0, REG_ID, '0, value, failed, timed_out);
    if (timed_out) fail("access right after the radio TX reset never ended");
    else if (!failed && value !== CHIP_ID) fail($sformatf("ID reads %h right after the radio TX reset", value));
    else if (failed && domain != 0) fail("access right after the radio_tx reset ended with an error");
    for (int attempt = 0; attempt < 8 && failed; attempt++) begin
      repeat (8) @(posedge clk_mgmt);
      regs.access(0, REG_ID, '0, value, failed, timed_out);
    end
    if (failed || timed_out || value !== CHIP_ID) fail("no good access within 80 cycles of the core reset");
    reg_lock = 0;
    if (position >= 0)
      $display("[%0.1f ns] %s reset inside radio TX BF %0d at word %0d", reset_time,
               domain == 0 ? "core" : "radio_tx", radio.rx_bfn, position);
    else
      $display("[%0.1f ns] %s reset between radio TX BFs after BF %0d", reset_time,
               domain == 0 ? "core" : "radio_tx", radio.rx_bfn);
    while (!radio.resumed) @(posedge clk_core);
  endtask

  // Kinds of the BFs held from first_held on, and the BF numbers missing between them
  task automatic held_summary(input int first_held, input realtime reset_time, output int kinds [6],
                              output int missing, output int after_kinds [6]);
    int previous = -1;
    for (int k = 0; k < 6; k++) begin
      kinds[k] = 0;
      after_kinds[k] = 0;
    end
    missing = 0;
    for (int i = first_held; i < radio.held_log_bfn.size(); i++) begin
      kinds[radio.held_log_kind[i]]++;
      if (radio.held_log_time[i] > reset_time) after_kinds[radio.held_log_kind[i]]++;
      if (previous >= 0) missing += (radio.held_log_bfn[i] - previous - 1 + BF_PER_RADIO_FRAME) % BF_PER_RADIO_FRAME;
      previous = radio.held_log_bfn[i];
      if (radio.held_log_kind[i] != 0 && radio.held_log_kind[i] != 1)
        $display("  held radio TX BF %0d: %s", radio.held_log_bfn[i],
               radio.held_log_kind[i] == 0 ? "exact" : radio.held_log_kind[i] == 1 ? "muted" :
               radio.held_log_kind[i] == 2 ? "padded" : radio.held_log_kind[i] == 3 ? "cut" :
               radio.held_log_kind[i] == 4 ? "other" : "not in the file");
    end
    if (previous >= 0) missing += (radio.resume_bfn - previous - 1 + BF_PER_RADIO_FRAME) % BF_PER_RADIO_FRAME;
  endtask

  task automatic radio_tx_reset();
    int link_index = 100, core_index = 300, end_index = 580;
    int kinds [6], after_kinds [6];
    int missing, first_held;
    realtime reset_time;
    logic [31:0] drops, underruns;
    latency_compare = 0;
    // The core reset restarts the rate controllers, so the uplink frames after it differ
    // from the model and are not compared. The peer sends the model's downlink frames,
    // so the radio TX is compared up to the end of the case.
    compare_limit_bfn = bf_add(radio.first_bfn, core_index - 4);
    peer.compare_count = core_index / 2 - 2;
    peer.tolerate_bad_frames = 1;
    radio.classify_held = 1;

    // Link side: the BF on the link when the reset asserts is cut by it, the BFs that start
    // while the link half is held or training are dropped and counted, and the rest are exact.
    first_held = radio.held_log_bfn.size();
    radio_tx_reset_step(3, link_index, 200, 0, 276, reset_time);
    held_summary(first_held, reset_time, kinds, missing, after_kinds);
    bus_read(REG_RADIO_TX_DROP, drops);
    bus_read(REG_RADIO_TX_UNDERRUN, underruns);
    $display("radio_tx reset: %0d exact, %0d cut, %0d BF numbers missing, RADIO_TX_DROP %0d, RADIO_TX_UNDERRUN %0d",
             kinds[0], kinds[3], missing, drops, underruns);
    if (kinds[3] != 1 || kinds[1] + kinds[2] + kinds[4] + kinds[5] != 0)
      fail("radio_tx reset: held BFs other than exact ones and the one BF cut by the reset");
    if (missing == 0 || drops != missing || underruns != 0)
      fail($sformatf("radio_tx reset: %0d BFs missing at the pins against RADIO_TX_DROP %0d and RADIO_TX_UNDERRUN %0d",
                     missing, drops, underruns));

    // Core side, inside a BF and just after one, where the link half holds the next BF's
    // start at its head: the BF on the link is completed, padded from the reset on, and the
    // waiting one is lost, both to the reset that clears the counters. The reacquired downlink
    // sends muted BFs up to the symbol start and exact ones from there, with nothing counted.
    for (int step = 0; step < 2; step++) begin
      first_held = radio.held_log_bfn.size();
      radio_tx_reset_step(0, step == 0 ? core_index : end_index, step == 0 ? 150 : 350,
                          step == 0 ? 0 : 12, step == 0 ? 550 : 824, reset_time);
      held_summary(first_held, reset_time, kinds, missing, after_kinds);
      bus_read(REG_RADIO_TX_DROP, drops);
      bus_read(REG_RADIO_TX_UNDERRUN, underruns);
      $display("core reset: %0d exact, %0d padded, %0d muted, RADIO_TX_DROP %0d, RADIO_TX_UNDERRUN %0d",
               kinds[0], kinds[2], kinds[1], drops, underruns);
      if (after_kinds[0] + after_kinds[2] != 0 || kinds[2] > 1 || (step == 0 && kinds[2] != 1)
          || kinds[3] + kinds[4] + kinds[5] != 0 || after_kinds[1] == 0)
        fail("core reset: held BFs other than exact ones before it, one exact or padded BF at it and muted ones after it");
      if (drops != 0 || underruns != 0)
        fail($sformatf("core reset: RADIO_TX_DROP %0d and RADIO_TX_UNDERRUN %0d after the reset", drops, underruns));
    end

    wait (radio.tx_done);
    if (radio.tx_error_words != 0) fail($sformatf("%0d error words on the radio TX link", radio.tx_error_words));
    bus_read(REG_LINK_STATUS, drops);
    if (drops[4:0] !== 5'h1F) fail($sformatf("LINK_STATUS %h at the end", drops));
  endtask

  function automatic bit traffic_resumed();
    return peer.frames_seen > 0;
  endfunction

  // A core reset at every cycle offset of one register access
  task automatic reg_reset_sweep();
    logic [31:0] value;
    bit failed, timed_out;
    limit_compare(0);
    latency_compare = 0;
    for (int offset = 0; offset < 12; offset++) begin
      while (reg_lock) @(posedge clk_mgmt);
      reg_lock = 1;
      fork
        regs.access(0, REG_ID, '0, value, failed, timed_out);
        begin
          // Over the port the offset counts from the engine's request toward the core
          if (dut.registers_over_port) wait (dut.probe_core_req === 1'b1);
          repeat (offset) @(posedge clk_mgmt);
          reset_request_n[0] = 0;
          #(3 * CORE_PERIOD);
          reset_request_n[0] = 1;
        end
      join
      if (timed_out) fail($sformatf("access with a core reset at cycle %0d never ended", offset));
      if (!failed && value !== CHIP_ID) fail($sformatf("access with a core reset at cycle %0d read %h", offset, value));
      repeat (20) @(posedge clk_mgmt);
      regs.access(0, REG_ID, '0, value, failed, timed_out);
      if (failed || value !== CHIP_ID) fail($sformatf("access after a core reset at cycle %0d read %h, error %0d", offset, value, failed));
      reg_lock = 0;
    end
  endtask

  // Loss of the core PLL: alarm, register errors, core held in reset, recovery after relock
  task automatic pll_loss();
    logic [31:0] value;
    bit failed, timed_out;
    int discard_before;
    limit_compare(200);
    latency_compare = 0;
    peer.tolerate_bad_frames = 1;
    wait_bf(200);
    core_pll_locked = 0;
    core_stopped = 1;
    #(3 * BF_PERIOD);
    if (alarm[2] !== 1'b1) fail("alarm[2] not raised with the core PLL unlocked");
    while (reg_lock) @(posedge clk_mgmt);
    reg_lock = 1;
    regs.access(0, REG_ID, '0, value, failed, timed_out);
    reg_lock = 0;
    if (timed_out || !failed) fail("register access with the core PLL unlocked did not end with reg_error");
    // The mgmt-domain registers still answer, so the PLL alarm can be read and cleared
    expect_register(REG_MGMT_STATUS, 32'hE, "MGMT_STATUS with the core PLL unlocked");
    expect_register(REG_MGMT_ALARM, 32'h1, "MGMT_ALARM with the core PLL unlocked");
    core_stopped = 0;
    #(2 * CORE_PERIOD);
    core_pll_locked = 1;
    #(8 * BF_PERIOD);
    bus_read(REG_ALARM, value);
    if (value[2] !== 1'b1) fail("ALARM bit 2 not set after the core PLL unlocked");
    bus_write(REG_ALARM, 32'h4);
    bus_read(REG_ALARM, value);
    if (value[2] !== 1'b0) fail($sformatf("ALARM %h after clearing bit 2", value));
    repeat (4) @(posedge clk_mgmt);
    if (alarm[2] !== 1'b0) fail("alarm[2] still raised after clearing ALARM bit 2");
    expect_register(REG_MGMT_ALARM, 32'h0, "MGMT_ALARM after clearing ALARM bit 2");
    expect_register(REG_MGMT_STATUS, 32'h9, "MGMT_STATUS after relock");
    bus_read(REG_LINK_STATUS, value);
    if (value[4] !== 1'b1) fail($sformatf("LINK_STATUS %h after relock", value));
    // Traffic resumes at the symbol start at slot offset 276, after the core reset
    wait_bf(290);
    discard_before = peer.discard_frames;
    wait_bf(330);
    if (peer.discard_frames != discard_before) fail("uplink still sends discard windows after relock");
    if (radio.muted_bfs == 0) fail("no radio TX BF was muted across the core PLL loss");
  endtask

  // A radio board restart moves its markers by 60 cycles: slip, discard, reacquire
  task automatic radio_restart();
    logic [31:0] value;
    int discard_before;
    limit_compare(200);
    latency_compare = 0;
    wait_bf(200);
    first_bf_time = first_bf_time + 60 * CORE_PERIOD;
    wait_bf(210);
    bus_read(REG_RADIO_RX_BF_SLIP, value);
    if (value == 0) fail("RADIO_RX_BF_SLIP did not count a marker moved by 60 cycles");
    if (peer.discard_frames == 0) fail("no discard window after the uplink slipped");
    wait_bf(290);
    discard_before = peer.discard_frames;
    wait_bf(330);
    if (peer.discard_frames != discard_before) fail("uplink still sends discard windows after reacquisition");
    bus_read(REG_LINK_STATUS, value);
    if (value[2] !== 1'b1) fail($sformatf("uplink not acquired again: LINK_STATUS %h", value));
  endtask

  // Uplink latency must move by exactly the LAUNCH_OFFSET change
  task automatic launch_offset_step();
    real latency_before, latency_after;
    int bfn;
    wait_bf(200);
    bfn = peer.last_tx_bfn;
    latency_before = (peer.tx_sfd_time[bfn] - radio.marker_time[bfn]) / CORE_PERIOD;
    bus_write(REG_LAUNCH_OFFSET, launch_offset + 40);
    wait_bf(220);
    bfn = peer.last_tx_bfn;
    latency_after = (peer.tx_sfd_time[bfn] - radio.marker_time[bfn]) / CORE_PERIOD;
    if (latency_after - latency_before > 42 || latency_after - latency_before < 38)
      fail($sformatf("LAUNCH_OFFSET +40 moved the uplink latency by %.1f cycles", latency_after - latency_before));
  endtask

  // A peer that is not syntonized: the deframer slips one BF, counts it and loses one symbol
  task automatic peer_drift();
    logic [31:0] value;
    latency_compare = 0;
    // At 2,000 ppm the peer gains the 64-cycle window every 250 BFs or so, so the case
    // slips more than once, and each slip skips one number and mutes one symbol.
    radio.muted_symbols_allowed = 8;
    radio.skips_allowed = 8;
    wait (peer.ul_done && radio.tx_done);
    bus_read(REG_DL_BF_SLIP, value);
    if (value == 0) fail("DL_BF_SLIP did not count the drifting peer");
    if (radio.numbers_skipped != value)
      fail($sformatf("%0d BF numbers skipped at the radio TX for %0d slips", radio.numbers_skipped, value));
    if (radio.muted_symbols == 0 || radio.muted_symbols > value)
      fail($sformatf("%0d symbols muted for %0d slips", radio.muted_symbols, value));
    $display("peer drift: %0d slips, %0d BF numbers skipped, %0d symbols muted", value,
             radio.numbers_skipped, radio.muted_symbols);
  endtask

  // The scripted peer stops after its last frame, and the playout point of the next window
  // then counts a missing window, so MISSING_WINDOW is read between the two playout points.
  logic [31:0] scripted_missing;
  bit          scripted_missing_read = 0;

  task automatic scripted_case();
    int      last_window;
    realtime read_time;
    last_window = bf_add(radio.first_bfn, num_bf - 2);
    wait (peer.script_frames > 0 && peer.script_next == peer.script_frames);
    if (peer.rx_sfd_time[last_window] == 0) begin
      fail($sformatf("the scripted frame of window %0d was not sent", last_window));
      return;
    end
    read_time = peer.rx_sfd_time[last_window] + (playout_offset + 64) * CORE_PERIOD;
    if (read_time > $realtime) #(read_time - $realtime);
    else fail("the scripted case ended too late to read MISSING_WINDOW between playout points");
    bus_read(REG_MISSING_WINDOW, scripted_missing);
    scripted_missing_read = 1;
  endtask

  // A clean scripted run whose downlink counters must come out exactly. Every lead-in frame
  // is committed on top of the model's frames.
  task automatic exact_downlink_counters(input string name);
    expect_register(REG_FCS_ERROR, 0, {"FCS_ERROR ", name});
    expect_register(REG_HEADER_ERROR, 0, {"HEADER_ERROR ", name});
    expect_register(REG_FRAMES_RX, expected_dl[0] + peer.lead_in_frames, {"FRAMES_RX ", name});
    expect_register(REG_SEQUENCE_GAP, expected_dl[3], {"SEQUENCE_GAP ", name});
    expect_register(REG_LATE_FRAME, 0, {"LATE_FRAME ", name});
    expect_register(REG_DL_BF_SLIP, 0, {"DL_BF_SLIP ", name});
    expect_register(REG_FH_RX_OVERFLOW, 0, {"FH_RX_OVERFLOW ", name});
    expect_register(REG_FH_RX_ALIGN_ERROR, 0, {"FH_RX_ALIGN_ERROR ", name});
    expect_register(REG_FH_RX_LOST_CLOCK, 0, {"FH_RX_LOST_CLOCK ", name});
    expect_register(REG_FH_RX_START_ERROR, 0, {"FH_RX_START_ERROR ", name});
  endtask

  // The lead-in frames carry runs of words that look exactly like idle words at their
  // counter positions, and each must still be committed whole.
  task automatic fh_rx_pattern();
    scripted_case();
    if (peer.pattern_frames != peer.lead_in_frames)
      fail($sformatf("%0d pattern frames sent, expected %0d", peer.pattern_frames, peer.lead_in_frames));
    exact_downlink_counters("with idle patterns in frame data");
  endtask

  // Every frame starts at counter position 3 or 2, so the first RX entry of each frame holds
  // one or two words and the SFD word comes in the next entry. Each must be committed.
  int frame_starts = 0;
  int split_starts = 0;

  always @(posedge clk_core)
    if (dut.probe_fh_rx_valid && dut.probe_fh_rx_start) begin
      frame_starts++;
      if (dut.probe_fh_rx_count <= 2) split_starts++;
    end

  task automatic fh_rx_split_sfd();
    scripted_case();
    if (frame_starts != peer.frames_sent || split_starts != peer.frames_sent)
      fail($sformatf("%0d frames sent, %0d RX frame starts, %0d of them with the SFD in the next entry",
                     peer.frames_sent, frame_starts, split_starts));
    else
      $display("%0d frames, each with its SFD word in the second RX entry", split_starts);
    exact_downlink_counters("with every SFD in the second RX entry");
  endtask

  // One frame sent far ahead of its SFD window. The deframer slips at its header, mutes
  // playout at once and clears every slot tag, and the frame acquires the downlink. The next
  // frame, still on the old schedule, slips it back, and playout is bit-exact again from
  // the symbol start at resume_index.
  task automatic wait_slip(input string name, input realtime sfd, output realtime slip_time);
    slip_time = 0;
    while ($realtime < sfd + 300 * CORE_PERIOD && slip_time == 0) begin
      @(posedge clk_core);
      if (dut.probe_dl_slip) slip_time = $realtime;
    end
    if (slip_time == 0) begin
      fail($sformatf("no downlink slip within 300 cycles of the SFD of the %s frame", name));
      return;
    end
    $display("[%0.1f ns] downlink slip %.1f cycles after the SFD of the %s frame", $realtime,
             (slip_time - sfd) / CORE_PERIOD, name);
    if (slip_time - sfd > 64 * CORE_PERIOD)
      fail($sformatf("the %s frame slipped %.1f cycles after its SFD, not at its header", name,
                     (slip_time - sfd) / CORE_PERIOD));
    repeat (8) @(posedge clk_core);
    if (dut.probe_real_tags !== '0)
      fail($sformatf("slot tags %h still hold windows 8 cycles after the slip of the %s frame", dut.probe_real_tags, name));
  endtask

  task automatic early_frame_case();
    logic [31:0] value;
    int      window_bfn = bf_add(radio.first_bfn, 2 * peer.early_frame);
    int      reference_bfn = bf_add(window_bfn, -12);
    int      resume_marker, played, muted;
    realtime early_by, slip_time, mute_from, offset_to_marker, playout, next_sfd;
    expected_dl_slip = 2;
    radio.hold_from = 2 * peer.early_frame - 8;
    radio.resume_bfn = bf_add(radio.first_bfn, resume_index);

    // Marker time less SFD time at the pins, less the playout offset, on schedule
    while (!(radio.tx_marker_seen[reference_bfn] && peer.rx_sfd_time[reference_bfn] > 0)) @(posedge clk_core);
    offset_to_marker = radio.tx_marker_time[reference_bfn] - peer.rx_sfd_time[reference_bfn]
                       - playout_offset * CORE_PERIOD;

    // The early frame: the tags of the windows before it are still committed at its SFD
    while (peer.early_sfd_time == 0) @(posedge clk_core);
    early_by = peer.rx_sfd_time[bf_add(window_bfn, -2)] + 2 * BF_PERIOD - peer.early_sfd_time;
    $display("[%0.1f ns] frame of BF %0d sent %.1f cycles ahead of its SFD window", $realtime, window_bfn,
             early_by / CORE_PERIOD);
    if (early_by < 96 * CORE_PERIOD)
      fail($sformatf("the early frame leads by only %.1f cycles", early_by / CORE_PERIOD));
    if (dut.probe_real_tags === '0) fail("no committed slot tag at the SFD of the early frame");
    wait_slip("early", peer.early_sfd_time, slip_time);
    mute_from = peer.early_sfd_time + 64 * CORE_PERIOD;

    // The early frame acquires, then the next frame slips the counter back
    while (!dut.probe_dl_acquired && peer.rx_sfd_time[bf_add(window_bfn, 2)] == 0) @(posedge clk_core);
    if (!dut.probe_dl_acquired) fail("the early frame did not acquire the downlink before the next frame");
    bus_read(REG_DL_BF_SLIP, value);
    if (value != 1) fail($sformatf("DL_BF_SLIP reads %0d after the early frame, expected 1", value));
    while (peer.rx_sfd_time[bf_add(window_bfn, 2)] == 0) @(posedge clk_core);
    next_sfd = peer.rx_sfd_time[bf_add(window_bfn, 2)];
    wait_slip("next", next_sfd, slip_time);
    bus_read(REG_DL_BF_SLIP, value);
    if (value != 2) fail($sformatf("DL_BF_SLIP reads %0d after the next frame, expected 2", value));
    bus_read(REG_ALARM, value);
    if (value[3] !== 1'b1) fail($sformatf("ALARM %h without bit 3 after the slips", value));
    bus_write(REG_ALARM, 32'h8);

    // Radio TX: every BF played to the early SFD, every BF still playing 64 cycles after it
    // muted up to the symbol start where the comparison resumes
    while (!radio.resumed) @(posedge clk_core);
    resume_marker = radio.marker_log_time.size() - 1;
    if (radio.marker_log_bfn[resume_marker] != radio.resume_bfn)
      fail($sformatf("radio TX resumed at BF %0d, not %0d", radio.marker_log_bfn[resume_marker], radio.resume_bfn));
    played = 0;
    muted = 0;
    for (int i = 0; i < resume_marker; i++) begin
      playout = radio.marker_log_time[i] - offset_to_marker;
      if (playout < peer.early_sfd_time - 8 * BF_PERIOD) continue;
      if (playout + BF_PERIOD <= peer.early_sfd_time) begin
        played++;
        if (radio.marker_log_mute[i]) fail($sformatf("radio TX BF %0d before the early frame is muted", radio.marker_log_bfn[i]));
      end else if (playout + BF_PERIOD >= mute_from) begin
        muted++;
        if (!radio.marker_log_mute[i])
          fail($sformatf("radio TX BF %0d, playing %.1f cycles after the early SFD, is not muted",
                         radio.marker_log_bfn[i], (playout - peer.early_sfd_time) / CORE_PERIOD));
      end
    end
    $display("early frame: %0d radio TX BFs played before it, %0d muted from it to the symbol start", played, muted);
    if (played < 4 || muted < 4) fail("too few radio TX BFs on either side of the early frame");
    scripted_case();
  endtask

  // PEER SCHEDULE STEPS
  // Every late frame of the peer's steps must slip the downlink once, between its own SFD
  // and the next late frame's, and the frame after it, inside the SFD window of the schedule
  // that it acquired, must not slip it again. The radio TX is compared up to the first step
  // and again from the symbol start at resume_index.
  realtime slip_log [$];

  always @(negedge clk_core)
    if (dut.probe_dl_slip === 1'b1) slip_log.push_back($realtime);

  task automatic peer_steps();
    int late_bfn, next_bfn, slips, early_slips;
    realtime step_start, step_end;
    if (peer.step_from < 1 || peer.step_count == 0 || resume_index < 0) begin
      fail("peer_steps needs peer_step_from, peer_step_count and resume_index");
      return;
    end
    expected_dl_slip = peer.step_count;
    latency_compare = 0;
    radio.hold_from = 2 * peer.step_from - 4;
    radio.resume_bfn = bf_add(radio.first_bfn, resume_index);
    while (!radio.resumed) @(posedge clk_core);

    early_slips = 0;
    foreach (slip_log[i])
      if (slip_log[i] < peer.rx_sfd_time[bf_add(radio.first_bfn, 2 * peer.step_from)]) early_slips++;
    if (early_slips > 0) fail($sformatf("%0d downlink slips before the first late frame", early_slips));
    for (int r = 0; r < peer.step_count; r++) begin
      late_bfn = bf_add(radio.first_bfn, 2 * (peer.step_from + r * peer.step_every));
      next_bfn = bf_add(late_bfn, 2 * peer.step_every);
      step_start = peer.rx_sfd_time[late_bfn];
      step_end = r + 1 < peer.step_count ? peer.rx_sfd_time[next_bfn] : $realtime;
      slips = 0;
      foreach (slip_log[i]) if (slip_log[i] >= step_start && slip_log[i] < step_end) slips++;
      $display("step %0d: frame of BF %0d %0d cycles late, the next %.1f cycles after it (%0d off the new schedule), %0d slips",
               r, late_bfn, peer.step_cycles, (peer.rx_sfd_time[bf_add(late_bfn, 2)] - step_start) / CORE_PERIOD,
               peer.step_next[r], slips);
      if (step_start == 0 || slips != 1)
        fail($sformatf("step %0d: %0d downlink slips from the late frame of BF %0d, expected 1", r, slips, late_bfn));
    end
    bus_write(REG_ALARM, 32'h8);
    scripted_case();
  endtask

  // FRONTHAUL RX CATCH-UP
  // The frames due behind each late frame go back to back, two idle words apart on one pair
  // of counter positions, until they are on schedule again. Each late frame takes another
  // pair, and the two pairs that miss position 0 leave the link more than 4,096 words
  // without a position-0 idle. No frame may be lost and the alignment must hold.
  localparam int CATCH_UP_GAPS = 8;        // a 50-cycle late frame gives about 16 per pair

  task automatic fh_rx_catch_up();
    int      bfn;
    realtime late_by;
    logic [31:0] restarts, frames;
    if (peer.late_bfn < 0 || peer.late_count != 4 || peer.late_gaps.len() != 4) begin
      fail("fh_rx_catch_up needs late_frame, late_count 4 and four late_gaps");
      return;
    end
    scripted_case();

    // Stimulus
    for (int r = 0; r < peer.late_count; r++) begin
      bfn = bf_add(peer.late_bfn, 2 * r * peer.late_every);
      late_by = peer.rx_sfd_time[bfn] - peer.rx_sfd_time[bf_add(bfn, -2)] - 2 * BF_PERIOD;
      $display("late frame %0d, BF %0d: SFD %.1f cycles behind the window before, two-idle gaps from counter position %s",
               r, bfn, late_by / CORE_PERIOD, peer.late_gaps.substr(r, r));
      if (late_by < (peer.late_cycles - 1) * CORE_PERIOD || late_by > 64 * CORE_PERIOD)
        fail($sformatf("late frame %0d is %.1f cycles late, expected %0d to 64", r, late_by / CORE_PERIOD,
                       peer.late_cycles));
    end
    $display("two-idle gaps from counter positions 0, 1, 2 and 3: %0d, %0d, %0d, %0d; longest run without a position-0 idle %0d words",
             peer.two_idle_gaps[0], peer.two_idle_gaps[1], peer.two_idle_gaps[2], peer.two_idle_gaps[3],
             peer.position0_longest);
    for (int position = 0; position < 4; position++)
      if (peer.two_idle_gaps[position] < CATCH_UP_GAPS)
        fail($sformatf("%0d two-idle gaps from counter position %0d, expected at least %0d",
                       peer.two_idle_gaps[position], position, CATCH_UP_GAPS));
    if (peer.position0_longest <= 4096)
      fail($sformatf("the longest run without a position-0 idle is %0d words, not above 4,096", peer.position0_longest));

    // Link and frames. The line leaves out the register names, because run.sh fails a log that holds ERROR.
    bus_read(REG_FH_RX_ALIGN_ERROR, restarts);
    bus_read(REG_FRAMES_RX, frames);
    $display("fh RX: %0d alignment restarts, %0d frames received of %0d sent, %0d windows missing", restarts, frames,
             peer.frames_sent, scripted_missing);
    exact_downlink_counters("after frames that caught up back to back");
  endtask

  // Read a register and print it, for counts that the case logs without fixing them
  task automatic show_register(input logic [11:0] address, input string name, output logic [31:0] value);
    bus_read(address, value);
    $display("[%0.1f ns] %s = %0d", $realtime, name, value);
  endtask

  // Waits for LINK_STATUS to show the given bits again, polling once per register access,
  // and tells whether they were seen low first (or were known low at the start)
  task automatic link_status_cycle(input logic [4:0] bits, input int limit_bf, output bit seen_low,
                                   output int back_after_bf, input bit low_at_start = 0);
    logic [31:0] value;
    realtime start = $realtime;
    seen_low = low_at_start;
    back_after_bf = -1;
    while ($realtime < start + limit_bf * BF_PERIOD) begin
      bus_read(REG_LINK_STATUS, value);
      if ((value[4:0] & bits) != bits) seen_low = 1;
      else if (seen_low) begin
        back_after_bf = int'(($realtime - start) / BF_PERIOD);
        break;
      end
    end
  endtask

  // Radio RX faults: error words between BFs, a bad marker CRC, then a bad marker CRC
  // followed by a run of wrong idle words that forces realignment, each step only when
  // the case sets it. A BF whose marker fails its CRC never starts writing, so it also
  // counts a BF slip.
  task automatic radio_rx_errors();
    logic [31:0] value, error_words;
    bit seen_low;
    int back_after;
    int words = radio.error_word_count * radio.error_word_gaps;
    expected_ul_slip = (radio.bad_crc_bf >= 0) + (radio.bad_crc_bf2 >= 0);

    wait_bf(radio.error_words_before + radio.error_word_gaps + 4);
    if (radio.error_words_sent != words) fail($sformatf("%0d error words sent, not %0d", radio.error_words_sent, words));
    expect_register(REG_RADIO_RX_ERROR_WORD, words, "RADIO_RX_ERROR_WORD after the error words");
    expect_register(REG_RADIO_RX_BF_DROP, 0, "RADIO_RX_BF_DROP after the error words");
    expect_register(REG_RADIO_RX_ALIGN_ERROR, 0, "RADIO_RX_ALIGN_ERROR after the error words");
    expect_register(REG_RADIO_RX_BF_SLIP, 0, "RADIO_RX_BF_SLIP after the error words");
    expect_register(REG_RADIO_RX_OVERFLOW, 0, "RADIO_RX_OVERFLOW after the error words");

    if (radio.bad_crc_bf < 0) return;
    wait_bf(radio.bad_crc_bf + 4);
    if (radio.bad_markers_sent != 1) fail($sformatf("%0d bad markers sent, not 1", radio.bad_markers_sent));
    expect_register(REG_RADIO_RX_ERROR_WORD, words + 1, "RADIO_RX_ERROR_WORD after the bad marker");
    expect_register(REG_RADIO_RX_BF_DROP, 0, "RADIO_RX_BF_DROP after the bad marker");
    expect_register(REG_RADIO_RX_ALIGN_ERROR, 0, "RADIO_RX_ALIGN_ERROR after the bad marker");
    expect_register(REG_RADIO_RX_BF_SLIP, 1, "RADIO_RX_BF_SLIP after the bad marker");
    expect_register(REG_LINK_STATUS, 32'h1F, "LINK_STATUS after the bad marker");
    bus_read(REG_ALARM, value);
    if (value[3:0] !== 4'h8) fail($sformatf("ALARM %h after the slip of the bad marker", value));
    bus_write(REG_ALARM, 32'h8);
    expect_register(REG_ALARM, 0, "ALARM after clearing bit 3");

    // The realignment lasts a few core cycles, too short to be seen by polling LINK_STATUS,
    // so ALIGN_ERROR and the data from the next symbol start show it.
    if (radio.wrong_idle_after < 0) return;
    wait_bf(radio.wrong_idle_after);
    link_status_cycle(5'h05, 40, seen_low, back_after);
    if (radio.wrong_idles_sent != radio.wrong_idle_length)
      fail($sformatf("%0d wrong idle words sent, not %0d", radio.wrong_idles_sent, radio.wrong_idle_length));
    if (back_after < 0) fail("radio RX not up and acquired 40 BFs after the wrong idle words");
    else $display("radio RX up and acquired within %0d BFs of the wrong idle words", back_after + 1);
    expect_register(REG_RADIO_RX_ALIGN_ERROR, 1, "RADIO_RX_ALIGN_ERROR after the wrong idle words");
    expect_register(REG_RADIO_RX_BF_SLIP, 2, "RADIO_RX_BF_SLIP after the wrong idle words");
    expect_register(REG_RADIO_RX_BF_DROP, 0, "RADIO_RX_BF_DROP after the wrong idle words");
    expect_register(REG_RADIO_RX_OVERFLOW, 0, "RADIO_RX_OVERFLOW after the wrong idle words");
    expect_register(REG_RADIO_RX_LOST_CLOCK, 0, "RADIO_RX_LOST_CLOCK after the wrong idle words");
    // Wrong-phase idle words are error words too
    show_register(REG_RADIO_RX_ERROR_WORD, "radio RX error words after the wrong idle words", error_words);
    if (error_words != words + 2 + radio.wrong_idle_length)
      fail($sformatf("RADIO_RX_ERROR_WORD %0d after the wrong idle words, expected %0d", error_words,
                     words + 2 + radio.wrong_idle_length));
    bus_read(REG_ALARM, value);
    if (value[3:0] !== 4'h8) fail($sformatf("ALARM %h after the slip of the second bad marker", value));
    bus_write(REG_ALARM, 32'h8);
    expect_register(REG_ALARM, 0, "ALARM after clearing bit 3");
  endtask

  // Radio RX markers jump ahead by jump_by BFs on the same schedule: one uplink slip,
  // discard windows, reacquisition and bit-exact windows from the next symbol start
  task automatic radio_rx_slip();
    logic [31:0] value;
    bit seen_low;
    int back_after;
    expected_ul_slip = 1;
    expected_dl_slip = 1;
    check_spacing = 0;
    // The deframer does not write a frame that leads its playout point by more than 768
    // cycles of the counter it slips, so the frame that acquires the downlink after the
    // jump can be lost and the next committed frame counts a sequence gap.
    sequence_gap_allowance = 1;
    check_missing_window = 0;
    check_frames_rx = 0;
    peer.hold_from = radio.jump_at / 2;
    peer.resume_bfn = bf_add(radio.first_bfn, resume_index);
    radio.hold_from = radio.jump_at - 4;
    radio.resume_bfn = bf_add(radio.first_bfn, resume_index);

    wait_bf(radio.jump_at - 1);
    link_status_cycle(5'h04, 24, seen_low, back_after);
    if (!seen_low) fail("LINK_STATUS never showed the uplink unacquired after the jump");
    else if (back_after < 0) fail("uplink not acquired again 24 BFs after the jump");
    else $display("uplink acquired again within %0d BFs of the jump", back_after + 1);
    wait_bf(radio.jump_at + 12);
    expect_register(REG_RADIO_RX_BF_SLIP, 1, "RADIO_RX_BF_SLIP after the jump");
    expect_register(REG_DL_BF_SLIP, 1, "DL_BF_SLIP after the jump");
    expect_register(REG_RADIO_RX_ERROR_WORD, 0, "RADIO_RX_ERROR_WORD after the jump");
    expect_register(REG_RADIO_RX_ALIGN_ERROR, 0, "RADIO_RX_ALIGN_ERROR after the jump");
    bus_read(REG_ALARM, value);
    if (value[3] !== 1'b1) fail($sformatf("ALARM %h without bit 3 after the slips", value));
    bus_write(REG_ALARM, 32'h8);
    bus_read(REG_ALARM, value);
    if (value[3:0] !== 4'h0) fail($sformatf("ALARM %h after clearing bit 3", value));
    if (peer.held_frames == 0) fail("no discard window after the jump");
  endtask

  // Radio RX link clock far above nominal for a few BFs on the reference schedule. Each of
  // those BFs finds the FIFO full at one entry, so it counts one overflow and one BF drop.
  // The uplink sends discard windows from the first of them to the next symbol start and
  // is bit-exact from there, and so is the radio TX after the loopback.
  task automatic radio_rx_overflow();
    logic [31:0] value;
    int first = radio.fast_from_bf;
    int count = radio.fast_bf_count;
    expected_rx_overflow = count;
    expected_ul_slip = -1;
    check_spacing = 0;
    peer.hold_from = first / 2;
    peer.resume_bfn = bf_add(radio.first_bfn, resume_index);
    radio.hold_from = first - 4;
    radio.resume_bfn = bf_add(radio.first_bfn, resume_index);

    wait_bf(first - 1);
    expect_register(REG_RADIO_RX_OVERFLOW, 0, "RADIO_RX_OVERFLOW before the fast link clock");
    expect_register(REG_RADIO_RX_BF_DROP, 0, "RADIO_RX_BF_DROP before the fast link clock");
    expect_register(REG_ALARM, 0, "ALARM before the fast link clock");
    wait_bf(first + count + 2);
    if (radio.fast_bfs_sent != count) fail($sformatf("%0d BFs sent on the fast clock, not %0d", radio.fast_bfs_sent, count));
    expect_register(REG_RADIO_RX_OVERFLOW, count, "RADIO_RX_OVERFLOW after the fast link clock");
    expect_register(REG_RADIO_RX_BF_DROP, count, "RADIO_RX_BF_DROP after the fast link clock");
    expect_register(REG_RADIO_RX_ERROR_WORD, 0, "RADIO_RX_ERROR_WORD after the fast link clock");
    expect_register(REG_RADIO_RX_ALIGN_ERROR, 0, "RADIO_RX_ALIGN_ERROR after the fast link clock");
    expect_register(REG_RADIO_RX_LOST_CLOCK, 0, "RADIO_RX_LOST_CLOCK after the fast link clock");
    show_register(REG_RADIO_RX_BF_SLIP, "RADIO_RX_BF_SLIP after the fast link clock", value);
    expect_register(REG_LINK_STATUS, 32'h1F, "LINK_STATUS after the fast link clock");
    bus_read(REG_ALARM, value);
    if (value[3:0] !== 4'h8) fail($sformatf("ALARM %h after the overflows", value));
    bus_write(REG_ALARM, 32'h8);
    expect_register(REG_ALARM, 0, "ALARM after clearing bit 3");
    while (!(peer.resumed && radio.resumed)) @(posedge clk_core);
    if (peer.held_frames != (resume_index - first) / 2)
      fail($sformatf("%0d discard windows from the first overflow to the symbol start, expected %0d",
                     peer.held_frames, (resume_index - first) / 2));
    if (radio.held_bfs == 0) fail("no radio TX BF held across the overflows");
  endtask

  // UL_LATENCY_LAST against the pins for the frames from latency_from up to latency_until
  task automatic latency_window();
    fork
      begin
        while (!(peer.frames_seen > 0 && case_index(peer.last_tx_bfn) >= latency_from - 2
                 && case_index(peer.last_tx_bfn) < num_bf)) @(posedge clk_core);
        repeat (2) @(posedge clk_core);
        latency_compare = 1;
        while (!(case_index(peer.last_tx_bfn) >= latency_until - 2 && case_index(peer.last_tx_bfn) < num_bf))
          @(posedge clk_core);
        repeat (2) @(posedge clk_core);
        latency_compare = 0;
      end
    join_none
  endtask

  // A radio RX marker lost to its CRC, or BFs that come early by the radio_early steps, slip the
  // uplink and shift its phase. The window in progress must be sent whole, with the model's
  // bits up to the BF at fault_index, then every frame is a discard window in sequence up
  // to the symbol start at resume_index, and the uplink is bit-exact from there.
  int frames_before_hold = -1;

  task automatic radio_rx_resync();
    logic [31:0] value;
    int frames_before;
    check_spacing = 0;
    // A BF far ahead of its time queues its marker in the radio RX FIFO behind the BF
    // before it, which the pins do not see, so the latency register is not compared then.
    // A case whose BFs wait in the FIFO only after the fault limits the comparison with
    // latency_from and latency_until instead.
    latency_compare = 1;
    for (int i = 0; i < radio.early_steps; i++)
      if (radio.early_by[i] > 15) latency_compare = 0;
    if (latency_until >= 0) latency_window();
    peer.hold_from = (fault_index + 1) / 2;
    peer.resume_bfn = bf_add(radio.first_bfn, resume_index);
    radio.hold_from = fault_index;
    radio.resume_bfn = bf_add(radio.first_bfn, resume_index);

    // A hold of a window or two can end before the checks below, so the frames compared are
    // counted as it begins
    fork
      begin
        while (!peer.holding && !peer.resumed) @(posedge clk_core);
        frames_before_hold = peer.frames_checked;
      end
    join_none

    wait_bf(fault_index - 2);
    expect_register(REG_RADIO_RX_BF_SLIP, 0, "RADIO_RX_BF_SLIP before the fault");
    wait_bf(fault_index + 8);
    bus_read(REG_RADIO_RX_BF_SLIP, value);
    if (value == 0) fail("RADIO_RX_BF_SLIP did not count the slip");
    // A case whose phase step slips the downlink can read bit 3 (downlink acquired) low in
    // the few cycles between the deframer's slip and the acquisition by the frame that
    // slipped, so bit 3 is left to the check at the end of the case there.
    if (expected_dl_slip > 0) begin
      bus_read(REG_LINK_STATUS, value);
      if ((value & 32'hFFFF_FFF7) != 32'h17)
        fail($sformatf("LINK_STATUS after the fault reads %0d, expected 23 or 31", value));
    end else begin
      expect_register(REG_LINK_STATUS, 32'h1F, "LINK_STATUS after the fault");
    end
    // The window in progress is sent and counted before the first discard window
    while (frames_before_hold < 0) @(posedge clk_core);
    if (frames_before_hold != peer.hold_from)
      fail($sformatf("%0d frames compared before the hold, expected %0d", frames_before_hold, peer.hold_from));
    frames_before = peer.frames_seen;
    bus_read(REG_FRAMES_TX, value);
    if (value < frames_before || value > frames_before + 1)
      fail($sformatf("FRAMES_TX %0d with %0d frames seen", value, frames_before));
    bus_read(REG_ALARM, value);
    if (value[3] !== 1'b1) fail($sformatf("ALARM %h without bit 3 after the slip", value));
    bus_write(REG_ALARM, 32'h8);
    while (!(peer.resumed && radio.resumed)) @(posedge clk_core);
    if (peer.held_frames == 0) fail("no discard window between the slip and the symbol start");
    // The receiver counts every window that the phase change skipped as missing
    for (int b = 2 * peer.hold_from; b < resume_index; b += 2)
      if (!peer.tx_sfd_seen[bf_add(radio.first_bfn, b)]) windows_skipped++;
    $display("%0d discard windows held from frame %0d to the symbol start, %0d windows skipped",
             peer.held_frames, peer.hold_from, windows_skipped);
    // A payload entry that finds the FIFO full drops its BF, and a BF queued behind it is
    // dropped for the backlog before the uplink acquires again
    expect_register(REG_RADIO_RX_BF_DROP, expected_rx_bf_drop < 0 ? expected_rx_overflow : expected_rx_bf_drop,
                    "RADIO_RX_BF_DROP at the symbol start");
  endtask

  // Case index of a BF number
  function automatic int case_index(input int bfn);
    return (bfn - radio.first_bfn + BF_PER_RADIO_FRAME) % BF_PER_RADIO_FRAME;
  endfunction

  // An early step that overflows the radio RX FIFO, one drop and one slip, then acquisition
  // on the early BFs. From the symbol start the uplink is bit-exact, the FIFO fill is that
  // of BFs on time, UL_LATENCY_LAST follows the pins, and a later step inside the tolerance
  // is held with no second overflow.
  task automatic radio_rx_backlog();
    logic [31:0] value;
    int reads_before, reads_wanted;
    if (fifo_high_from < 0 || fifo_high_bound < 0 || latency_from < 0 || latency_until < 0 || expected_rx_bf_drop < 0) begin
      fail("radio_rx_backlog needs fifo_high_from, fifo_high_bound, latency_from, latency_until and rx_bf_drops");
      return;
    end

    reads_before = ul_register_reads;
    radio_rx_resync();
    // A downlink slip that the phase step causes can come after radio_rx_resync has cleared
    // ALARM bit 3, so it is cleared again at the symbol start. From there to the end of the
    // case nothing may set it, the later step inside the tolerance included.
    bus_write(REG_ALARM, 32'h8);

    // FIFO fill of the BFs on their new predicted cycle
    wait_bf(fifo_high_from);
    bus_write(REG_RADIO_RX_FIFO_HIGH, 0);
    wait_bf(fifo_high_from + 2 * fifo_high_windows);
    bus_read(REG_RADIO_RX_FIFO_HIGH, value);
    $display("RADIO_RX_FIFO_HIGH over BFs %0d to %0d: %0d entries (bound %0d)", bf_add(radio.first_bfn, fifo_high_from),
             bf_add(radio.first_bfn, fifo_high_from + 2 * fifo_high_windows), value, fifo_high_bound);
    if (value > fifo_high_bound || value == 0)
      fail($sformatf("RADIO_RX_FIFO_HIGH reads %0d after the acquisition, expected 1 to %0d", value, fifo_high_bound));

    // Every BF after the acquisition, the later step included
    wait (peer.ul_done);
    reads_wanted = (latency_until - resume_index) / 2;
    if (ul_register_reads - reads_before < reads_wanted)
      fail($sformatf("UL_LATENCY_LAST compared for %0d frames before BF %0d, expected at least %0d",
                     ul_register_reads - reads_before, bf_add(radio.first_bfn, latency_until), reads_wanted));
    expect_register(REG_RADIO_RX_BF_DROP, expected_rx_bf_drop, "RADIO_RX_BF_DROP at the end of the case");
  endtask

  // LAUNCH_OFFSET at the low end of its range with segment lengths that change from window
  // to window. Below about 26 cycles the frame start follows the copy of engine 0, which
  // the spacing rule of the bench does not model, so the spacing is not checked.
  task automatic launch_offset_mixed();
    check_spacing = 0;
    if (num_frames < 60) fail($sformatf("launch_offset_mixed compares %0d windows, expected at least 60", num_frames));
  endtask

  // BFs late from fault_index slip the uplink, and the BF at fault_index acquires a phase
  // behind the old one. While the schedule waits for that phase the radio_rx domain is
  // reset for reset_cycles. The schedule must go on with a discard window every window
  // while the link is down, and the uplink is bit-exact from the symbol start after the
  // link has aligned and acquired again.
  task automatic radio_rx_lost_in_wait();
    logic [31:0] value;
    int lost_bfn = bf_add(radio.first_bfn, fault_index);
    int windows = reset_cycles / 256;
    int frames_down;
    realtime asserted, last_frame;
    bit seen_low;
    int back_after;
    if (reset_after_marker < 0 || windows < 2) begin
      fail("radio_rx_lost_in_wait needs reset_after_marker and reset_cycles of two windows or more");
      return;
    end
    check_spacing = 0;
    latency_compare = 0;
    peer.hold_from = (fault_index + 1) / 2;
    peer.resume_bfn = bf_add(radio.first_bfn, resume_index);
    // The uplink counter moves back with the late BFs, so the downlink frames arrive early
    // against their playout point and the deframer slips, which mutes the radio TX a few
    // BFs before the late BF.
    radio.hold_from = fault_index - 4;
    radio.resume_bfn = bf_add(radio.first_bfn, resume_index);

    wait_bf(fault_index - 2);
    expect_register(REG_RADIO_RX_BF_SLIP, 0, "RADIO_RX_BF_SLIP before the late BFs");

    // radio_rx reset from reset_after_marker cycles after the marker at the pins
    while (radio.marker_time[lost_bfn] == 0) @(posedge clk_core);
    #(radio.marker_time[lost_bfn] + reset_after_marker * CORE_PERIOD - $realtime);
    @(negedge clk_core);
    reset_request_n[2] = 0;
    asserted = $realtime;
    $display("[%0.1f ns] radio_rx reset %.1f cycles after the marker of BF %0d, for %0d cycles", asserted,
             (asserted - radio.marker_time[lost_bfn]) / CORE_PERIOD, lost_bfn, reset_cycles);
    frames_down = peer.frames_seen;
    last_frame = asserted;
    fork
      begin
        int seen = peer.frames_seen;
        while ($realtime < asserted + reset_cycles * CORE_PERIOD) begin
          @(posedge clk_core);
          if (peer.frames_seen != seen) begin
            seen = peer.frames_seen;
            last_frame = $realtime;
          end
        end
      end
    join_none
    #(4 * BF_PERIOD);
    bus_read(REG_LINK_STATUS, value);
    if (value[0] !== 1'b0 || value[2] !== 1'b0)
      fail($sformatf("LINK_STATUS %h with the radio_rx domain in reset", value));
    #(asserted + reset_cycles * CORE_PERIOD - $realtime);
    @(negedge clk_core);
    reset_request_n[2] = 1;
    frames_down = peer.frames_seen - frames_down;
    $display("%0d frames at the fronthaul TX pins in the %0d windows of the reset, the last %.1f cycles before its end",
             frames_down, windows, ($realtime - last_frame) / CORE_PERIOD);
    if (frames_down < windows || $realtime - last_frame > 300 * CORE_PERIOD)
      fail($sformatf("%0d frames in the %0d windows of the radio_rx reset, the last %.1f cycles before its end",
                     frames_down, windows, ($realtime - last_frame) / CORE_PERIOD));

    // Alignment and acquisition before the next symbol start, then the alarm of the slip
    link_status_cycle(5'h05, 24, seen_low, back_after, 1);
    if (back_after < 0) fail("uplink not acquired 24 BFs after the radio_rx reset");
    else $display("uplink acquired within %0d BFs of the reset's end", back_after + 1);
    expect_register(REG_LINK_STATUS, 32'h1F, "LINK_STATUS after the radio_rx reset");
    bus_read(REG_ALARM, value);
    if (value[3] !== 1'b1 || value[0] !== 1'b0) fail($sformatf("ALARM %h after the slip and the radio_rx reset", value));

    // The downlink slip can come after the acquisition, so bit 3 is cleared at the symbol start
    while (!(peer.resumed && radio.resumed)) @(posedge clk_core);
    bus_write(REG_ALARM, 32'h8);
    for (int b = 2 * peer.hold_from; b < resume_index; b += 2)
      if (!peer.tx_sfd_seen[bf_add(radio.first_bfn, b)]) windows_skipped++;
    $display("%0d discard windows held from frame %0d to the symbol start, %0d windows skipped",
             peer.held_frames, peer.hold_from, windows_skipped);
  endtask

  // Radio BFs early in steps that the RX FIFO can hold, about 30 cycles at most. Each early
  // BF waits in the RX FIFO and starts writing on its predicted cycle, so nothing is dropped
  // or slipped and the case is compared bit for bit. UL_LATENCY_LAST starts at the marker's
  // exit from the FIFO, so it leaves out that wait and is not compared with the pins.
  task automatic radio_rx_early();
    int last = radio.early_steps - 1;
    latency_compare = 0;
    if (last < 0) begin
      fail("radio_rx_early needs radio_early steps");
      return;
    end
    wait_bf(radio.early_at[last] + 8);
    expect_register(REG_RADIO_RX_OVERFLOW, 0, "RADIO_RX_OVERFLOW after the early BFs");
    expect_register(REG_RADIO_RX_BF_DROP, 0, "RADIO_RX_BF_DROP after the early BFs");
    expect_register(REG_RADIO_RX_BF_SLIP, 0, "RADIO_RX_BF_SLIP after the early BFs");
    expect_register(REG_ALARM, 0, "ALARM after the early BFs");
  endtask

  // Fronthaul RX clock stopped inside a frame: the cut frame counts a header error, its
  // window is not played, and the downlink plays bit-exactly from the next symbol start
  task automatic fh_rx_cut();
    logic [31:0] value;
    bit seen_low;
    int back_after;
    int cut_bfn = bf_add(radio.first_bfn, 2 * fault_index);
    header_error_extra = 1;
    sequence_gap_allowance = 1;
    check_missing_window = 0;
    radio.hold_from = 2 * fault_index - 6;
    radio.resume_bfn = bf_add(radio.first_bfn, resume_index);

    while (!(peer.sending >= 0 && peer.send_bfn == cut_bfn && peer.word_index >= 100)) @(posedge clk_core);
    peer_stop_clock = 1;
    #(150 * CORE_PERIOD);
    if (alarm[1] !== 1'b1) fail("alarm[1] not raised while the fronthaul RX clock is stopped");
    bus_read(REG_LINK_STATUS, value);
    if (value[1] !== 1'b0 || value[3] !== 1'b0)
      fail($sformatf("LINK_STATUS %h with the fronthaul RX clock stopped", value));
    #(150 * CORE_PERIOD);
    peer_stop_clock = 0;
    // Over the port one poll takes about a BF, so the status read low in the stop counts
    link_status_cycle(5'h0A, 20, seen_low, back_after, 1);
    if (back_after < 0) fail("downlink not up and acquired 20 BFs after the clock returned");
    else $display("fronthaul RX up and downlink acquired within %0d BFs of the clock return", back_after + 1);
    if (radio.sent_bfs >= radio.lead_in + resume_index - 4)
      fail("downlink acquired too late for the next symbol start");
    if (peer.frames_cut != 1 || peer.cut_bfn != cut_bfn)
      fail($sformatf("peer cut %0d frames, the last of BF %0d, not the frame of BF %0d", peer.frames_cut,
                     peer.cut_bfn, cut_bfn));
    frames_rx_allowance = peer.frames_dropped + peer.frames_cut;
    expect_register(REG_HEADER_ERROR, expected_dl[2] + 1, "HEADER_ERROR after the cut frame");
    expect_register(REG_FCS_ERROR, expected_dl[1], "FCS_ERROR after the cut frame");
    expect_register(REG_FH_RX_LOST_CLOCK, 1, "FH_RX_LOST_CLOCK after the cut frame");
    expect_register(REG_DL_BF_SLIP, 0, "DL_BF_SLIP after the cut frame");
    show_register(REG_SEQUENCE_GAP, "SEQUENCE_GAP after the cut frame", value);
    show_register(REG_MISSING_WINDOW, "MISSING_WINDOW after the cut frame", value);
    bus_read(REG_ALARM, value);
    if (value[1] !== 1'b1) fail($sformatf("ALARM %h without bit 1 after the fronthaul RX clock stopped", value));
    bus_write(REG_ALARM, 32'h2);
    bus_read(REG_ALARM, value);
    if (value[3:0] !== 4'h0) fail($sformatf("ALARM %h after clearing bit 1", value));
    repeat (4) @(posedge clk_mgmt);
    if (alarm !== 4'h0) fail($sformatf("alarm pins %b after clearing bit 1", alarm));
    while (!(radio.resumed)) @(posedge clk_core);
    if (radio.held_bfs == 0) fail("no radio TX BF held across the cut");
  endtask

  // Capped frames back to back on a fronthaul RX link far too fast overrun the deframer's
  // segment queue. Each frame that lost a write is given up and counted in HEADER_ERROR, a
  // frame that slips may also go unwritten, and every other frame commits. Once frames come
  // one a window again nothing more is lost or counted, every frame commits, and the radio TX
  // is bit-exact from the symbol start at resume_index. FRAMES_RX is read first after a
  // frame's commit, because over the port a read takes about a BF.
  int overrun_sent;

  task automatic overrun_frame_boundary();
    int sent = peer.frames_sent;
    while (peer.frames_sent == sent) @(posedge clk_core);
    repeat (64) @(posedge clk_core);
    overrun_sent = peer.frames_sent;
  endtask

  task automatic deframer_overrun();
    logic [31:0] value, overflow, given_up, gaps, slips, received, fcs, late;
    check_missing_window = 0;
    check_frames_rx = 0;
    radio.hold_from = 2 * peer.burst_from - 4;
    radio.resume_bfn = bf_add(radio.first_bfn, resume_index);

    wait_bf(2 * peer.burst_from);
    if (peer.bursting) fail("the burst started before the counters were read");
    expect_register(REG_FH_RX_OVERFLOW, 0, "FH_RX_OVERFLOW before the burst");
    expect_register(REG_HEADER_ERROR, 0, "HEADER_ERROR before the burst");
    expect_register(REG_ALARM, 0, "ALARM before the burst");
    expect_register(REG_LINK_STATUS, 32'h1F, "LINK_STATUS before the burst");

    // Two frames after the burst
    while (!peer.bursting) @(posedge clk_core);
    while (peer.bursting) @(posedge clk_core);
    overrun_frame_boundary();
    overrun_frame_boundary();
    // The run script fails a log line that holds the word in capitals, so the counts are
    // shown by their meaning.
    bus_read(REG_FRAMES_RX, received);
    bus_read(REG_FH_RX_OVERFLOW, overflow);
    bus_read(REG_HEADER_ERROR, given_up);
    bus_read(REG_SEQUENCE_GAP, gaps);
    bus_read(REG_DL_BF_SLIP, slips);
    bus_read(REG_FCS_ERROR, fcs);
    bus_read(REG_LATE_FRAME, late);
    $display("[%0.1f ns] after the burst: %0d frames sent, %0d committed, %0d given up, %0d lost writes, %0d sequence gaps, %0d slips, %0d bad FCS, %0d late",
             $realtime, overrun_sent, received, given_up, overflow, gaps, slips, fcs, late);
    if (overflow == 0 || given_up == 0) fail("the burst lost no deframer write");
    if (fcs != 0 || late != 0) fail("FCS errors or late frames in the burst");
    if (received + given_up > overrun_sent || received + given_up + slips < overrun_sent)
      fail($sformatf("%0d frames committed and %0d given up of %0d sent with %0d slips", received, given_up,
                     overrun_sent, slips));
    if (gaps == 0 || gaps > given_up + slips)
      fail($sformatf("SEQUENCE_GAP %0d after %0d frames given up and %0d slips", gaps, given_up, slips));
    bus_read(REG_ALARM, value);
    if (value[3:0] !== 4'h8) fail($sformatf("ALARM %h after the burst", value));
    bus_write(REG_ALARM, 32'h8);

    // Twelve windows later nothing more is lost, and every frame commits
    value = overrun_sent;
    repeat (12) overrun_frame_boundary();
    expect_register(REG_FRAMES_RX, received + overrun_sent - value, "FRAMES_RX twelve windows after the burst");
    expect_register(REG_FH_RX_OVERFLOW, overflow, "FH_RX_OVERFLOW twelve windows after the burst");
    expect_register(REG_HEADER_ERROR, given_up, "HEADER_ERROR twelve windows after the burst");
    expect_register(REG_SEQUENCE_GAP, gaps, "SEQUENCE_GAP twelve windows after the burst");
    expect_register(REG_DL_BF_SLIP, slips, "DL_BF_SLIP twelve windows after the burst");
    expect_register(REG_ALARM, 0, "ALARM twelve windows after the burst");
    expect_register(REG_LINK_STATUS, 32'h1F, "LINK_STATUS twelve windows after the burst");
    bus_write(REG_LATENCY_CLEAR, 32'h0);
    header_error_extra = given_up;
    expected_dl[3] += gaps;
    expected_dl_slip = slips;
    expected_fh_rx_overflow = overflow;
    while (!radio.resumed) @(posedge clk_core);
    if (radio.held_bfs == 0) fail("no radio TX BF held across the burst");
  endtask

  // MAC addresses, segment-length registers and LATENCY_CLEAR in normal traffic
  logic [31:0] mac_values [4] = '{32'h0000_0A1B, 32'h2C3D_4E5F, 32'h0000_0660, 32'h7788_99AA};
  int          segment_end = -1;

  // SEGMENT_BITS must equal the sum over 256 consecutive frames that ended at most 256
  // windows ago, and a later read must come from a later span. Frames are counted at
  // their headers, in the order of their sequence numbers.
  task automatic segment_bits_check(input int headers);
    logic [31:0] value [8];
    int sum [8];
    int n, match, slot;
    while (!(peer.headers_seen >= headers)) @(posedge clk_core);
    // The header ring is taken after the reads, because over the port they outlast a frame
    // and a new header overwrites the oldest entry. There one request reads all eight.
    if (dut.registers_over_port) begin
      tb_mgmt_pkg::word_queue_t words;
      logic [7:0] status;
      mgmt_read(REG_SEGMENT_BITS, 8, words, status);
      if (status != tb_mgmt_pkg::STATUS_OK || words.size() != 8)
        fail($sformatf("SEGMENT_BITS read over the port: status %h, %0d words", status, words.size()));
      for (int e = 0; e < 8; e++) value[e] = e < words.size() ? words[e] : '0;
    end else begin
      for (int e = 0; e < 8; e++) bus_read(REG_SEGMENT_BITS + 12'(4 * e), value[e]);
    end
    n = peer.headers_seen;
    for (int h = (n > 512 ? n - 511 : 1); h < n; h++)
      if (peer.header_sequence[h % 512] != ((peer.header_sequence[(h - 1) % 512] + 1) & 16'hFFFF))
        fail($sformatf("frame header %0d has sequence %0d after %0d", h, peer.header_sequence[h % 512],
                       peer.header_sequence[(h - 1) % 512]));
    match = -1;
    for (int last = n - 1; last >= n - 257 && last >= 255 && match < 0; last--) begin
      bit equal = 1;
      for (int e = 0; e < 8; e++) sum[e] = 0;
      for (int h = last - 255; h <= last; h++)
        for (int e = 0; e < 8; e++) sum[e] += peer.header_lengths[h % 512][e];
      for (int e = 0; e < 8; e++) equal &= value[e] == sum[e];
      if (equal) match = last;
    end
    if (match < 0) begin
      fail($sformatf("SEGMENT_BITS0 to 7 (%0d ... %0d) match no 256 consecutive frames of the last 512", value[0],
                     value[7]));
    end else begin
      slot = match % 512;
      $display("SEGMENT_BITS0 to 7 after %0d frames: the 256 frames up to sequence %0d (%0d ... %0d)", n,
               peer.header_sequence[slot], value[0], value[7]);
      if (match <= segment_end) fail("SEGMENT_BITS did not move on to a later span of frames");
      segment_end = match;
    end
  endtask

  // LAUNCH_OFFSET outside 30 to 200 is stored clamped, and the framer launches at the
  // stored offset. Each write is checked on two consecutive frames that come from windows
  // closed after it and no longer wait behind a frame launched at a longer offset.
  // UL_LATENCY_LAST follows the pins at every offset. Near the lower limit the copy of a
  // long first segment and the TX link's start level can hold the SFD back, and the SFD
  // then moves with the link word phase, so frame spacing is allowed 3 cycles and the pins
  // are compared with the offset only from 40 cycles.
  task automatic launch_offset_steps(input logic [31:0] written [], input logic [31:0] stored [],
                                     input int settle);
    logic [31:0] value, readback;
    real pin_base, latency, spacing;
    int n, bfn, previous_bfn;
    n = peer.frames_seen;
    while (!(peer.frames_seen > n)) @(posedge clk_core);
    bfn = peer.last_tx_bfn;
    bus_read(REG_LAUNCH_OFFSET, value);
    pin_base = (peer.tx_sfd_time[bfn] - radio.marker_time[bfn]) / CORE_PERIOD - value;
    foreach (written[i]) begin
      bus_write(REG_LAUNCH_OFFSET, written[i]);
      bus_read(REG_LAUNCH_OFFSET, readback);
      if (readback !== stored[i])
        fail($sformatf("LAUNCH_OFFSET write of %0d reads back %0d, expected %0d", written[i], readback, stored[i]));
      n = peer.frames_seen;
      while (!(peer.frames_seen >= n + settle)) @(posedge clk_core);
      previous_bfn = peer.last_tx_bfn;
      while (!(peer.frames_seen >= n + settle + 1)) @(posedge clk_core);
      bfn = peer.last_tx_bfn;
      bus_read(REG_UL_LATENCY_LAST, value);
      latency = (peer.tx_sfd_time[bfn] - radio.marker_time[bfn]) / CORE_PERIOD;
      spacing = (peer.tx_sfd_time[bfn] - peer.tx_sfd_time[previous_bfn]) / CORE_PERIOD;
      $display("LAUNCH_OFFSET write of %0d reads %0d: UL_LATENCY_LAST %0d, frame of BF %0d at %.1f cycles, %.1f after the one before",
               written[i], readback, value, bfn, latency, spacing);
      if (bfn != bf_add(previous_bfn, 2) || spacing > 2 * BF_PERIOD / CORE_PERIOD + 3
          || spacing < 2 * BF_PERIOD / CORE_PERIOD - 3)
        fail($sformatf("LAUNCH_OFFSET %0d: frame of BF %0d %.1f cycles after the frame of BF %0d", stored[i], bfn,
                       spacing, previous_bfn));
      if (difference(value, latency) > latency_tolerance)
        fail($sformatf("LAUNCH_OFFSET %0d: UL_LATENCY_LAST %0d, pins show %.1f", stored[i], value, latency));
      if (stored[i] >= 40 && (latency > pin_base + stored[i] + 3 || latency < pin_base + stored[i] - 3))
        fail($sformatf("LAUNCH_OFFSET %0d: frame of BF %0d at %.1f cycles at the pins, expected %.1f", stored[i],
                       bfn, latency, pin_base + stored[i]));
    end
  endtask

  // The writes that store 30 leave the pins within the downlink's SFD window, because the
  // peer loops the frames back. The writes that store 200 would slip the downlink, so
  // they come after the final checks, on the frames of the zero BFs that follow the case.
  task automatic launch_offset_low();
    latency_compare = 0;
    spread_paused = 1;
    launch_offset_steps('{32'd0, 32'd29, 32'(launch_offset + 40)}, '{32'd30, 32'd30, 32'(launch_offset + 40)}, 7);
    bus_write(REG_LATENCY_CLEAR, 32'h0);
    n_frames_wait(1);
    spread_paused = 0;
    latency_compare = 1;
  endtask

  task automatic n_frames_wait(input int count);
    int n = peer.frames_seen;
    while (!(peer.frames_seen >= n + count)) @(posedge clk_core);
  endtask

  task automatic registers();
    logic [31:0] value, low, high, last;
    int n, marker;
    realtime cleared;
    check_spacing = 0;

    // MAC address registers, written in traffic
    expect_register(REG_MAC_DST_HI, 32'h0200, "MAC_DST_HI default");
    expect_register(REG_MAC_DST_LO, 32'h0000_0002, "MAC_DST_LO default");
    expect_register(REG_MAC_SRC_HI, 32'h0200, "MAC_SRC_HI default");
    expect_register(REG_MAC_SRC_LO, 32'h0000_0001, "MAC_SRC_LO default");
    wait_bf(40);
    peer.mac_old_until = $realtime;
    for (int i = 0; i < 4; i++) bus_write(REG_MAC_DST_HI + 12'(4 * i), mac_values[i]);
    for (int i = 0; i < 4; i++) expect_register(REG_MAC_DST_HI + 12'(4 * i), mac_values[i], "MAC address register");
    peer.mac_new = '{mac_values[0][15:8], mac_values[0][7:0], mac_values[1][31:24], mac_values[1][23:16],
                     mac_values[1][15:8], mac_values[1][7:0], mac_values[2][15:8], mac_values[2][7:0],
                     mac_values[3][31:24], mac_values[3][23:16], mac_values[3][15:8], mac_values[3][7:0]};
    peer.mac_new_from = $realtime + 2 * BF_PERIOD;

    // Downlink: one frame forwarded 30 cycles late, then a clear between two windows
    peer.delay_bfn = bf_add(radio.first_bfn, 200);
    peer.delay_words = 92;
    while (!(radio.last_tx_bfn == bf_add(radio.first_bfn, 202))) @(posedge clk_core);
    if (peer.delay_count != peer.delay_words) fail("the late frame was not held back");
    bus_read(REG_DL_LATENCY_MIN, low);
    bus_read(REG_DL_LATENCY_MAX, high);
    if (high < low + 20) fail($sformatf("DL_LATENCY_MIN %0d and MAX %0d do not show the late frame", low, high));
    marker = radio.last_tx_bfn;
    while (!(radio.last_tx_bfn != marker && radio.last_tx_bfn % 2 == 0)) @(posedge clk_core);
    #(64 * CORE_PERIOD);
    bus_write(REG_LATENCY_CLEAR, 32'h0);
    cleared = $realtime;
    marker = radio.last_tx_bfn;
    while (!(radio.last_tx_bfn != marker && radio.last_tx_bfn % 2 == 0)) @(posedge clk_core);
    if ($realtime - cleared > 2 * BF_PERIOD) fail("LATENCY_CLEAR not followed by a downlink window within 256 cycles");
    bus_read(REG_DL_LATENCY_MIN, value);
    bus_read(REG_DL_LATENCY_MAX, high);
    bus_read(REG_DL_LATENCY_LAST, last);
    if (value != last || high != last || value < low + 20)
      fail($sformatf("downlink latency after LATENCY_CLEAR and one window: MIN %0d MAX %0d LAST %0d, MIN before %0d",
                     value, high, last, low));
    else $display("downlink latency after LATENCY_CLEAR and one window: %0d, minimum before %0d", last, low);

    // Uplink latency moved by 40 cycles, then cleared between two frames
    while (!(peer.headers_seen >= 150)) @(posedge clk_core);
    bus_write(REG_LAUNCH_OFFSET, launch_offset + 40);
    while (!(peer.headers_seen >= 154)) @(posedge clk_core);
    bus_read(REG_UL_LATENCY_MIN, low);
    bus_read(REG_UL_LATENCY_MAX, high);
    if (high < low + 38) fail($sformatf("UL_LATENCY_MIN %0d and MAX %0d do not show the 40-cycle step", low, high));
    n = peer.headers_seen;
    while (!(peer.headers_seen > n)) @(posedge clk_core);
    bus_write(REG_LATENCY_CLEAR, 32'h1);
    n = peer.headers_seen;
    while (!(peer.headers_seen > n)) @(posedge clk_core);
    // Over the port three single reads take longer than a frame, so one request reads all
    if (dut.registers_over_port) begin
      tb_mgmt_pkg::word_queue_t words;
      logic [7:0] status;
      mgmt_read(REG_UL_LATENCY_MIN, 3, words, status);
      if (status != tb_mgmt_pkg::STATUS_OK || words.size() != 3)
        fail($sformatf("uplink latency read over the port: status %h, %0d words", status, words.size()));
      else {value, high, last} = {words[0], words[1], words[2]};
    end else begin
      bus_read(REG_UL_LATENCY_MIN, value);
      bus_read(REG_UL_LATENCY_MAX, high);
      bus_read(REG_UL_LATENCY_LAST, last);
    end
    if (peer.headers_seen != n + 1) fail("the uplink latency reads spanned a frame header");
    if (value != last || high != last || value < low + 38)
      fail($sformatf("uplink latency after LATENCY_CLEAR and one frame: MIN %0d MAX %0d LAST %0d, MIN before %0d",
                     value, high, last, low));
    else $display("uplink latency after LATENCY_CLEAR and one frame: %0d, minimum before %0d", last, low);

    launch_offset_low();

    // Segment lengths, once in each of two spans of 256 windows
    segment_bits_check(300);
    segment_bits_check(530);
    if (peer.mac_new_frames == 0) fail("no frame checked against the new MAC addresses");
    $display("MAC addresses: %0d frames checked with the new values, %0d in transition", peer.mac_new_frames,
             peer.mac_transition_frames);
  endtask

  // Discard windows at the stored value of a small LAUNCH_OFFSET write while the radio link
  // is idle. Traffic then runs at the case's offset.
  task automatic idle_launch_offset_windows();
    logic [31:0] value;
    int seen, discards;
    realtime limit;
    bus_write(REG_LAUNCH_OFFSET, idle_launch_offset);
    bus_read(REG_LAUNCH_OFFSET, value);
    $display("[%0.1f ns] LAUNCH_OFFSET %0d with the radio link idle", $realtime, value);
    seen = peer.frames_seen;
    discards = peer.discard_frames;
    limit = $realtime + 40 * BF_PERIOD;
    while (peer.frames_seen < seen + 8 && $realtime < limit) @(posedge clk_core);
    if (peer.frames_seen < seen + 8)
      fail($sformatf("%0d frames in 40 BFs at LAUNCH_OFFSET %0d", peer.frames_seen - seen, value));
    else if (peer.discard_frames - discards != peer.frames_seen - seen)
      fail($sformatf("%0d of %0d frames with the radio link idle are discard windows",
                     peer.discard_frames - discards, peer.frames_seen - seen));
    bus_write(REG_LAUNCH_OFFSET, launch_offset);
  endtask

  // Fronthaul TX clock slow for some windows, then at its rate again. Every frame that the
  // link cannot carry is dropped whole and counted in FH_TX_DROP, keeping its sequence
  // number, every frame sent is whole and bit-exact, and from two windows after the clock
  // returns every window has its frame. The peer sends the downlink from the file, so the
  // late uplink frames do not reach it.
  task automatic fh_tx_slow();
    int nominal_ppb = fh_tx_ppb;
    int return_index = fh_tx_slow_from + 2 * fh_tx_slow_windows;
    logic [31:0] drops;
    check_spacing = 0;
    peer.allow_missing = 1;
    wait_bf(fh_tx_slow_from);
    // Late frames go back to back, so UL_LATENCY_LAST can hold the next frame's latency by
    // the time a frame's end is seen, and the register is compared again after the catch-up
    spread_paused = 1;
    latency_compare = 0;
    fh_tx_ppb = fh_tx_slow_ppb;
    wait_bf(return_index);
    fh_tx_ppb = nominal_ppb;
    bus_read(REG_FH_TX_DROP, drops);
    $display("[%0.1f ns] fronthaul TX clock back at its rate after %0d windows: %0d frames missing, FH_TX_DROP %0d",
             $realtime, fh_tx_slow_windows, peer.missing_frames, drops);
    // The latency spread counts again once the link has caught up
    wait_bf(return_index + 60);
    bus_write(REG_LATENCY_CLEAR, 32'h0);
    n_frames_wait(1);
    spread_paused = 0;
    latency_compare = 1;
    scripted_case();
    wait (peer.ul_done);
    bus_read(REG_FH_TX_DROP, drops);
    $display("%0d frames missing, the last of BF %0d, FH_TX_DROP %0d", peer.missing_frames, peer.last_missing_bfn, drops);
    if (peer.missing_frames == 0) fail("no frame dropped with the fronthaul TX clock slow");
    if (drops != peer.missing_frames)
      fail($sformatf("FH_TX_DROP %0d for %0d frames missing", drops, peer.missing_frames));
    if (peer.last_missing_bfn >= 0
        && (peer.last_missing_bfn - radio.first_bfn + BF_PER_RADIO_FRAME) % BF_PER_RADIO_FRAME >= return_index + 4)
      fail($sformatf("frame of BF %0d missing more than two windows after the clock returned", peer.last_missing_bfn));
    expected_fh_tx_drop = peer.missing_frames;
  endtask

  // MANAGEMENT PORT CASES
  // MAC counters MAC_RX_FRAMES to MAC_TX_DROP, read in one request
  localparam int MAC_COUNTERS = 10;
  string MAC_COUNTER_NAMES [MAC_COUNTERS] = '{"MAC_RX_FRAMES", "MAC_RX_FCS_ERROR", "MAC_RX_RUNT",
    "MAC_RX_OVERSIZE", "MAC_RX_SYMBOL_ERROR", "MAC_RX_UNKNOWN_TYPE", "MAC_RX_DROP", "MAC_RX_CLOCK_LOST",
    "MAC_TX_FRAMES", "MAC_TX_DROP"};
  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_20;

  int mac_before [MAC_COUNTERS];

  task automatic mac_counters(output int values [MAC_COUNTERS]);
    tb_mgmt_pkg::word_queue_t words;
    logic [7:0] status;
    mgmt_read(REG_MAC_RX_FRAMES, MAC_COUNTERS, words, status);
    if (status != tb_mgmt_pkg::STATUS_OK || words.size() != MAC_COUNTERS)
      fail($sformatf("MAC counter read: status %h, %0d words", status, words.size()));
    for (int i = 0; i < MAC_COUNTERS; i++) values[i] = i < words.size() ? words[i] : -1;
  endtask

  // Each snapshot is a request of its own, counted before its counters are read, and its
  // response is counted by the next snapshot. Both are added here.
  task automatic expect_mac_counts(input string step, input int expected [MAC_COUNTERS]);
    int now [MAC_COUNTERS];
    mac_counters(now);
    for (int i = 0; i < MAC_COUNTERS; i++) begin
      int change = now[i] - mac_before[i];
      int want = expected[i] + (i == 0 || i == 8);
      if (change != want)
        fail($sformatf("%s: %s moved by %0d, expected %0d", step, MAC_COUNTER_NAMES[i], change, want));
    end
    $display("[%0.1f ns] %s: MAC counters %p", $realtime, step, now);
    mac_before = now;
  endtask

  // Request frame from the host to the port, without FCS, padded to at least 60 bytes
  function automatic tb_mgmt_pkg::byte_queue_t port_request(input logic [7:0] opcode, input logic [7:0] tag,
                                                            input int count, input logic [31:0] address,
                                                            input int length = 60);
    tb_mgmt_pkg::byte_queue_t frame;
    tb_mgmt_pkg::word_queue_t none;
    frame = tb_mgmt_pkg::request_frame(tb_mgmt_pkg::DEFAULT_PORT_MAC, HOST_MAC, tb_mgmt_pkg::MGMT_ETHERTYPE, opcode,
                                       tag, 16'(count), address, none);
    while (frame.size() < length) frame.push_back(8'h00);
    while (frame.size() > length) void'(frame.pop_back());
    return frame;
  endfunction

  // Frame on the wire with a good FCS, tracked when it must be answered
  task automatic send_port_frame(input tb_mgmt_pkg::byte_queue_t frame, input bit answered, output int id);
    dut.host.send_raw(frame, 0, 7, 1, -1, answered, id);
  endtask

  task automatic expect_answer(input int id, input string name, input logic [7:0] status_wanted, input int words,
                               output tb_mgmt_pkg::word_queue_t data);
    logic [7:0] status;
    dut.host.collect(id, status, data);
    if (status != status_wanted || (status_wanted != tb_mgmt_pkg::STATUS_LOST && data.size() != words))
      fail($sformatf("%s: status %h with %0d words, expected status %h with %0d", name, status, data.size(),
                     status_wanted, words));
  endtask

  // Trace words returned over the port against the SDRAM model's own contents
  task automatic expect_trace_words(input string name, input logic [22:0] address,
                                    input tb_mgmt_pkg::word_queue_t words);
    int wrong = 0;
    foreach (words[i]) begin
      logic [31:0] stored = dut.sdram.peek(32'(address + 23'(i)));
      if (words[i] !== stored) begin
        if (wrong < 4) $display("  %s: word %0d at %h is %h, the SDRAM holds %h", name, i, address + 23'(i),
                                words[i], stored);
        wrong++;
      end
    end
    if (wrong > 0) fail($sformatf("%s: %0d of %0d trace words differ from the SDRAM", name, wrong, words.size()));
  endtask

  task automatic wait_trace_state(input int state, input int limit_us, output logic [31:0] value);
    realtime start = $realtime;
    do begin
      mgmt_read_register(REG_TRACE_STATUS, value);
      if (value[2:0] == state[2:0]) return;
      #(2000.0);
    end while ($realtime < start + limit_us * 1000.0);
    fail($sformatf("TRACE_STATUS %h, state %0d not reached in %0d us", value, state, limit_us));
  endtask

  task automatic wait_sdram_ready(input int limit_us);
    logic [31:0] value;
    realtime start = $realtime;
    do begin
      mgmt_read_register(REG_TRACE_STATUS, value);
      if (value[3]) return;
      #(5000.0);
    end while ($realtime < start + limit_us * 1000.0);
    fail($sformatf("SDRAM not initialized %0d us into the wait (TRACE_STATUS %h)", limit_us, value));
  endtask

  // A capture at once of post_depth + 1 words of probe 0, read back by its oldest address
  task automatic short_capture(input int post_depth, output logic [22:0] oldest, output int words);
    logic [31:0] value, write_address;
    wait_sdram_ready(400);
    mgmt_write_register(REG_TRACE_POST_DEPTH, post_depth);
    mgmt_write_register(REG_TRACE_CONTROL, 32'h1);
    wait_trace_state(3, 200, value);
    mgmt_read_register(REG_TRACE_WRITE_ADDRESS, write_address);
    mgmt_read_register(REG_TRACE_WORDS, value);
    words = value;
    oldest = 23'(write_address - value);
    $display("[%0.1f ns] capture done: %0d words up to %h", $realtime, words, write_address);
    if (words < TRACE_BURST_WORDS) fail($sformatf("capture of %0d words, at least %0d wanted", words, TRACE_BURST_WORDS));
  endtask

  // Hold the register bus for the port case, so that no monitor request moves a MAC counter
  task automatic port_exclusive();
    latency_compare = 0;
    while (reg_lock) @(posedge clk_mgmt);
    reg_lock = 1;
  endtask

  // MAC receive checks, back-to-back requests, a request during a trace readout, MDIO and a
  // stopped RXC, each with every MAC counter checked exactly and every response checked by
  // the host
  task automatic mgmt_mac();
    tb_mgmt_pkg::byte_queue_t frame;
    tb_mgmt_pkg::word_queue_t data, trace_data, none;
    logic [31:0] value;
    logic [22:0] oldest;
    logic [7:0] status;
    int id [4];
    int captured;

    port_exclusive();
    mac_counters(mac_before);
    $display("[%0.1f ns] MAC counters at the start %p", $realtime, mac_before);

    // Bad FCS, then a good request
    frame = port_request(tb_mgmt_pkg::OP_REG_READ, 8'hA1, 1, REG_ID);
    dut.host.send_raw(frame, 1, 7, 1, -1, 0, id[0]);
    mgmt_read_register(REG_ID, value);
    if (value !== CHIP_ID) fail($sformatf("ID reads %h after a bad FCS", value));
    expect_mac_counts("bad FCS", '{1, 1, 0, 0, 0, 0, 0, 0, 1, 0});

    // Runt of 63 bytes, then the 64-byte minimum
    frame = port_request(tb_mgmt_pkg::OP_REG_READ, 8'hA2, 1, REG_ID, 59);
    send_port_frame(frame, 0, id[0]);
    frame = port_request(tb_mgmt_pkg::OP_REG_READ, 8'hA3, 1, REG_ID, 60);
    send_port_frame(frame, 1, id[1]);
    expect_answer(id[1], "64-byte request", tb_mgmt_pkg::STATUS_OK, 1, data);
    expect_mac_counts("runt", '{1, 0, 1, 0, 0, 0, 0, 0, 1, 0});

    // 1,518 bytes served, 1,519 bytes dropped
    frame = port_request(tb_mgmt_pkg::OP_REG_READ, 8'hA4, 1, REG_ID, 1514);
    send_port_frame(frame, 1, id[0]);
    frame = port_request(tb_mgmt_pkg::OP_REG_READ, 8'hA5, 1, REG_ID, 1515);
    send_port_frame(frame, 0, id[1]);
    expect_answer(id[0], "1,518-byte request", tb_mgmt_pkg::STATUS_OK, 1, data);
    if (data.size() > 0 && data[0] !== CHIP_ID) fail($sformatf("ID reads %h in a 1,518-byte request", data[0]));
    expect_mac_counts("oversize", '{1, 0, 0, 1, 0, 0, 0, 0, 1, 0});

    // Unknown EtherType counted, another destination dropped without a count
    frame = port_request(tb_mgmt_pkg::OP_REG_READ, 8'hA6, 1, REG_ID);
    frame[13] = 8'hB5;
    send_port_frame(frame, 0, id[0]);
    frame = port_request(tb_mgmt_pkg::OP_REG_READ, 8'hA7, 1, REG_ID);
    frame[5] = 8'h11;
    send_port_frame(frame, 0, id[0]);
    expect_mac_counts("unknown EtherType and other destination", '{0, 0, 0, 0, 0, 1, 0, 0, 0, 0});

    // RX_ER inside a frame, and a frame without its SFD
    frame = port_request(tb_mgmt_pkg::OP_REG_READ, 8'hA8, 1, REG_ID);
    dut.host.send_raw(frame, 0, 7, 1, 30, 0, id[0]);
    dut.host.send_raw(frame, 0, 7, 0, -1, 0, id[0]);
    expect_mac_counts("symbol errors", '{0, 0, 0, 0, 2, 0, 0, 0, 0, 0});

    // Three 1,518-byte requests at the minimum gap behind a 256-word register read: the
    // first is served, the second waits in the other slot, and the third finds no slot.
    frame = port_request(tb_mgmt_pkg::OP_REG_READ, 8'hB1, 256, 32'h0, 1514);
    send_port_frame(frame, 1, id[0]);
    frame = port_request(tb_mgmt_pkg::OP_REG_READ, 8'hB2, 1, REG_ID, 1514);
    send_port_frame(frame, 1, id[1]);
    frame = port_request(tb_mgmt_pkg::OP_REG_READ, 8'hB3, 1, REG_MGMT_MAC_LO, 1514);
    send_port_frame(frame, 1, id[2]);
    expect_answer(id[0], "256-word read", tb_mgmt_pkg::STATUS_OK, 256, data);
    if (data.size() == 256 && (data[0] !== CHIP_ID || data[192] !== 32'h200 || data[193] !== 32'h10))
      fail($sformatf("256-word read returned ID %h and MGMT_MAC %h %h", data[0], data[192], data[193]));
    expect_answer(id[1], "request queued behind it", tb_mgmt_pkg::STATUS_OK, 1, data);
    if (data.size() > 0 && data[0] !== CHIP_ID) fail($sformatf("queued request read ID %h", data[0]));
    expect_mac_counts("three requests at the minimum gap", '{2, 0, 0, 0, 0, 0, 1, 0, 2, 0});
    expect_answer(id[2], "third request", tb_mgmt_pkg::STATUS_LOST, 0, data);

    // Trace reads: refused while armed, then a 256-word readout with two requests at the
    // minimum gap arriving while its response is on the wire
    wait_sdram_ready(400);
    mgmt_write_register(REG_TRACE_CONTROL, 32'h6001);
    wait_trace_state(1, 20, value);
    mgmt_trace_read(23'd0, 8, trace_data, status);
    if (status != tb_mgmt_pkg::STATUS_TRACE_BUSY || trace_data.size() != 0)
      fail($sformatf("trace read during an armed capture: status %h, %0d words", status, trace_data.size()));
    mgmt_write_register(REG_TRACE_CONTROL, 32'h2);
    wait_trace_state(4, 20, value);
    short_capture(1000, oldest, captured);
    mac_counters(mac_before);
    dut.host.post(tb_mgmt_pkg::OP_TRACE_READ, TRACE_BURST_WORDS, {9'd0, oldest}, none, id[0]);
    wait (dut.host.in_frame);
    #(800.0);
    dut.host.post(tb_mgmt_pkg::OP_REG_READ, 1, {20'd0, REG_ID}, none, id[1]);
    dut.host.post(tb_mgmt_pkg::OP_REG_READ, 1, {20'd0, REG_MGMT_MAC_LO}, none, id[2]);
    expect_answer(id[0], "trace readout", tb_mgmt_pkg::STATUS_OK, TRACE_BURST_WORDS, trace_data);
    expect_trace_words("trace readout", oldest, trace_data);
    expect_answer(id[1], "request during the readout", tb_mgmt_pkg::STATUS_OK, 1, data);
    if (data.size() > 0 && data[0] !== CHIP_ID) fail($sformatf("ID reads %h during the readout", data[0]));
    expect_answer(id[2], "second request during the readout", tb_mgmt_pkg::STATUS_OK, 1, data);
    if (data.size() > 0 && data[0] !== 32'h10) fail($sformatf("MGMT_MAC_LO reads %h during the readout", data[0]));
    expect_mac_counts("requests during a readout", '{3, 0, 0, 0, 0, 0, 0, 0, 3, 0});

    // MDIO: PHY identifier with a command ignored while busy, a write and its read-back
    mgmt_write_register(REG_MDIO_COMMAND, {5'd0, 1'b0, 5'd1, 5'd3, 16'h0});
    mgmt_write_register(REG_MDIO_COMMAND, {5'd0, 1'b1, 5'd1, 5'd9, 16'h5555});
    do mgmt_read_register(REG_MDIO_STATUS, value); while (value[31]);
    if (value[23:0] !== 24'h01_0C01 || dut.phy.registers[9] === 16'h5555)
      fail($sformatf("MDIO_STATUS %h after a read of PHY 1 register 3 and a command while busy, PHY register 9 %h",
                     value, dut.phy.registers[9]));
    mgmt_write_register(REG_MDIO_STATUS, 32'h0);
    mgmt_write_register(REG_MDIO_COMMAND, {5'd0, 1'b1, 5'd1, 5'd4, 16'h0DE1});
    do mgmt_read_register(REG_MDIO_STATUS, value); while (value[31]);
    mgmt_write_register(REG_MDIO_COMMAND, {5'd0, 1'b0, 5'd1, 5'd4, 16'h0});
    do mgmt_read_register(REG_MDIO_STATUS, value); while (value[31]);
    if (value[15:0] !== 16'h0DE1 || dut.phy.registers[4] !== 16'h0DE1)
      fail($sformatf("MDIO write of 0DE1 to register 4 reads back %h, PHY holds %h", value[15:0], dut.phy.registers[4]));
    mac_counters(mac_before);

    // RXC stopped inside a frame, then restarted: the cut frame fails its FCS, the loss is
    // counted once and raises MGMT_ALARM bit 1, and the port serves again without a reset
    frame = port_request(tb_mgmt_pkg::OP_REG_READ, 8'hC1, 1, REG_ID);
    send_port_frame(frame, 0, id[0]);
    wait (dut.host.sending_frame);
    #(30 * 8.0);
    dut.host.set_rx_clock(0);
    #(3000.0);
    if (!dut.registers_over_port) begin
      regs.read(REG_MGMT_STATUS, value);
      if (value !== 32'h1) fail($sformatf("MGMT_STATUS %h with RXC stopped", value));
      regs.read(REG_MGMT_ALARM, value);
      if (value !== 32'h2) fail($sformatf("MGMT_ALARM %h with RXC stopped", value));
    end
    dut.host.set_rx_clock(1);
    #(1000.0);
    if (dut.host.frames_cut != 1) fail($sformatf("%0d frames cut by the stopped RXC", dut.host.frames_cut));
    mgmt_read_register(REG_MGMT_STATUS, value);
    if (value !== 32'h9) fail($sformatf("MGMT_STATUS %h after RXC returned", value));
    mgmt_read_register(REG_MGMT_ALARM, value);
    if (value !== 32'h2) fail($sformatf("MGMT_ALARM %h after RXC returned", value));
    mgmt_write_register(REG_MGMT_ALARM, 32'h2);
    mgmt_read_register(REG_MGMT_ALARM, value);
    if (value !== 32'h0) fail($sformatf("MGMT_ALARM %h after clearing bit 1", value));
    expect_mac_counts("RXC stopped and restarted", '{4, 1, 0, 0, 0, 0, 0, 1, 4, 0});
    reg_lock = 0;
  endtask

  // DOMAIN RESETS OF THE MANAGEMENT PORT AND TRACE
  // Reset request for five core cycles, released at a mgmt edge, then a register access
  // in the first mgmt cycle after it (the test access port at chip level, the port at
  // FPGA level)
  task automatic pulse_reset(input int domain, input string name);
    logic [31:0] value;
    bit failed, timed_out;
    @(posedge clk_core);
    reset_request_n[domain] = 0;
    #(5 * CORE_PERIOD);
    @(posedge clk_mgmt);
    reset_request_n[domain] = 1;
    regs.access(0, REG_ID, '0, value, failed, timed_out);
    if (timed_out || failed || value !== CHIP_ID)
      fail($sformatf("access right after the %s reset: ID %h, error %0d, timed out %0d", name, value, failed,
                     timed_out));
    else
      $display("[%0.1f ns] %s reset, the access in the first cycle after it reads ID", $realtime, name);
  endtask

  // mgmt clock edges while a reset is held, for the eth_tx reset that must leave it running
  realtime mgmt_edge_last = 0, mgmt_gap_longest = 0;
  int      mgmt_edges_watched = 0;
  bit      mgmt_edge_watch = 0;

  always @(posedge clk_mgmt)
    if (mgmt_edge_watch) begin
      if (mgmt_edges_watched > 0 && $realtime - mgmt_edge_last > mgmt_gap_longest)
        mgmt_gap_longest = $realtime - mgmt_edge_last;
      mgmt_edge_last = $realtime;
      mgmt_edges_watched++;
    end

  task automatic mgmt_resets();
    tb_mgmt_pkg::byte_queue_t frame;
    tb_mgmt_pkg::word_queue_t data, trace_data, none;
    logic [31:0] value;
    logic [22:0] oldest;
    logic [7:0]  status;
    bit failed, timed_out;
    int id [4];
    int captured, cut_before, port_access;
    realtime held_from;

    port_exclusive();
    port_access = dut.registers_over_port;
    short_capture(2000, oldest, captured);
    mac_counters(mac_before);

    // eth_tx: a 256-word response cut on the wire, a response completed while the buffer
    // is held dropped and counted, and the mgmt clock running through it all
    dut.host.accept_cut_frames = 1;
    cut_before = dut.host.cut_responses;
    dut.host.post(tb_mgmt_pkg::OP_REG_READ, 256, 32'h0, none, id[0]);
    wait (dut.host.in_frame);
    #(200 * 8.0);
    @(posedge clk_mgmt);
    mgmt_edges_watched = 0;
    mgmt_gap_longest = 0;
    mgmt_edge_watch = 1;
    reset_request_n[6] = 0;
    held_from = $realtime;
    dut.host.post(tb_mgmt_pkg::OP_REG_READ, 1, {20'd0, REG_MGMT_MAC_LO}, none, id[1]);
    // Released by time and not at a mgmt edge, so that a stopped mgmt clock cannot hang the case
    #(5000.0);
    mgmt_edge_watch = 0;
    $display("[%0.1f ns] eth_tx reset held %.1f ns: %0d mgmt edges, longest gap %.3f ns", $realtime,
             $realtime - held_from, mgmt_edges_watched, mgmt_gap_longest);
    if (mgmt_gap_longest > 16.5 || mgmt_edges_watched < int'(($realtime - held_from) / 16.0) - 1)
      fail("the mgmt clock did not run through the eth_tx reset");
    reset_request_n[6] = 1;
    regs.access(0, REG_ID, '0, value, failed, timed_out);
    if (timed_out || failed || value !== CHIP_ID)
      fail($sformatf("access right after the eth_tx reset: ID %h, error %0d", value, failed));
    mgmt_read_register(REG_ID, value);
    if (value !== CHIP_ID) fail($sformatf("ID reads %h over the port after the eth_tx reset", value));
    expect_answer(id[0], "response cut by the eth_tx reset", tb_mgmt_pkg::STATUS_LOST, 0, data);
    expect_answer(id[1], "response dropped in the eth_tx reset", tb_mgmt_pkg::STATUS_LOST, 0, data);
    if (dut.host.cut_responses != cut_before + 1)
      fail($sformatf("%0d responses cut by the eth_tx reset, expected 1", dut.host.cut_responses - cut_before));
    dut.host.accept_cut_frames = 0;
    expect_mac_counts("eth_tx reset", '{3 + port_access, 0, 0, 0, 0, 0, 0, 0, 1 + port_access, 1});

    // eth_rx: a 64-word read in service, a request queued behind it and one being received
    // when the reset comes. The one in service is answered, the other two are lost without
    // a count, and the access after the reset is served.
    dut.host.post(tb_mgmt_pkg::OP_REG_READ, 64, 32'h0, none, id[0]);
    dut.host.post(tb_mgmt_pkg::OP_REG_READ, 1, {20'd0, REG_ID}, none, id[1]);
    frame = port_request(tb_mgmt_pkg::OP_REG_READ, 8'hD3, 1, REG_MGMT_MAC_LO);
    send_port_frame(frame, 1, id[2]);
    while (dut.host.symbols.size() > 46) #(8.0);
    pulse_reset(7, "eth_rx");
    mgmt_read_register(REG_ID, value);
    expect_answer(id[0], "request in service at the eth_rx reset", tb_mgmt_pkg::STATUS_OK, 64, data);
    if (data.size() == 64 && data[0] !== CHIP_ID) fail($sformatf("ID reads %h in the request in service", data[0]));
    expect_answer(id[1], "request queued at the eth_rx reset", tb_mgmt_pkg::STATUS_LOST, 0, data);
    expect_answer(id[2], "request received at the eth_rx reset", tb_mgmt_pkg::STATUS_LOST, 0, data);
    expect_mac_counts("eth_rx reset", '{3 + port_access, 0, 0, 0, 0, 0, 0, 0, 2 + port_access, 0});

    // mgmt: a 256-word trace read in mid-readout is lost with the MAC counters, and both the
    // port and the trace readout serve again after the reset
    dut.host.post(tb_mgmt_pkg::OP_TRACE_READ, TRACE_BURST_WORDS, {9'd0, oldest}, none, id[0]);
    wait (dut.probe_trace_read_pop === 1'b1);
    repeat (30) @(posedge clk_mgmt);
    pulse_reset(8, "mgmt");
    mac_counters(mac_before);
    for (int i = 0; i < MAC_COUNTERS; i++)
      if (mac_before[i] != (i == 0 ? 1 + port_access : i == 8 ? port_access : 0))
        fail($sformatf("%s reads %0d after the mgmt reset", MAC_COUNTER_NAMES[i], mac_before[i]));
    expect_answer(id[0], "trace read cut by the mgmt reset", tb_mgmt_pkg::STATUS_LOST, 0, data);
    mgmt_trace_read(oldest, 64, trace_data, status);
    if (status != tb_mgmt_pkg::STATUS_OK || trace_data.size() != 64)
      fail($sformatf("trace read after the mgmt reset: status %h, %0d words", status, trace_data.size()));
    expect_trace_words("trace read after the mgmt reset", oldest, trace_data);

    // sdram in mid-readout: status 5 with the words already read, then status 5 until the
    // SDRAM is initialized again, and the same words after that
    dut.host.post(tb_mgmt_pkg::OP_TRACE_READ, TRACE_BURST_WORDS, {9'd0, oldest}, none, id[0]);
    wait (dut.probe_trace_read_pop === 1'b1);
    repeat (60) @(posedge clk_mgmt);
    pulse_reset(1, "sdram");
    dut.host.collect(id[0], status, trace_data);
    $display("[%0.1f ns] trace read cut by the sdram reset: status %h, %0d words", $realtime, status, trace_data.size());
    if (status != tb_mgmt_pkg::STATUS_TRACE_NOT_READY || trace_data.size() == 0 || trace_data.size() >= TRACE_BURST_WORDS)
      fail($sformatf("trace read cut by the sdram reset: status %h with %0d words", status, trace_data.size()));
    expect_trace_words("trace read cut by the sdram reset", oldest, trace_data);
    mgmt_trace_read(oldest, 8, trace_data, status);
    if (status != tb_mgmt_pkg::STATUS_TRACE_NOT_READY || trace_data.size() != 0)
      fail($sformatf("trace read before the SDRAM is initialized again: status %h, %0d words", status, trace_data.size()));
    mgmt_read_register(REG_TRACE_STATUS, value);
    if (value[3] !== 1'b0) fail($sformatf("TRACE_STATUS %h right after the sdram reset", value));
    wait_sdram_ready(400);
    mgmt_trace_read(oldest, TRACE_BURST_WORDS, trace_data, status);
    if (status != tb_mgmt_pkg::STATUS_OK || trace_data.size() != TRACE_BURST_WORDS)
      fail($sformatf("trace read after the SDRAM initialized again: status %h, %0d words", status, trace_data.size()));
    expect_trace_words("trace read after the sdram reset", oldest, trace_data);

    // sdram in mid-capture: the capture ends aborted
    mgmt_write_register(REG_TRACE_CONTROL, 32'h6001);
    wait_trace_state(1, 20, value);
    #(20_000.0);
    pulse_reset(1, "sdram");
    mgmt_read_register(REG_TRACE_STATUS, value);
    if (value[2:0] !== 3'd5) fail($sformatf("TRACE_STATUS %h after the sdram reset in mid-capture", value));
    mgmt_trace_read(oldest, 8, trace_data, status);
    if (status != tb_mgmt_pkg::STATUS_TRACE_NOT_READY)
      fail($sformatf("trace read after the sdram reset in mid-capture: status %h", status));
    wait_sdram_ready(400);
    reg_lock = 0;
  endtask

  // HIGH-WATER MARKS
  // Every mark must stay within its bound, and each buffer that carried traffic must show
  // a fill.
  task automatic high_water_checks();
    string fifo_names [4] = '{"RADIO_RX_FIFO_HIGH", "RADIO_TX_FIFO_HIGH", "FH_RX_FIFO_HIGH", "FH_TX_FIFO_HIGH"};
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      bus_read(REG_RADIO_RX_FIFO_HIGH + 12'(4 * i), value);
      $display("%s = %0d entries (bound %0d)", fifo_names[i], value, FIFO_HIGH_BOUND[i]);
      if (value > FIFO_HIGH_BOUND[i] || value == 0)
        fail($sformatf("%s reads %0d, expected 1 to %0d", fifo_names[i], value, FIFO_HIGH_BOUND[i]));
    end
    for (int e = 0; e < 8; e++) begin
      bus_read(REG_SMOOTH_HIGH + 12'(4 * e), value);
      $display("SMOOTH_HIGH%0d = %0d words (bound %0d)", e, value, SMOOTH_HIGH_BOUND);
      if (value > SMOOTH_HIGH_BOUND || value == 0)
        fail($sformatf("SMOOTH_HIGH%0d reads %0d, expected 1 to %0d", e, value, SMOOTH_HIGH_BOUND));
    end
  endtask

  // SILENT PEER AT START
  // The fronthaul peer sends idles for radio_after_bf BFs before the radio starts, so no frame
  // comes. The downlink counter runs from the core reset and passes symbol starts in that
  // time, and windows without a frame mute the radio TX, but the downlink does not play until
  // it has acquired, so MISSING_WINDOW counts none of them. The radio TX markers show that a
  // symbol start went out before the read, other than the first BF after the reset, which the
  // counter starts on rather than reaches.
  task automatic silent_peer();
    logic [31:0] value;
    int symbol_bfn = -1;
    #(radio_after_bf * BF_PERIOD);
    if (peer.first_forwarded_bfn >= 0) fail("the peer forwarded a frame while the radio was idle");
    foreach (radio.marker_log_bfn[i])
      if (i > 0 && symbol_start(radio.marker_log_bfn[i]) && radio.marker_log_mute[i]) symbol_bfn = radio.marker_log_bfn[i];
    if (symbol_bfn < 0) fail("no muted symbol-start BF on radio TX before the first frame");
    bus_read(REG_LINK_STATUS, value);
    if (value[1] !== 1'b1 || value[3] !== 1'b0)
      fail($sformatf("LINK_STATUS %h before the first frame, expected fronthaul RX up and the downlink not acquired", value));
    expect_register(REG_MISSING_WINDOW, 0, "MISSING_WINDOW before the first frame");
    $display("[%0.1f ns] silent peer: radio TX sent muted symbol-start BF %0d, LINK_STATUS %h", $realtime,
             symbol_bfn, value);
  endtask

  // A window without a frame counts on MISSING_WINDOW only while the downlink plays, from the
  // first symbol start at or after the window of the first frame forwarded.
  function automatic bit window_played(input int bfn);
    int distance = (bfn - peer.first_forwarded_bfn + BF_PER_RADIO_FRAME) % BF_PER_RADIO_FRAME;
    if (peer.first_forwarded_bfn < 0) return 0;
    for (int d = 0; d <= distance; d++)
      if (symbol_start(bf_add(peer.first_forwarded_bfn, d))) return 1;
    return 0;
  endfunction

  // FINAL CHECKS
  bit finishing = 0;

  task automatic final_checks();
    logic [31:0] value, low, high;
    bit disturbed = compare_limit_bfn >= 0;
    bit drifting = scenario == "peer_drift";
    latency_compare = 0;

    // Uplink acquisitions
    if (ul_acquire_at.size() > 0) begin
      string seen = "", wanted = "";
      foreach (ul_acquired_bfn[i]) seen = {seen, $sformatf(" %0d", ul_acquired_bfn[i])};
      foreach (ul_acquire_at[i]) wanted = {wanted, $sformatf(" %0d", bf_add(radio.first_bfn, ul_acquire_at[i]))};
      if (seen != wanted) fail($sformatf("uplink acquired on BFs%s, expected on BFs%s", seen, wanted));
    end

    if (!disturbed) begin
      if (peer.frames_checked != peer.expected_frames)
        fail($sformatf("checked %0d of %0d uplink frames", peer.frames_checked, peer.expected_frames));
      if (radio.checked_bfs + radio.skipped_by_hold + radio.numbers_skipped != radio.expected_bfs)
        fail($sformatf("checked %0d, held %0d and skipped %0d of %0d radio TX BFs", radio.checked_bfs,
                       radio.skipped_by_hold, radio.numbers_skipped, radio.expected_bfs));
      if (peer.ul_done) wait (overflow_read);
      for (int e = 0; e < 8; e++)
        if (overflow_read && overflow_at_end[e] != expected_overflow[e])
          fail($sformatf("SMOOTH_OVERFLOW%0d reads %0d after the last frame, expected %0d", e,
                         overflow_at_end[e], expected_overflow[e]));
      expect_register(REG_FCS_ERROR, expected_dl[1], "FCS_ERROR");
      expect_register(REG_HEADER_ERROR, expected_dl[2] + header_error_extra, "HEADER_ERROR");
      // The model counts the lost window of a case BF as missing, and knows nothing of the
      // lead-in. A lost window counts only while the downlink plays, and one in the lead-in
      // after the first frame forwarded counts a sequence gap.
      if (peer.lost_bfn >= 0 && !peer.scripted) begin
        bit in_case = (peer.lost_bfn - radio.first_bfn + BF_PER_RADIO_FRAME) % BF_PER_RADIO_FRAME < num_bf;
        bit played = window_played(peer.lost_bfn);
        string where = in_case ? "case BF" : "lead-in";
        string when = played ? "played" : "before the downlink plays";
        if (!peer.lost_dropped) fail($sformatf("the frame of window %0d was never held back", peer.lost_bfn));
        if (!in_case) begin
          if ((peer.lost_bfn - peer.first_forwarded_bfn + BF_PER_RADIO_FRAME) % BF_PER_RADIO_FRAME > BF_PER_RADIO_FRAME / 2)
            fail($sformatf("lost lead-in window %0d comes before the first frame forwarded, %0d", peer.lost_bfn,
                           peer.first_forwarded_bfn));
          expected_dl[3] += 1;
        end
        expected_dl[4] += int'(played) - int'(in_case);
        $display("lost window %0d: %s, %s, first frame forwarded %0d", peer.lost_bfn, where, when,
                 peer.first_forwarded_bfn);
      end
      bus_read(REG_SEQUENCE_GAP, value);
      if (value < expected_dl[3] || value > expected_dl[3] + sequence_gap_allowance)
        fail($sformatf("SEQUENCE_GAP reads %0d, expected %0d to %0d", value, expected_dl[3],
                       expected_dl[3] + sequence_gap_allowance));
      if (scenario == "scripted" || scenario == "early_frame" || scenario == "fh_rx_pattern"
          || scenario == "fh_rx_split_sfd" || scenario == "fh_tx_slow" || scenario == "peer_steps"
          || scenario == "fh_rx_catch_up") begin
        if (!scripted_missing_read) fail("MISSING_WINDOW was not read after the last scripted window");
        else if (scripted_missing != expected_dl[4])
          fail($sformatf("MISSING_WINDOW reads %0d after the last scripted window, expected %0d",
                         scripted_missing, expected_dl[4]));
      end else if (!drifting && check_missing_window) begin
        // A phase step of the uplink beyond 64 cycles moves the looped-back frames as far and
        // slips the downlink, which then plays again only from the next symbol start. A
        // skipped window whose playout point falls in that time is not counted, so such a
        // case gives the number of skipped windows that are.
        if (skipped_played >= 0 && skipped_played > windows_skipped)
          fail($sformatf("skipped_played %0d with %0d windows skipped", skipped_played, windows_skipped));
        expect_register(REG_MISSING_WINDOW, expected_dl[4] + (skipped_played >= 0 ? skipped_played : windows_skipped),
                        "MISSING_WINDOW");
      end
      bus_read(REG_FRAMES_RX, value);
      // A scripted peer sends nothing but the lead-in and the case, so the count is exact
      if ((scenario == "scripted" || scenario == "peer_steps") && value != expected_dl[0] + peer.lead_in_frames)
        fail($sformatf("FRAMES_RX %0d, expected %0d committed frames and %0d lead-in frames", value,
                       expected_dl[0], peer.lead_in_frames));
      if (check_frames_rx && value + frames_rx_allowance < expected_dl[0])
        fail($sformatf("FRAMES_RX %0d below the %0d committed frames less %0d lost", value, expected_dl[0],
                       frames_rx_allowance));
      bus_read(REG_FRAMES_TX, value);
      if (value < peer.frames_seen) fail($sformatf("FRAMES_TX %0d below the %0d frames seen", value, peer.frames_seen));
      expect_register(REG_RADIO_RX_OVERFLOW, expected_rx_overflow, "RADIO_RX_OVERFLOW");
      if (expected_ul_slip >= 0) expect_register(REG_RADIO_RX_BF_SLIP, expected_ul_slip, "RADIO_RX_BF_SLIP");
      expect_register(REG_RADIO_TX_UNDERRUN, 0, "RADIO_TX_UNDERRUN");
      expect_register(REG_RADIO_TX_DROP, 0, "RADIO_TX_DROP");
      expect_register(REG_FH_RX_OVERFLOW, expected_fh_rx_overflow, "FH_RX_OVERFLOW");
      expect_register(REG_FH_TX_UNDERRUN, 0, "FH_TX_UNDERRUN");
      expect_register(REG_FH_TX_DROP, expected_fh_tx_drop, "FH_TX_DROP");
      if (!drifting) begin
        expect_register(REG_LATE_FRAME, expected_dl[5], "LATE_FRAME");
        if (expected_dl_slip >= 0) expect_register(REG_DL_BF_SLIP, expected_dl_slip, "DL_BF_SLIP");
      end
      expect_register(REG_LINK_STATUS, 32'h1F, "LINK_STATUS");
      bus_read(REG_ALARM, value);
      if (value[2:0] !== 3'h0 || value[3] !== drifting)
        fail($sformatf("ALARM %h at the end of the case", value));
      if (ul_count == 0 || dl_count == 0) fail("no frame latency measured at the pins");
      if (check_high_water) high_water_checks();
    end

    // Latency spread and registers
    if (ul_count > 0 && ul_max - ul_min > LATENCY_SPREAD)
      fail($sformatf("uplink latency spans %.1f to %.1f cycles at the pins", ul_min, ul_max));
    if (dl_count > 0 && dl_max - dl_min > LATENCY_SPREAD)
      fail($sformatf("downlink latency spans %.1f to %.1f cycles at the pins", dl_min, dl_max));
    // After a disturbance the chip acquires again and its latency may settle elsewhere,
    // while the pins are measured only up to the compare limit, so disturbed cases check
    // the registers against the limit alone.
    bus_read(REG_UL_LATENCY_MIN, low);
    bus_read(REG_UL_LATENCY_MAX, high);
    if (disturbed && high > LATENCY_LIMIT)
      fail($sformatf("UL_LATENCY_MAX %0d above the limit", high));
    // The registers leave out the wait of an early BF in the radio RX FIFO, so a case whose
    // every BF waits gives that wait.
    if (!disturbed && ul_count > 0 && (high - low > LATENCY_SPREAD || high > LATENCY_LIMIT
                         || low + latency_tolerance + ul_fifo_wait < ul_min
                         || high > ul_max + LATENCY_SPREAD))
      fail($sformatf("UL_LATENCY_MIN %0d and MAX %0d against %.1f to %.1f at the pins", low, high, ul_min, ul_max));
    bus_read(REG_DL_LATENCY_MIN, low);
    bus_read(REG_DL_LATENCY_MAX, high);
    if (disturbed && high > LATENCY_LIMIT)
      fail($sformatf("DL_LATENCY_MAX %0d above the limit", high));
    if (!disturbed && dl_count > 0 && (high - low > LATENCY_SPREAD || high > LATENCY_LIMIT || low + latency_tolerance < dl_all_min
                         || high > dl_all_max + LATENCY_SPREAD))
      fail($sformatf("DL_LATENCY_MIN %0d and MAX %0d against %.1f to %.1f at the pins", low, high, dl_all_min, dl_all_max));

    // Launch schedule: one frame per window at a constant offset
    if (peer.spacing_count > 0 && !disturbed && scenario != "launch_offset" && check_spacing
        && (peer.max_spacing - 2 * BF_PERIOD > 2 * CORE_PERIOD || 2 * BF_PERIOD - peer.min_spacing > 2 * CORE_PERIOD))
      fail($sformatf("frame starts spaced %.2f to %.2f cycles less their start delay changes, not 256",
                     peer.min_spacing / CORE_PERIOD, peer.max_spacing / CORE_PERIOD));
    if (regs.extra_acks > 0) fail("reg_ack seen without an access");
  endtask

  task automatic finish_run();
    if (finishing) return;
    finishing = 1;
    $display("radio TX: %0d BFs checked, %0d skipped, %0d muted, %0d error words",
             radio.checked_bfs, radio.skipped_bfs, radio.muted_bfs, radio.tx_error_words);
    $display("fh TX: %0d frames seen, %0d checked, %0d skipped, %0d discard, largest segment %0d bits",
             peer.frames_seen, peer.frames_checked, peer.frames_skipped, peer.discard_frames, peer.max_segment);
    $display("fh peer: %0d frames sent, %0d dropped, %0d corrupted, %0d cut frames received, longest run without a position-0 idle %0d words",
             peer.frames_sent, peer.frames_dropped, peer.frames_corrupted, peer.bad_frames, peer.position0_longest);
    $display("radio board: %0d BFs sent, %0d lost to a stopped clock", radio.sent_bfs, radio.missed_bfs);
    if (radio.hold_from >= 0 || peer.hold_from >= 0)
      $display("held: %0d radio TX BFs (%0d of the file skipped), %0d fh TX frames", radio.held_bfs,
               radio.skipped_by_hold, peer.held_frames);
    $display("latency at the pins: uplink %.1f to %.1f (%0d frames), downlink %.1f to %.1f (%0d windows)",
             ul_min, ul_max, ul_count, dl_min, dl_max, dl_count);
    if (peer.spacing_count > 0)
      $display("frame spacing less start delay changes: %.2f to %.2f cycles (%0d spacings, %0d across a change)",
               peer.min_spacing / CORE_PERIOD, peer.max_spacing / CORE_PERIOD, peer.spacing_count, peer.delay_changes);
    $display("latency registers less the pins: UL_LATENCY_LAST %.2f to %.2f (%0d reads), DL_LATENCY_LAST %.2f to %.2f (%0d reads)",
             ul_register_low, ul_register_high, ul_register_reads, dl_register_low, dl_register_high, dl_register_reads);
    if (errors == 0) $display("TESTBENCH PASSED: %s", scenario);
    else $display("TESTBENCH FAILED: %s, %0d errors", scenario, errors);
    $finish;
  endtask

`include "tb_trace_cases.svh"

  // MAIN SEQUENCE
  initial begin
    logic [31:0] value;

    read_plusargs();
    read_config();
    radio.load_source({vectors, "/radio_rx_words.txt"});
    radio.load_expected({vectors, "/radio_tx_bfs.txt"});
    peer.load_expected({vectors, "/ul_frames.txt"});
    if (peer.scripted) peer.load_script({vectors, "/fh_rx_words.txt"});
    if (late_frame >= 0) begin
      if (peer.late_bfn >= 0) fail("a case gives either dl_late or late_frame");
      peer.late_bfn = bf_add(radio.first_bfn, 2 * late_frame);
    end
    if (radio.num_bf != num_bf) fail($sformatf("radio_rx_words.txt has %0d BFs, config.txt %0d", radio.num_bf, num_bf));
    if (peer.expected_frames != num_frames) fail($sformatf("ul_frames.txt has %0d frames, config.txt %0d",
                                                           peer.expected_frames, num_frames));
    if (errors > 0) finish_run();

    // Power-on and domain resets
    #(20 * CORE_PERIOD);
    por_n = 1;
    #(4 * CORE_PERIOD);
    reset_request_n = '1;
    #(20 * CORE_PERIOD);

    // At FPGA level the port leaves its resets only after the PLLs have locked, and an
    // access waits behind a 256-word response of the port cases
    if (dut.registers_over_port) begin
      regs.timeout_cycles = 10_000;
      latency_tolerance = LATENCY_TOLERANCE + 2;
      wait (dut.port_ready === 1'b1);
      repeat (50) @(posedge clk_mgmt);
    end

    // Registers before traffic
    bus_read(REG_ID, value);
    if (value !== CHIP_ID) fail($sformatf("ID reads %h", value));
    bus_write(REG_CONTROL, config_ratio);
    for (int i = 0; i < 8; i++) bus_write(REG_AXC_STEP_OFFSET + 4 * i, config_offsets[i]);
    bus_write(REG_LAUNCH_OFFSET, launch_offset);
    bus_write(REG_PLAYOUT_OFFSET, playout_offset);
    bus_read(REG_LAUNCH_OFFSET, value);
    if (value !== (launch_offset_stored >= 0 ? launch_offset_stored : launch_offset))
      fail($sformatf("LAUNCH_OFFSET write of %0d reads back %0d", launch_offset, value));
    // PLAYOUT_OFFSET stores a write outside 288 to 704 at the nearer limit, and the
    // scenarios time playout from the stored value.
    bus_read(REG_PLAYOUT_OFFSET, value);
    if (value !== (playout_offset < 288 ? 288 : playout_offset > 704 ? 704 : playout_offset))
      fail($sformatf("PLAYOUT_OFFSET write of %0d reads back %0d", playout_offset, value));
    $display("PLAYOUT_OFFSET write of %0d reads back %0d", playout_offset, value);
    playout_offset = value;

    if (idle_launch_offset >= 0) idle_launch_offset_windows();

    // Traffic: training idles, then the lead-in BFs on the reference schedule
    if (timeout_bf == 0) timeout_bf = radio.lead_in + num_bf + 24;
    // Over the port each register access takes about a BF, and the final checks read some
    // 60 registers after the last frame
    if (dut.registers_over_port) timeout_bf += 120;
    @(posedge clk_core);
    if (radio_after_bf > 0) begin
      peer_start = 1;
      silent_peer();
    end
    first_bf_time = $realtime + 4 * BF_PERIOD;
    first_frame_time = first_bf_time + (radio.lead_in + 2) * BF_PERIOD + 600 * CORE_PERIOD;
    radio.case_start_time = first_bf_time + radio.lead_in * BF_PERIOD - BF_PERIOD / 2;
    peer.case_start_time = radio.case_start_time;
    peer.forward_first_bfn = bf_add(radio.first_bfn, forward_from >= 0 ? forward_from : -2 * ((radio.lead_in + 1) / 2));
    peer.forward_windows = (radio.lead_in + 1) / 2 + num_frames + 400;
    peer.forward_after_time = first_bf_time;
    radio_start = 1;
    peer_start = 1;

    case (scenario)
      "normal": ;
      "scripted": scripted_case();
      "radio_clock_stop": radio_clock_stop();
      "domain_resets": domain_resets();
      "radio_tx_reset": radio_tx_reset();
      "reg_reset_sweep": reg_reset_sweep();
      "launch_offset": launch_offset_step();
      "pll_loss": pll_loss();
      "radio_restart": radio_restart();
      "peer_drift": peer_drift();
      "early_frame": early_frame_case();
      "radio_rx_errors": radio_rx_errors();
      "radio_rx_slip": radio_rx_slip();
      "radio_rx_overflow": radio_rx_overflow();
      "radio_rx_resync": radio_rx_resync();
      "radio_rx_early": radio_rx_early();
      "fh_rx_cut": fh_rx_cut();
      "fh_rx_pattern": fh_rx_pattern();
      "fh_rx_split_sfd": fh_rx_split_sfd();
      "deframer_overrun": deframer_overrun();
      "registers": registers();
      "trace_probes": trace_probes();
      "mgmt_mac": mgmt_mac();
      "mgmt_resets": mgmt_resets();
      "fh_tx_slow": fh_tx_slow();
      "radio_rx_backlog": radio_rx_backlog();
      "launch_offset_mixed": launch_offset_mixed();
      "radio_rx_lost_in_wait": radio_rx_lost_in_wait();
      "peer_steps": peer_steps();
      "fh_rx_catch_up": fh_rx_catch_up();
      default: fail({"unknown scenario ", scenario});
    endcase
    if (compare_limit_bfn < 0) wait (peer.ul_done && radio.tx_done);
    final_checks();
    if (scenario == "registers")
      launch_offset_steps('{32'd201, 32'hFFFF_FFFF}, '{32'd200, 32'd200}, 4);
    finish_run();
  end

endmodule
