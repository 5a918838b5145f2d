// FPGA top at its pins, seen through the testbench's word-level signal set.
`timescale 1ns / 1fs
module tb_dut (
  input  logic        clk_core,
  input  logic        clk_sdram,
  input  logic        clk_radio_tx,
  input  logic        clk_fh_tx,
  input  logic        clk_eth_tx,
  input  logic        clk_eth_rx,
  input  logic        clk_mgmt_fpga,
  input  logic        por_n,
  input  logic [8:0]  reset_request_n,   // core, sdram, radio_rx, radio_tx, fh_rx, fh_tx, eth_tx, eth_rx, mgmt
  input  logic        core_pll_locked,

  // RADIO LINKS
  input  logic        radio_rx_clk,
  input  logic [43:0] radio_rx_word,
  output logic        radio_tx_clk,
  output logic [43:0] radio_tx_word,

  // FRONTHAUL LINKS
  input  logic        fh_rx_clk,
  input  logic [23:0] fh_rx_word,
  output logic        fh_tx_clk,
  output logic [23:0] fh_tx_word,

  // REGISTER BUS AND ALARMS
  output logic        clk_mgmt,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,
  output logic [3:0]  alarm
);
  import tb_pkg::*;

  // OSCILLATORS
  // The reference follows the testbench core clock (it stops with it), and the three
  // 25 MHz oscillators carry the TX clock offsets of the case.
  logic ref_clk = 0;
  logic osc_llc_clk = 0;
  logic osc_urc_clk = 0;
  logic osc_lrc_clk = 0;
  int   radio_tx_ppb = 0;
  int   fh_tx_ppb = 0;

  initial begin
    void'($value$plusargs("radio_tx_ppb=%d", radio_tx_ppb));
    void'($value$plusargs("fh_tx_ppb=%d", fh_tx_ppb));
  end

  initial forever begin
    #(CORE_PERIOD * 8.0 / 5.0 / 2.0);
    if (core_pll_locked) ref_clk = !ref_clk;
  end

  initial forever begin
    #(20.0 / (1.0 + radio_tx_ppb * 1.0e-9));
    osc_llc_clk = !osc_llc_clk;
  end

  initial forever begin
    #(20.0 / (1.0 + fh_tx_ppb * 1.0e-9));
    osc_urc_clk = !osc_urc_clk;
  end

  initial forever begin
    #20.0;
    osc_lrc_clk = !osc_lrc_clk;
  end

  // LINK PINS
  logic        radio_rx_pin_clk, radio_tx_pin_clk, fh_rx_pin_clk, fh_tx_pin_clk;
  logic [10:0] radio_rx_data, radio_tx_data;
  logic [5:0]  fh_rx_data, fh_tx_data;

  tb_lvds_serializer #(.LANES(11)) radio_rx_lanes (
    .word_clk(radio_rx_clk), .word(radio_rx_word), .forwarded_clk(radio_rx_pin_clk), .data(radio_rx_data)
  );

  tb_lvds_deserializer #(.LANES(11)) radio_tx_lanes (
    .forwarded_clk(radio_tx_pin_clk), .data(radio_tx_data), .word_clk(radio_tx_clk), .word(radio_tx_word)
  );

  tb_lvds_serializer #(.LANES(6)) fh_rx_lanes (
    .word_clk(fh_rx_clk), .word(fh_rx_word), .forwarded_clk(fh_rx_pin_clk), .data(fh_rx_data)
  );

  tb_lvds_deserializer #(.LANES(6)) fh_tx_lanes (
    .forwarded_clk(fh_tx_pin_clk), .data(fh_tx_data), .word_clk(fh_tx_clk), .word(fh_tx_word)
  );

  // FPGA TOP
  wire [31:0] sdram_dq;
  wire        eth_mdio;
  logic       rgmii_txc, rgmii_tx_ctl, eth_mdc, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n;
  logic       sdram_cas_n, sdram_we_n;
  logic [3:0] rgmii_txd, sdram_dqm;
  logic [1:0] sdram_ba;
  logic [11:0] sdram_addr;

  pullup (eth_mdio);

  fhc_fpga_top fpga (
    .ref_clk(ref_clk), .osc_llc_clk(osc_llc_clk), .osc_urc_clk(osc_urc_clk), .osc_lrc_clk(osc_lrc_clk),
    .board_rst_n(por_n),
    .radio_rx_clk(radio_rx_pin_clk), .radio_rx_data(radio_rx_data),
    .radio_tx_clk(radio_tx_pin_clk), .radio_tx_data(radio_tx_data),
    .fh_rx_clk(fh_rx_pin_clk), .fh_rx_data(fh_rx_data), .fh_tx_clk(fh_tx_pin_clk), .fh_tx_data(fh_tx_data),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_addr(sdram_addr),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .rgmii_rxc(clk_eth_rx), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0), .rgmii_txc(rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd), .eth_mdc(eth_mdc), .eth_mdio(eth_mdio),
    .alarm(alarm)
  );

  // REGISTER BUS AND DOMAIN RESETS
  // The management MAC is not built, so no pin reaches the register bus. The testbench
  // drives the chip's register ports and reset requests directly, ANDed with the
  // requests of the FPGA top so that its PLL lock gating still applies.
  assign clk_mgmt = fpga.chip.clk_mgmt_out;
  assign reg_ack = fpga.chip.reg_ack;
  assign reg_error = fpga.chip.reg_error;
  assign reg_rdata = fpga.chip.reg_rdata;

  initial begin
    force fpga.chip.reg_req = reg_req;
    force fpga.chip.reg_write = reg_write;
    force fpga.chip.reg_addr = reg_addr;
    force fpga.chip.reg_wdata = reg_wdata;
    force fpga.chip.rst_radio_rx_req_n = por_n & reset_request_n[2];
    force fpga.chip.rst_fh_rx_req_n = por_n & reset_request_n[4];
    force fpga.chip.rst_eth_rx_req_n = por_n & reset_request_n[7];
    force fpga.chip.rst_core_req_n = fpga.rst_core_req_n & reset_request_n[0];
    force fpga.chip.rst_sdram_req_n = fpga.rst_core_req_n & reset_request_n[1];
    force fpga.chip.rst_radio_tx_req_n = fpga.rst_radio_tx_req_n & reset_request_n[3];
    force fpga.chip.rst_fh_tx_req_n = fpga.rst_fh_tx_req_n & reset_request_n[5];
    force fpga.chip.rst_eth_tx_req_n = fpga.rst_eth_req_n & reset_request_n[6];
    force fpga.chip.rst_mgmt_req_n = fpga.rst_eth_req_n & reset_request_n[8];
  end

  logic unused;
  assign unused = ^{clk_core, clk_sdram, clk_radio_tx, clk_fh_tx, clk_eth_tx, clk_mgmt_fpga, core_pll_locked};

  // PROBES
  // Downlink slot tags and slip state for the directed cases that check them. Bit 4e + s
  // is set while slot s of engine e holds a committed window with a real BF number.
  logic [31:0] probe_real_tags;
  logic        probe_dl_slip, probe_dl_acquired;
  logic        probe_fh_rx_valid, probe_fh_rx_start;
  logic [2:0]  probe_fh_rx_count;

  for (genvar e = 0; e < 8; e++) begin : g_tag_probe
    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign probe_real_tags[4 * e + s] = fpga.chip.g_decompressor[e].decompressor.slot_committed[s]
                                          && fpga.chip.g_decompressor[e].decompressor.slot_bf_number[s] != 16'hFFFF;
    end
  end

  assign probe_dl_slip = fpga.chip.timing.dl_slip;
  assign probe_dl_acquired = fpga.chip.timing.dl_acquired;
  assign probe_fh_rx_valid = fpga.chip.fh_rx_valid;
  assign probe_fh_rx_start = fpga.chip.fh_rx_start;
  assign probe_fh_rx_count = fpga.chip.fh_rx_count;

endmodule
