// Four-state check that no control output of the chip top is unknown after reset.
`timescale 1ps / 1ps
module tb_reset_x;

  // CLOCKS
  // Half periods in ps. The link clocks are a few ps apart so that their edges drift.
  logic clk_core = 1'b0, clk_sdram = 1'b0, clk_radio_rx = 1'b0, clk_radio_tx = 1'b0;
  logic clk_fh_rx = 1'b0, clk_fh_tx = 1'b0, clk_eth_tx = 1'b0, clk_eth_rx = 1'b0;
  logic clk_mgmt_fpga = 1'b0;

  always #10172 clk_core = ~clk_core;
  always #5086 clk_sdram = ~clk_sdram;
  always #3333 clk_radio_rx = ~clk_radio_rx;
  always #3334 clk_radio_tx = ~clk_radio_tx;
  always #3332 clk_fh_rx = ~clk_fh_rx;
  always #3335 clk_fh_tx = ~clk_fh_tx;
  always #4000 clk_eth_tx = ~clk_eth_tx;
  always #4001 clk_eth_rx = ~clk_eth_rx;
  always #8000 clk_mgmt_fpga = ~clk_mgmt_fpga;

  // RESETS
  // The requests fall at 1 ps, because an asynchronous reset acts on its falling edge and
  // a variable that starts low gives none.
  logic por_n, rst_req_n;

  initial begin
    por_n = 1'bx;
    rst_req_n = 1'bx;
    #1;
    por_n = 1'b0;
    rst_req_n = 1'b0;
  end

  logic core_pll_locked = 1'b1;

  // IDLE LINKS
  logic [1:0]  radio_position = 2'd0, fh_position = 2'd0;
  logic [43:0] radio_rx_word;
  logic [23:0] fh_rx_word;

  always @(posedge clk_radio_rx) radio_position <= radio_position + 2'd1;
  always @(posedge clk_fh_rx) fh_position <= fh_position + 2'd1;

  assign radio_rx_word = (radio_position == 2'd0) ? '1 : '0;
  assign fh_rx_word = (fh_position == 2'd0) ? '1 : '0;

  // REGISTER BUS
  logic        reg_req = 1'b0, reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack, reg_error;
  logic [31:0] reg_rdata;
  logic [3:0]  alarm;
  logic [43:0] radio_tx_word;
  logic [23:0] fh_tx_word;
  logic        clk_mgmt_out;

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
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_error(reg_error), .reg_rdata(reg_rdata),
    .alarm(alarm), .clk_mgmt_out(clk_mgmt_out)
  );

  // UNKNOWN CHECKS
  // Each signal is sampled at the falling edge of its own clock from the release of the
  // reset requests on, whenever its synchronized domain reset is not low. Only the first
  // few failures of a signal are printed.
  int errors = 0;
  int samples = 0;
  string names [$];
  int reported [$];
  int trace;
  logic checking = 1'b0;

  function automatic void expect_known(string name, logic [127:0] value);
    int index;
    samples++;
    if ($isunknown(value)) begin
      errors++;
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
        $display("FAIL unknown %s = %h at %0t ps", name, value, $time);
      reported[index] = reported[index] + 1;
    end
  endfunction

  // Chip top outputs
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
      // The framer's queue flops have no reset, and the TX core half derives ready from the
      // start flag of the entry at the queue head, so ready is checked with valid only.
      if (chip.fh_tx_valid === 1'b1) begin
        expect_known("fh_tx_ready", 128'(chip.fh_tx_ready));
        expect_known("fh_tx_count", 128'(chip.fh_tx_count));
        expect_known("fh_tx_frame_start", 128'(chip.fh_tx_frame_start));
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
  logic [11:0] register_list [31] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h040, 12'h044,
                                    12'h050, 12'h05C, 12'h080, 12'h0A0, 12'h100, 12'h104,
                                    12'h108, 12'h10C, 12'h110, 12'h114, 12'h118, 12'h11C,
                                    12'h120, 12'h124, 12'h128, 12'h130, 12'h134, 12'h140,
                                    12'h144, 12'h148, 12'h14C, 12'h150, 12'h154, 12'h158,
                                    12'h15C};

  task automatic read_register(logic [11:0] address);
    int waited;
    @(negedge clk_mgmt_out);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_mgmt_out);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("FAIL no reg_ack for address 0x%03h", address);
    end else if (reg_error !== 1'b0 || $isunknown(reg_rdata)) begin
      errors++;
      $display("FAIL read 0x%03h: error %b data %h", address, reg_error, reg_rdata);
    end
    reg_req = 1'b0;
  endtask

  // SEQUENCE
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 4000;

    // Power-on reset first, then every domain held with all clocks running, the divided
    // management clock included.
    repeat (10) @(posedge clk_core);
    #1234;
    por_n = 1'b1;
    repeat (20) @(posedge clk_core);
    #1234;
    rst_req_n = 1'b1;
    checking = 1'b1;

    repeat (cycles) @(posedge clk_core);

    // status, alarms and counters after the idle run
    foreach (register_list[i])
      read_register(register_list[i]);
    repeat (20) @(posedge clk_core);

    if (trace != 0)
      $fclose(trace);
    if (samples == 0) begin
      $display("FAIL nothing was checked");
      errors++;
    end
    foreach (names[i])
      $display("unknown %s in %0d samples", names[i], reported[i]);
    if (errors == 0)
      $display("PASS tb_reset_x %0d samples over %0d core cycles", samples, cycles);
    else
      $display("FAIL tb_reset_x %0d unknown samples of %0d", errors, samples);
    $finish;
  end

endmodule
