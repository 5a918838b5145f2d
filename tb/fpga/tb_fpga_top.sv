// Smoke testbench of the FPGA top on the ECP5 primitive models.
`timescale 1ns/1ps

module tb_fpga_top;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      $display("ok   %s", what);
    end else begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  task automatic check_period(input string what, input real period, input real nominal);
    check(period > 0.999 * nominal && period < 1.001 * nominal,
          $sformatf("%s period %0.4f ns, nominal %0.4f ns", what, period, nominal));
  endtask

  // BOARD CLOCKS
  logic ref_clk = 1'b0;
  logic osc_llc_clk = 1'b0;
  logic osc_urc_clk = 1'b0;
  logic osc_lrc_clk = 1'b0;
  logic rgmii_rxc = 1'b0;
  logic llc_running = 1'b1;
  logic board_rst_n = 1'b0;

  always #16.276 ref_clk = !ref_clk;
  initial #3.0 forever #20.0 osc_llc_clk = llc_running ? !osc_llc_clk : 1'b0;
  initial #7.0 forever #20.0 osc_urc_clk = !osc_urc_clk;
  initial #11.0 forever #20.0 osc_lrc_clk = !osc_lrc_clk;
  initial #1.5 forever #4.0 rgmii_rxc = !rgmii_rxc;

  // DUT
  logic        links_on = 1'b0;
  logic        rx_record = 1'b0;
  logic        radio_tx_record = 1'b0;
  logic        fh_tx_record = 1'b0;
  logic        measure = 1'b0;
  wire         radio_rx_clk;
  wire  [10:0] radio_rx_data;
  wire         radio_tx_clk;
  wire  [10:0] radio_tx_data;
  wire         fh_rx_clk;
  wire  [5:0]  fh_rx_data;
  wire         fh_tx_clk;
  wire  [5:0]  fh_tx_data;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [11:0] sdram_addr;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire         rgmii_txc, rgmii_tx_ctl, eth_mdc, eth_mdio;
  wire  [3:0]  rgmii_txd;
  wire  [3:0]  alarm;

  pullup (eth_mdio);

  fhc_fpga_top dut (
    .ref_clk(ref_clk), .osc_llc_clk(osc_llc_clk), .osc_urc_clk(osc_urc_clk), .osc_lrc_clk(osc_lrc_clk),
    .board_rst_n(board_rst_n),
    .radio_rx_clk(radio_rx_clk), .radio_rx_data(radio_rx_data),
    .radio_tx_clk(radio_tx_clk), .radio_tx_data(radio_tx_data),
    .fh_rx_clk(fh_rx_clk), .fh_rx_data(fh_rx_data), .fh_tx_clk(fh_tx_clk), .fh_tx_data(fh_tx_data),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_addr(sdram_addr),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'd0), .rgmii_txc(rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd), .eth_mdc(eth_mdc), .eth_mdio(eth_mdio),
    .alarm(alarm)
  );

  // LINKS
  tb_rx_link #(
    .LANES(11), .WORD_NS(6.668)
  ) radio_rx (
    .enable(links_on), .clk_pin(radio_rx_clk), .data_pin(radio_rx_data),
    .word_clk(dut.chip.clk_radio_rx), .word(dut.chip.radio_rx_word), .record(rx_record)
  );

  tb_rx_link #(
    .LANES(6), .WORD_NS(6.664)
  ) fh_rx (
    .enable(links_on), .clk_pin(fh_rx_clk), .data_pin(fh_rx_data),
    .word_clk(dut.chip.clk_fh_rx), .word(dut.chip.fh_rx_word), .record(rx_record)
  );

  tb_tx_link #(
    .LANES(11)
  ) radio_tx (
    .clk_pin(radio_tx_clk), .data_pin(radio_tx_data),
    .word_clk(dut.chip.clk_radio_tx), .word(dut.radio_tx.word), .record(radio_tx_record)
  );

  tb_tx_link #(
    .LANES(6)
  ) fh_tx (
    .clk_pin(fh_tx_clk), .data_pin(fh_tx_data),
    .word_clk(dut.chip.clk_fh_tx), .word(dut.fh_tx.word), .record(fh_tx_record)
  );

  // CLOCK METERS
  tb_clock_meter core_meter     (.clk(dut.chip.clk_core),      .enable(measure));
  tb_clock_meter sdram_meter    (.clk(dut.chip.clk_sdram),     .enable(measure));
  tb_clock_meter radio_rx_meter (.clk(dut.chip.clk_radio_rx),  .enable(measure));
  tb_clock_meter radio_tx_meter (.clk(dut.chip.clk_radio_tx),  .enable(measure));
  tb_clock_meter fh_rx_meter    (.clk(dut.chip.clk_fh_rx),     .enable(measure));
  tb_clock_meter fh_tx_meter    (.clk(dut.chip.clk_fh_tx),     .enable(measure));
  tb_clock_meter eth_tx_meter   (.clk(dut.chip.clk_eth_tx),    .enable(measure));
  tb_clock_meter eth_rx_meter   (.clk(dut.chip.clk_eth_rx),    .enable(measure));
  tb_clock_meter mgmt_meter     (.clk(dut.chip.clk_mgmt_fpga), .enable(measure));
  tb_clock_meter radio_pin_meter(.clk(radio_tx_clk),           .enable(measure));
  tb_clock_meter fh_pin_meter   (.clk(fh_tx_clk),              .enable(measure));
  tb_clock_meter txc_meter      (.clk(rgmii_txc),              .enable(measure));
  tb_clock_meter radio_edge_meter(.clk(dut.radio_tx_fast_clk), .enable(measure));
  tb_clock_meter fh_edge_meter  (.clk(dut.fh_tx_fast_clk),     .enable(measure));

  // EDGE RELATIONS
  // Each count is a rising edge that does not fall on the edge of the clock it belongs to.
  int sdram_faults = 0;
  int mgmt_faults = 0;
  int txc_faults = 0;
  int radio_word_faults = 0;
  int fh_word_faults = 0;

  function automatic bit apart(input realtime rise, input realtime reference, input real delay);
    return rise - reference - delay > 0.002 || rise - reference - delay < -0.002;
  endfunction

  always @(posedge dut.chip.clk_core)
    if (measure) begin
      #(0.001);
      if (apart(sdram_meter.last_rise, $realtime - 0.001, 0.0)) sdram_faults++;
    end

  always @(posedge dut.chip.clk_mgmt_fpga)
    if (measure) begin
      #(0.001);
      if (apart(eth_tx_meter.last_rise, $realtime - 0.001, 0.0)) mgmt_faults++;
    end

  always @(posedge rgmii_txc)
    if (measure && apart($realtime, eth_tx_meter.last_rise, 2.0)) txc_faults++;

  always @(posedge dut.chip.clk_radio_tx)
    if (measure) begin
      #(0.001);
      if (apart(radio_edge_meter.last_rise, $realtime - 0.001, 0.0)) radio_word_faults++;
    end

  always @(posedge dut.chip.clk_fh_tx)
    if (measure) begin
      #(0.001);
      if (apart(fh_edge_meter.last_rise, $realtime - 0.001, 0.0)) fh_word_faults++;
    end

  // FORCED TX WORDS
  // A PRBS on the chip's TX words checks the lane order and bit order, which idle words
  // cannot show.
  logic [63:0] radio_prbs = 64'hfedc_ba98_7654_3210;
  logic [63:0] fh_prbs = 64'h0f1e_2d3c_4b5a_6978;

  function automatic logic [63:0] prbs_step(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    for (int step = 0; step < 64; step++)
      value = {value[62:0], value[63] ^ value[62] ^ value[60] ^ value[59]};
    return value;
  endfunction

  // The force is issued again on every word, because Icarus and Verilator both evaluate
  // the right-hand side of a force only once.
  logic forcing = 1'b0;

  always @(posedge dut.clk_radio_tx)
    if (forcing) begin
      radio_prbs = prbs_step(radio_prbs);
      force dut.radio_tx.word = radio_prbs[43:0];
    end

  always @(posedge dut.clk_fh_tx)
    if (forcing) begin
      fh_prbs = prbs_step(fh_prbs);
      force dut.fh_tx.word = fh_prbs[23:0];
    end

  // CHECKS
  int count;
  bit requests_low, requests_high;

  task automatic check_rx(input string name, input int count_found, input int offset);
    check(count_found == 1, $sformatf("%s: pin words found in the chip word at exactly one bit offset (%0d found, offset %0d, rotation %0d)",
                                      name, count_found, offset, ((offset % 4) + 4) % 4));
  endtask

  task automatic check_tx_idle(input string name, input int idle_bad, input int count_found, input int misaligned);
    check(idle_bad == 0, $sformatf("%s: chip sends the idle sequence F,0,0,0 (%0d bad words)", name, idle_bad));
    check(count_found > 0, $sformatf("%s: pin lanes carry the chip's idle words (%0d offsets fit)", name, count_found));
    check(misaligned == 0, $sformatf("%s: data edges on forwarded clock edges (%0d off)", name, misaligned));
  endtask

  function automatic bit reset_requests(input bit level);
    return dut.chip.por_n === level && dut.chip.rst_core_req_n === level && dut.chip.rst_sdram_req_n === level
        && dut.chip.rst_radio_rx_req_n === level && dut.chip.rst_radio_tx_req_n === level
        && dut.chip.rst_fh_rx_req_n === level && dut.chip.rst_fh_tx_req_n === level
        && dut.chip.rst_eth_tx_req_n === level && dut.chip.rst_eth_rx_req_n === level
        && dut.chip.rst_mgmt_req_n === level;
  endfunction

  // TX TRAINING
  // After its reset a TX link half sends 256 idle words before anything else, so the
  // idle check records 160 words from the release of the reset request.
  initial begin
    @(posedge dut.chip.rst_radio_tx_req_n);
    radio_tx_record = 1'b1;
    #(160 * 6.67);
    radio_tx_record = 1'b0;
    check_tx_idle("radio TX", radio_tx.idle_faults(2, 150), radio_tx.fitting_offsets(32, 500), radio_tx.misaligned);
  end

  initial begin
    @(posedge dut.chip.rst_fh_tx_req_n);
    fh_tx_record = 1'b1;
    #(160 * 6.67);
    fh_tx_record = 1'b0;
    check_tx_idle("fronthaul TX", fh_tx.idle_faults(2, 150), fh_tx.fitting_offsets(32, 500), fh_tx.misaligned);
  end

  initial begin
    // Board reset and lock
    #200.0;
    links_on = 1'b1;
    check(reset_requests(1'b0), "every reset request and por_n low in board reset");
    check(dut.chip.core_pll_locked === 1'b0, "core_pll_locked low before lock");
    #800.0;
    board_rst_n = 1'b1;
    #10.0;
    check(dut.chip.por_n === 1'b1 && dut.chip.rst_radio_rx_req_n === 1'b1 && dut.chip.rst_fh_rx_req_n === 1'b1
          && dut.chip.rst_eth_rx_req_n === 1'b1, "por_n and the forwarded-clock domains released with the board reset");
    check(dut.chip.rst_core_req_n === 1'b0 && dut.chip.rst_sdram_req_n === 1'b0,
          "core and sdram held while the ULC PLL is unlocked");
    wait (dut.core_locked && dut.radio_tx_locked && dut.fh_tx_locked && dut.eth_tx_locked);
    $display("     all PLLs locked at %0.1f ns", $realtime);
    #10.0;
    check(reset_requests(1'b1), "every reset request high after lock");
    check(dut.chip.core_pll_locked === 1'b1, "core_pll_locked high after lock");

    // Clocks
    #500.0;
    measure = 1'b1;
    #2000.0;
    measure = 1'b0;
    check_period("clk_core", core_meter.period_ns(), 1000.0 / 49.152);
    check_period("clk_sdram", sdram_meter.period_ns(), 1000.0 / 98.304);
    check_period("clk_radio_rx", radio_rx_meter.period_ns(), 6.668);
    check_period("clk_radio_tx", radio_tx_meter.period_ns(), 1000.0 / 150.0);
    check_period("clk_fh_rx", fh_rx_meter.period_ns(), 6.664);
    check_period("clk_fh_tx", fh_tx_meter.period_ns(), 1000.0 / 150.0);
    check_period("clk_eth_tx", eth_tx_meter.period_ns(), 8.0);
    check_period("clk_eth_rx", eth_rx_meter.period_ns(), 8.0);
    check_period("clk_mgmt_fpga", mgmt_meter.period_ns(), 16.0);
    check_period("radio_tx_clk pin", radio_pin_meter.period_ns(), 1000.0 / 300.0);
    check_period("fh_tx_clk pin", fh_pin_meter.period_ns(), 1000.0 / 300.0);
    check_period("rgmii_txc pin", txc_meter.period_ns(), 8.0);
    check(core_meter.count > 90 && sdram_faults == 0, $sformatf("clk_sdram rises on every clk_core edge (%0d off)", sdram_faults));
    check(mgmt_meter.count > 90 && mgmt_faults == 0, $sformatf("clk_mgmt_fpga rises on clk_eth_tx edges (%0d off)", mgmt_faults));
    check(txc_meter.count > 90 && txc_faults == 0, $sformatf("rgmii_txc rises 2 ns (90 degrees) after clk_eth_tx (%0d off)", txc_faults));
    check(radio_tx_meter.count > 90 && radio_word_faults == 0 && fh_word_faults == 0,
          $sformatf("TX word clocks rise on edge clock edges (%0d, %0d off)", radio_word_faults, fh_word_faults));
    check(dut.chip.clk_mgmt_out === dut.chip.clk_mgmt_fpga, "clk_mgmt_out follows clk_mgmt_fpga");

    // RX gearing
    rx_record = 1'b1;
    #(160 * 6.67);
    rx_record = 1'b0;
    count = radio_rx.fitting_offsets(8, 140);
    check_rx("radio RX", count, radio_rx.offset_found);
    count = fh_rx.fitting_offsets(8, 140);
    check_rx("fronthaul RX", count, fh_rx.offset_found);

    // TX bit order
    forcing = 1'b1;
    #20.0;
    radio_tx_record = 1'b1;
    fh_tx_record = 1'b1;
    #(160 * 6.67);
    radio_tx_record = 1'b0;
    fh_tx_record = 1'b0;
    forcing = 1'b0;
    release dut.radio_tx.word;
    release dut.fh_tx.word;
    count = radio_tx.fitting_offsets(32, 500);
    check(count == 1, $sformatf("radio TX: chip word bit 4l+3 leaves first on lane l (%0d offsets fit, offset %0d)",
                                count, radio_tx.offset_found));
    count = fh_tx.fitting_offsets(32, 500);
    check(count == 1, $sformatf("fronthaul TX: chip word bit 4l+3 leaves first on lane l (%0d offsets fit, offset %0d)",
                                count, fh_tx.offset_found));

    // Safe pin levels
    @(posedge dut.clk_sdram);
    #1.0;
    check(sdram_clk === 1'b0, "SDRAM clock forwarded inverted (low after a clk_sdram rise)");
    check({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_addr, sdram_dqm}
          === {dut.chip_sdram_cke, dut.chip_sdram_cs_n, dut.chip_sdram_ras_n, dut.chip_sdram_cas_n,
               dut.chip_sdram_we_n, dut.chip_sdram_ba, dut.chip_sdram_addr, dut.chip_sdram_dqm},
          "SDRAM command pins carry the chip's registered outputs");
    check(!dut.chip_sdram_dq_oe && sdram_dq === 32'bz, "SDRAM DQ released while the chip does not drive it");
    check(rgmii_tx_ctl === 1'b0 && rgmii_txd === 4'd0 && eth_mdc === 1'b0, "RGMII TX data, TX_CTL and MDC low");
    check(eth_mdio === 1'b1, "MDIO released to its pull-up");
    check((^alarm) !== 1'bx && alarm === dut.chip.alarm, $sformatf("alarm pins carry the chip alarms (%b)", alarm));
    check((^{radio_tx_clk, radio_tx_data, fh_tx_clk, fh_tx_data, rgmii_txc}) !== 1'bx,
          $sformatf("no unknown link or TXC output (%b %b %b %b %b)", radio_tx_clk, radio_tx_data, fh_tx_clk, fh_tx_data, rgmii_txc));

    // Loss of the radio TX oscillator
    llc_running = 1'b0;
    #200.0;
    check(dut.chip.rst_radio_tx_req_n === 1'b0, "radio_tx reset requested while the LLC PLL is unlocked");
    check(dut.chip.rst_core_req_n === 1'b1 && dut.chip.rst_fh_tx_req_n === 1'b1 && dut.chip.rst_mgmt_req_n === 1'b1,
          "other domains stay released");
    llc_running = 1'b1;
    wait (dut.radio_tx_locked);
    #10.0;
    check(dut.chip.rst_radio_tx_req_n === 1'b1, "radio_tx reset released after relock");
    radio_tx_record = 1'b1;
    #(160 * 6.67);
    radio_tx_record = 1'b0;
    check_tx_idle("radio TX after relock", radio_tx.idle_faults(2, 150), radio_tx.fitting_offsets(32, 500),
                  radio_tx.misaligned);

    if (errors) begin
      $display("TB_FPGA_TOP FAIL %0d", errors);
      $fatal(1, "tb_fpga_top failed");
    end
    $display("TB_FPGA_TOP PASS");
    $finish;
  end

  initial begin
    #100000.0;
    $display("TB_FPGA_TOP FAIL time-out");
    $fatal(1, "tb_fpga_top timed out");
  end

endmodule
