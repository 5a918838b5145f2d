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
  logic       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl, eth_mdc, sdram_clk, sdram_cke, sdram_cs_n;
  logic       sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [3:0] rgmii_rxd, rgmii_txd, sdram_dqm;
  logic [1:0] sdram_ba;
  logic [11:0] sdram_addr;

  pullup (eth_mdio);

  // RXC INSERTION
  // The ECP5 models give RXC no clock-network delay, so the pin-to-IDDRX1F insertion of the
  // pin plan (3 to 4 ns, assumed) is added here ahead of the port, with the late end as
  // default. A receive path that ignores it samples the next nibble of the host's window.
  realtime rxc_insertion = 4.0;
  logic    rgmii_rxc_network = 0;

  initial begin
    void'($value$plusargs("rxc_insertion=%f", rxc_insertion));
    $display("RGMII RXC insertion %0.3f ns", rxc_insertion);
  end

  always @(rgmii_rxc) rgmii_rxc_network <= #(rxc_insertion) rgmii_rxc;

  fhc_fpga_top fpga (
    .ref_clk(ref_clk), .osc_llc_clk(osc_llc_clk), .osc_urc_clk(osc_urc_clk), .osc_lrc_clk(osc_lrc_clk),
    .board_rst_n(por_n),
    .radio_rx_clk(radio_rx_pin_clk), .radio_rx_data(radio_rx_data),
    .radio_tx_clk(radio_tx_pin_clk), .radio_tx_data(radio_tx_data),
    .fh_rx_clk(fh_rx_pin_clk), .fh_rx_data(fh_rx_data), .fh_tx_clk(fh_tx_pin_clk), .fh_tx_data(fh_tx_data),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_addr(sdram_addr),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .rgmii_rxc(rgmii_rxc_network), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd), .rgmii_txc(rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd), .eth_mdc(eth_mdc), .eth_mdio(eth_mdio),
    .alarm(alarm)
  );

  // MANAGEMENT HOST
  // Every register access of the testbench becomes a request frame on the RGMII pins, and
  // the test access port stays tied off as the FPGA top has it.
  logic        registers_over_port;
  logic        unused_clk_eth_rx;
  logic [7:0]  unused_eth_rxd;
  logic [1:0]  unused_eth_rx_ctl;

  assign registers_over_port = 1'b1;

  logic port_ready;
  assign port_ready = fpga.eth_tx_locked & fpga.core_locked;
  assign clk_mgmt = fpga.chip.clk_mgmt_out;

  tb_mgmt_host #(.RGMII(1), .RX_PPM(-30.0)) host (
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .clk_eth_rx(unused_clk_eth_rx), .eth_rxd(unused_eth_rxd), .eth_rx_ctl(unused_eth_rx_ctl),
    .clk_eth_tx(1'b0), .eth_txd(8'h00), .eth_tx_ctl(2'b00),
    .bus_clk(clk_mgmt), .bus_req(reg_req), .bus_write(reg_write), .bus_addr(reg_addr), .bus_wdata(reg_wdata),
    .bus_ack(reg_ack), .bus_error(reg_error), .bus_rdata(reg_rdata)
  );

  // A request lost on purpose ends as a bus error after 100 us, inside the register
  // master's limit, which tb_top raises to 10,000 mgmt cycles at this level.
  initial host.response_timeout = 100_000.0;

  // MDIO
  tb_mdio_phy phy (.mdc(eth_mdc), .mdio(eth_mdio), .station_oe(fpga.mdio_oe));

  // SDRAM BEHIND THE BOARD
  // The behavioral DDR cells switch at the clock edge, so the I/O cell delays of the pin
  // plan (4.0 ns out, 1.0 ns in) are added here with the board trace of 1.0 ns each way.
  localparam realtime OUTPUT_DELAY = 4.0;
  localparam realtime BOARD_DELAY = 1.0;
  localparam realtime INPUT_DELAY = 1.0;

  // The copies start at zero as the DDR cells do, because a pin that never changes, such
  // as CS_n under the controller's NOP, never triggers its copy.
  logic        pin_clk = 0, pin_cke = 0, pin_cs_n = 0, pin_ras_n = 0, pin_cas_n = 0, pin_we_n = 0;
  logic        pin_dq_oe = 0;
  logic [1:0]  pin_ba = '0;
  logic [11:0] pin_addr = '0;
  logic [3:0]  pin_dqm = '0;
  logic [31:0] pin_dq_out = '0;
  wire  [31:0] pin_dq;

  always @(sdram_clk) pin_clk <= #(OUTPUT_DELAY + BOARD_DELAY) sdram_clk;
  always @(sdram_cke) pin_cke <= #(OUTPUT_DELAY + BOARD_DELAY) sdram_cke;
  always @(sdram_cs_n) pin_cs_n <= #(OUTPUT_DELAY + BOARD_DELAY) sdram_cs_n;
  always @(sdram_ras_n) pin_ras_n <= #(OUTPUT_DELAY + BOARD_DELAY) sdram_ras_n;
  always @(sdram_cas_n) pin_cas_n <= #(OUTPUT_DELAY + BOARD_DELAY) sdram_cas_n;
  always @(sdram_we_n) pin_we_n <= #(OUTPUT_DELAY + BOARD_DELAY) sdram_we_n;
  always @(sdram_ba) pin_ba <= #(OUTPUT_DELAY + BOARD_DELAY) sdram_ba;
  always @(sdram_addr) pin_addr <= #(OUTPUT_DELAY + BOARD_DELAY) sdram_addr;
  always @(sdram_dqm) pin_dqm <= #(OUTPUT_DELAY + BOARD_DELAY) sdram_dqm;
  always @(fpga.sdram_dq_drive) pin_dq_oe <= #(OUTPUT_DELAY + BOARD_DELAY) fpga.sdram_dq_drive;
  // The drive enable is in the list too, because a burst that starts with the value that
  // the undriven bus reads as (zero under Verilator) changes nothing on the bus.
  always @(sdram_dq or fpga.sdram_dq_drive)
    if (fpga.sdram_dq_drive) pin_dq_out <= #(OUTPUT_DELAY + BOARD_DELAY) sdram_dq;

  assign pin_dq = pin_dq_oe ? pin_dq_out : 32'bz;

  tb_sdram sdram (
    .clk(pin_clk), .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n), .we_n(pin_we_n),
    .ba(pin_ba), .addr(pin_addr), .dqm(pin_dqm), .dq(pin_dq), .controller_oe(pin_dq_oe)
  );

  // Read data driven by the SDRAM, back at the FPGA's input registers
  logic [31:0] return_value = '0;
  logic [3:0]  return_enable = '0;

  always @(sdram.drive_value) return_value <= #(BOARD_DELAY + INPUT_DELAY) sdram.drive_value;
  always @(sdram.drive_enable) return_enable <= #(BOARD_DELAY + INPUT_DELAY) sdram.drive_enable;

  for (genvar lane = 0; lane < 4; lane++) begin : g_return
    assign sdram_dq[8 * lane +: 8] = return_enable[lane] ? return_value[8 * lane +: 8] : 8'bz;
  end

  // DOMAIN RESETS
  // The FPGA top has one reset request per PLL, so the testbench drives the chip's reset
  // requests directly, ANDed with those of the FPGA top so that its PLL lock gating still
  // applies. Each force is applied again whenever a request changes, because Verilator does
  // not update a continuous force whose expression reads signals inside the FPGA top.
  logic [8:0] chip_reset_request_n;

  assign chip_reset_request_n[0] = fpga.rst_core_req_n & reset_request_n[0];
  assign chip_reset_request_n[1] = fpga.rst_core_req_n & reset_request_n[1];
  assign chip_reset_request_n[2] = por_n & reset_request_n[2];
  assign chip_reset_request_n[3] = fpga.rst_radio_tx_req_n & reset_request_n[3];
  assign chip_reset_request_n[4] = por_n & reset_request_n[4];
  assign chip_reset_request_n[5] = fpga.rst_fh_tx_req_n & reset_request_n[5];
  assign chip_reset_request_n[6] = fpga.rst_eth_req_n & reset_request_n[6];
  assign chip_reset_request_n[7] = por_n & reset_request_n[7];
  assign chip_reset_request_n[8] = fpga.rst_eth_req_n & reset_request_n[8];

  always @(chip_reset_request_n) begin
    force fpga.chip.rst_core_req_n = chip_reset_request_n[0];
    force fpga.chip.rst_sdram_req_n = chip_reset_request_n[1];
    force fpga.chip.rst_radio_rx_req_n = chip_reset_request_n[2];
    force fpga.chip.rst_radio_tx_req_n = chip_reset_request_n[3];
    force fpga.chip.rst_fh_rx_req_n = chip_reset_request_n[4];
    force fpga.chip.rst_fh_tx_req_n = chip_reset_request_n[5];
    force fpga.chip.rst_eth_tx_req_n = chip_reset_request_n[6];
    force fpga.chip.rst_eth_rx_req_n = chip_reset_request_n[7];
    force fpga.chip.rst_mgmt_req_n = chip_reset_request_n[8];
  end

  // Every reset request must reach the chip, which the forces above do not show by themselves
  always @(chip_reset_request_n)
    #1 if ({fpga.chip.rst_mgmt_req_n, fpga.chip.rst_eth_rx_req_n, fpga.chip.rst_eth_tx_req_n,
            fpga.chip.rst_fh_tx_req_n, fpga.chip.rst_fh_rx_req_n, fpga.chip.rst_radio_tx_req_n,
            fpga.chip.rst_radio_rx_req_n, fpga.chip.rst_sdram_req_n, fpga.chip.rst_core_req_n}
           !== chip_reset_request_n)
      fail($sformatf("chip reset requests %b, the testbench drives %b",
               {fpga.chip.rst_mgmt_req_n, fpga.chip.rst_eth_rx_req_n, fpga.chip.rst_eth_tx_req_n,
                fpga.chip.rst_fh_tx_req_n, fpga.chip.rst_fh_rx_req_n, fpga.chip.rst_radio_tx_req_n,
                fpga.chip.rst_radio_rx_req_n, fpga.chip.rst_sdram_req_n, fpga.chip.rst_core_req_n},
               chip_reset_request_n));

  logic unused;
  assign unused = ^{clk_core, clk_sdram, clk_radio_tx, clk_fh_tx, clk_eth_tx, clk_eth_rx, clk_mgmt_fpga,
                    core_pll_locked, unused_clk_eth_rx, unused_eth_rxd, unused_eth_rx_ctl};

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

  // Uplink acquisition and the number of the BF whose first beat took it
  logic        probe_ul_acquired;
  logic [15:0] probe_ul_bf_number;
  assign probe_ul_acquired = fpga.chip.timing.ul_acquired;
  assign probe_ul_bf_number = fpga.chip.timing.ul_bf_number;

  // The register request of either master toward the core, for cases that time a reset
  // against the access itself
  logic probe_core_req;
  assign probe_core_req = fpga.chip.mgmt_core_req;

  // A trace word taken by the management unit, for resets in mid-readout
  logic probe_trace_read_pop;
  assign probe_trace_read_pop = fpga.chip.trace_read_pop;

endmodule
