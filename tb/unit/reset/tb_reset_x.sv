// Four-state check that no control output of the chip top is unknown after reset, idle and in traffic.
`timescale 1ns / 1fs
module tb_reset_x;
  import tb_pkg::*;

  // CLOCKS
  // The TX link clocks run off nominal by the case's ppb figures, so that their edges
  // drift against the core clock as on a board.
  logic clk_core = 1'b0, clk_sdram = 1'b0, clk_radio_tx = 1'b0, clk_fh_tx = 1'b0;
  logic clk_eth_tx = 1'b0, clk_eth_rx = 1'b0, clk_mgmt_fpga = 1'b0;
  int   radio_tx_ppb = 0, fh_tx_ppb = 0;

  initial forever begin
    #(CORE_PERIOD / 4.0);
    clk_sdram = !clk_sdram;
    #(CORE_PERIOD / 4.0);
    clk_sdram = !clk_sdram;
    clk_core = !clk_core;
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

  // RESETS
  // The requests fall at 1 ps, because an asynchronous reset acts on its falling edge and
  // a variable that starts low gives none.
  logic por_n, rst_req_n;

  initial begin
    por_n = 1'bx;
    rst_req_n = 1'bx;
    #0.001;
    por_n = 1'b0;
    rst_req_n = 1'b0;
  end

  logic core_pll_locked = 1'b1;

  // CHIP
  logic        clk_radio_rx, clk_fh_rx, clk_mgmt_out;
  logic [43:0] radio_rx_word, radio_tx_word;
  logic [23:0] fh_rx_word, fh_tx_word;
  logic        reg_req, reg_write, reg_ack, reg_error;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic [3:0]  alarm;

  fhc_chip_top chip (
    .clk_core(clk_core), .clk_sdram(clk_sdram), .clk_radio_rx(clk_radio_rx),
    .clk_radio_tx(clk_radio_tx), .clk_fh_rx(clk_fh_rx), .clk_fh_tx(clk_fh_tx),
    .clk_eth_tx(clk_eth_tx), .clk_eth_rx(clk_eth_rx), .clk_mgmt_fpga(clk_mgmt_fpga),
    .por_n(por_n), .rst_core_req_n(rst_req_n), .rst_sdram_req_n(rst_req_n),
    .rst_radio_rx_req_n(rst_req_n), .rst_radio_tx_req_n(rst_req_n),
    .rst_fh_rx_req_n(rst_req_n), .rst_fh_tx_req_n(rst_req_n),
    .rst_eth_tx_req_n(rst_req_n), .rst_eth_rx_req_n(rst_req_n), .rst_mgmt_req_n(rst_req_n),
    .core_pll_locked(core_pll_locked),
    .radio_rx_word(radio_rx_word), .radio_tx_word(radio_tx_word),
    .fh_rx_word(fh_rx_word), .fh_tx_word(fh_tx_word),
    .eth_rxd(8'h00), .eth_rx_ctl(2'b00), .eth_txd(), .eth_tx_ctl(), .mdc(), .mdio_out(), .mdio_oe(),
    .mdio_in(1'b1),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_error(reg_error), .reg_rdata(reg_rdata),
    .alarm(alarm), .clk_mgmt_out(clk_mgmt_out)
  );

  // TRAFFIC
  // The top-level testbench's radio board and fronthaul peer send the case's BFs, check
  // every uplink frame and radio TX BF against the model, and loop each uplink frame back
  // as a downlink frame. Both links send idle words until they are started.
  logic    radio_start = 1'b0, peer_start = 1'b0;
  realtime first_bf_time = 0, first_frame_time = 0;

  tb_radio_board #(.MAX_BF(64)) radio (
    .link_clk(clk_radio_rx), .link_word(radio_rx_word), .tx_clk(clk_radio_tx), .tx_word(radio_tx_word),
    .start(radio_start), .first_bf_time(first_bf_time), .stop_clock(1'b0)
  );

  tb_fh_peer #(.MAX_FRAMES(32)) peer (
    .tx_clk(clk_fh_tx), .tx_word(fh_tx_word), .link_clk(clk_fh_rx), .link_word(fh_rx_word),
    .start(peer_start), .first_frame_time(first_frame_time), .stop_clock(1'b0)
  );

  tb_reg_master regs (
    .clk(clk_mgmt_out), .req(reg_req), .write(reg_write), .addr(reg_addr), .wdata(reg_wdata),
    .ack(reg_ack), .error(reg_error), .rdata(reg_rdata)
  );

  // UNKNOWN CHECKS
  // Each signal is sampled at the falling edge of its own clock from the release of the
  // reset requests on, whenever its synchronized domain reset is not low. Only the first
  // few failures of a signal are printed.
  int unknowns = 0;
  int samples = 0;
  string names [$];
  int reported [$];
  int trace;
  logic checking = 1'b0;

  function automatic void expect_known(string name, logic [127:0] value);
    int index;
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      index = -1;
      foreach (names[i])
        if (names[i] == name)
          index = i;
      if (index < 0) begin
        names.push_back(name);
        reported.push_back(0);
        index = names.size() - 1;
      end
      if (reported[index] < 3)
        $display("FAIL unknown %s = %h at %0.3f ns", name, value, $realtime);
      reported[index] = reported[index] + 1;
    end
  endfunction

  // Chip top outputs. The link words carry idle words, markers or payload in every cycle,
  // so they are checked in every cycle. reg_rdata is checked with reg_ack.
  always @(negedge clk_radio_tx)
    if (checking && chip.rst_radio_tx_n !== 1'b0) begin
      expect_known("radio_tx_word", 128'(radio_tx_word));
      if (trace != 0)
        $fdisplay(trace, "radio_tx %h", radio_tx_word);
    end

  always @(negedge clk_fh_tx)
    if (checking && chip.rst_fh_tx_n !== 1'b0) begin
      expect_known("fh_tx_word", 128'(fh_tx_word));
      if (trace != 0)
        $fdisplay(trace, "fh_tx %h", fh_tx_word);
    end

  always @(negedge clk_mgmt_out)
    if (checking && chip.rst_mgmt_n !== 1'b0) begin
      expect_known("alarm", 128'(alarm));
      expect_known("reg_ack", 128'(reg_ack));
      expect_known("reg_error", 128'(reg_error));
      if (reg_ack === 1'b1)
        expect_known("reg_rdata", 128'(reg_rdata));
      if (trace != 0)
        $fdisplay(trace, "mgmt %h %b %b %h", alarm, reg_ack, reg_error, reg_ack ? reg_rdata : 32'd0);
    end

  always @(clk_mgmt_out)
    if (por_n === 1'b1)
      expect_known("clk_mgmt_out", 128'(clk_mgmt_out));

  // Unit boundary controls in the core domain
  always @(negedge clk_core)
    if (checking && chip.rst_core_n !== 1'b0) begin
      expect_known("ul_marker", 128'(chip.ul_marker));
      expect_known("ul_beat_valid", 128'(chip.ul_beat_valid));
      expect_known("ul_beat_first", 128'(chip.ul_beat_first));
      expect_known("ul_link_up", 128'(chip.ul_link_up));
      expect_known("ul_acquired", 128'(chip.ul_acquired));
      expect_known("eng_in_valid", 128'(chip.eng_in_valid));
      expect_known("eng_in_cycle", 128'(chip.eng_in_cycle));
      expect_known("eng_in_discard", 128'(chip.eng_in_discard));
      expect_known("eng_in_symbol_start", 128'(chip.eng_in_symbol_start));
      expect_known("eng_in_slot_start", 128'(chip.eng_in_slot_start));
      expect_known("win_done", 128'(chip.win_done));
      expect_known("smooth_rd_en", 128'(chip.smooth_rd_en));
      expect_known("fh_tx_valid", 128'(chip.fh_tx_valid));
      expect_known("fh_tx_ready", 128'(chip.fh_tx_ready));
      expect_known("fh_tx_frame_start", 128'(chip.fh_tx_frame_start));
      expect_known("fh_rx_valid", 128'(chip.fh_rx_valid));
      expect_known("fh_rx_link_up", 128'(chip.fh_rx_link_up));
      expect_known("dfr_wr_en", 128'(chip.dfr_wr_en));
      expect_known("dfr_commit", 128'(chip.dfr_commit));
      expect_known("dl_acquired", 128'(chip.dl_acquired));
      expect_known("dl_playing", 128'(chip.dl_playing));
      expect_known("dl_bf_start", 128'(chip.dl_bf_start));
      expect_known("eng_out_valid", 128'(chip.eng_out_valid_all));
      expect_known("eng_out_mute", 128'(chip.eng_out_mute));
      expect_known("dl_beat_valid", 128'(chip.dl_beat_valid));
      expect_known("dl_marker", 128'(chip.dl_marker));
      expect_known("core_alarm", 128'(chip.core_alarm));
      expect_known("compressor_gate_enable", 128'(chip.compressor_gate_enable));
      expect_known("decompressor_gate_enable", 128'(chip.decompressor_gate_enable));
      if (chip.fh_tx_valid === 1'b1) begin
        expect_known("fh_tx_count", 128'(chip.fh_tx_count));
        expect_known("fh_tx_frame_end", 128'(chip.fh_tx_frame_end));
      end
      if (chip.fh_rx_valid === 1'b1)
        expect_known("fh_rx_start", 128'(chip.fh_rx_start));
      if (chip.dl_beat_valid === 1'b1) begin
        expect_known("dl_beat_first", 128'(chip.dl_beat_first));
        expect_known("dl_bf_mute", 128'(chip.dl_bf_mute));
      end
      if (trace != 0)
        $fdisplay(trace, "core %b %b %b %b %b %h %h %b %b %b %b %h %h %b", chip.ul_marker, chip.ul_beat_valid,
                  chip.ul_link_up, chip.eng_in_valid, chip.eng_in_discard, chip.win_done,
                  chip.smooth_rd_en, chip.fh_tx_valid, chip.fh_rx_valid, chip.dfr_commit,
                  chip.dl_bf_start, chip.eng_out_mute, chip.core_alarm, chip.dl_beat_valid);
    end

  // TRACE
  // Runs with every SRAM filled with zeros and with ones must give the same trace, which
  // finds power-up contents that reach an output through logic that hides an unknown.
  initial begin
    string path;
    trace = 0;
    if ($value$plusargs("trace=%s", path))
      trace = $fopen(path, "w");
  end

  // REGISTER READS
  // Every readable register, by address. tb_reg_master fails a read that ends with
  // reg_error or returns an unknown bit.
  logic [11:0] register_list [$];
  int          register_reads = 0;

  initial begin
    for (int a = 12'h000; a <= 12'h044; a += 4) register_list.push_back(12'(a));
    for (int a = 12'h050; a <= 12'h064; a += 4) register_list.push_back(12'(a));
    for (int a = 12'h080; a <= 12'h0BC; a += 4) register_list.push_back(12'(a));
    for (int a = 12'h100; a <= 12'h128; a += 4) register_list.push_back(12'(a));
    for (int a = 12'h130; a <= 12'h134; a += 4) register_list.push_back(12'(a));
    for (int a = 12'h140; a <= 12'h15C; a += 4) register_list.push_back(12'(a));
  end

  task automatic read_every_register();
    logic [31:0] value;
    foreach (register_list[i]) begin
      regs.read(register_list[i], value);
      register_reads++;
    end
  endtask

  // CASE
  string       vectors = "build/reset/vectors";
  int          config_ratio, launch_offset, playout_offset, num_bf, num_frames;
  logic [31:0] config_offsets [8];

  task automatic read_case();
    int fd, count, value;
    string text;
    void'($value$plusargs("vectors=%s", vectors));
    if ($value$plusargs("radio_ppb=%d", value)) radio.ppm = value / 1000.0;
    if ($value$plusargs("radio_drift_ppb_per_ms=%d", value)) radio.drift_ppm_per_ms = value / 1000.0;
    if ($value$plusargs("peer_ppb=%d", value)) peer.ppm = value / 1000.0;
    if ($value$plusargs("radio_tx_ppb=%d", value)) radio_tx_ppb = value;
    if ($value$plusargs("fh_tx_ppb=%d", value)) fh_tx_ppb = value;
    if ($value$plusargs("lead_in=%d", value)) radio.lead_in = value;
    if ($value$plusargs("radio_rotation=%s", text))
      for (int l = 0; l < RADIO_LANES && l < text.len(); l++) radio.rotation[l] = text[l] - "0";
    if ($value$plusargs("radio_skew=%s", text))
      for (int l = 0; l < RADIO_LANES && l < text.len(); l++) radio.skew[l] = text[l] - "0";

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
    radio.load_source({vectors, "/radio_rx_words.txt"});
    radio.load_expected({vectors, "/radio_tx_bfs.txt"});
    peer.load_expected({vectors, "/ul_frames.txt"});
    if (radio.num_bf != num_bf || peer.expected_frames != num_frames || num_frames == 0 || radio.expected_bfs == 0)
      fail($sformatf("vectors hold %0d BFs and %0d frames, config.txt %0d and %0d", radio.num_bf,
                     peer.expected_frames, num_bf, num_frames));
  endtask

  // SEQUENCE
  int      cycles;
  realtime traffic_start, deadline;
  bit      traffic_done = 1'b0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 4000;
    read_case();

    // Power-on reset first, then every domain held with all clocks running, the divided
    // management clock included.
    repeat (10) @(posedge clk_core);
    #1.234;
    por_n = 1'b1;
    repeat (20) @(posedge clk_core);
    #1.234;
    rst_req_n = 1'b1;
    checking = 1'b1;

    // Idle links, then status, alarms and counters
    repeat (cycles) @(posedge clk_core);
    read_every_register();

    // Traffic on the schedule of the top-level testbench: link training, the lead-in
    // BFs, the case, and each frame looped back. Registers are read all the while.
    regs.write_register(12'h004, config_ratio);
    for (int i = 0; i < 8; i++) regs.write_register(12'h010 + 12'(4 * i), config_offsets[i]);
    regs.write_register(12'h008, launch_offset);
    regs.write_register(12'h00C, playout_offset);
    @(posedge clk_core);
    traffic_start = $realtime;
    first_bf_time = $realtime + 4 * BF_PERIOD;
    first_frame_time = first_bf_time + (radio.lead_in + 2) * BF_PERIOD + 600 * CORE_PERIOD;
    radio.case_start_time = first_bf_time + radio.lead_in * BF_PERIOD - BF_PERIOD / 2;
    peer.case_start_time = radio.case_start_time;
    peer.forward_first_bfn = bf_add(radio.first_bfn, -2 * ((radio.lead_in + 1) / 2));
    peer.forward_windows = (radio.lead_in + 1) / 2 + num_frames + 400;
    peer.forward_after_time = first_bf_time;
    radio_start = 1'b1;
    peer_start = 1'b1;
    deadline = first_bf_time + (radio.lead_in + num_bf + 24) * BF_PERIOD;

    fork
      while (!traffic_done) read_every_register();
      begin
        while (!(peer.ul_done && radio.tx_done) && $realtime < deadline) @(posedge clk_core);
        traffic_done = 1'b1;
      end
    join
    read_every_register();
    repeat (20) @(posedge clk_core);

    if (trace != 0)
      $fclose(trace);
    if (samples == 0) begin
      $display("FAIL nothing was checked");
      unknowns++;
    end
    if (!peer.ul_done || !radio.tx_done)
      $display("FAIL traffic: %0d of %0d uplink frames and %0d of %0d radio TX BFs checked by the deadline",
               peer.frames_checked, peer.expected_frames, radio.checked_bfs, radio.expected_bfs);
    if (errors > 0)
      $display("FAIL traffic: %0d testbench errors", errors);
    foreach (names[i])
      $display("unknown %s in %0d samples", names[i], reported[i]);
    $display("traffic: %0.0f core cycles, %0d of %0d frames and %0d of %0d radio TX BFs checked, %0d register reads",
             ($realtime - traffic_start) / CORE_PERIOD, peer.frames_checked, peer.expected_frames,
             radio.checked_bfs, radio.expected_bfs, register_reads);
    if (unknowns == 0 && errors == 0 && peer.ul_done && radio.tx_done)
      $display("PASS tb_reset_x %0d samples over %0d idle and %0.0f traffic core cycles", samples, cycles,
               ($realtime - traffic_start) / CORE_PERIOD);
    else
      $display("FAIL tb_reset_x %0d unknown samples of %0d", unknowns, samples);
    $finish;
  end

endmodule
