// Chip top for a synthesized netlist, seen through the testbench's pin-level signal set.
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

  assign radio_tx_clk = clk_radio_tx;
  assign fh_tx_clk = clk_fh_tx;

  // Register accesses of the testbench use the test access port, and the management
  // port is reached only by the host's own requests.
  logic registers_over_port;
  assign registers_over_port = 1'b0;

  logic port_ready;
  assign port_ready = 1'b1;

  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dq_oe;
  logic [1:0]  sdram_ba;
  logic [11:0] sdram_addr;
  logic [3:0]  sdram_dqm;
  logic [31:0] sdram_dq_out, sdram_dq_in;
  logic        host_rx_clk;
  logic [7:0]  eth_rxd, eth_txd;
  logic [1:0]  eth_rx_ctl, eth_tx_ctl;
  logic        mdc, mdio_out, mdio_oe;
  wire         mdio;

  fhc_chip_top chip (
    .clk_core           (clk_core),
    .clk_sdram          (clk_sdram),
    .clk_radio_rx       (radio_rx_clk),
    .clk_radio_tx       (clk_radio_tx),
    .clk_fh_rx          (fh_rx_clk),
    .clk_fh_tx          (clk_fh_tx),
    .clk_eth_tx         (clk_eth_tx),
    .clk_eth_rx         (host_rx_clk),
    .clk_mgmt_fpga      (clk_mgmt_fpga),
    .por_n              (por_n),
    .rst_core_req_n     (reset_request_n[0]),
    .rst_sdram_req_n    (reset_request_n[1]),
    .rst_radio_rx_req_n (reset_request_n[2]),
    .rst_radio_tx_req_n (reset_request_n[3]),
    .rst_fh_rx_req_n    (reset_request_n[4]),
    .rst_fh_tx_req_n    (reset_request_n[5]),
    .rst_eth_tx_req_n   (reset_request_n[6]),
    .rst_eth_rx_req_n   (reset_request_n[7]),
    .rst_mgmt_req_n     (reset_request_n[8]),
    .core_pll_locked    (core_pll_locked),
    .radio_rx_word      (radio_rx_word),
    .radio_tx_word      (radio_tx_word),
    .fh_rx_word         (fh_rx_word),
    .fh_tx_word         (fh_tx_word),
    .sdram_cke          (sdram_cke),
    .sdram_cs_n         (sdram_cs_n),
    .sdram_ras_n        (sdram_ras_n),
    .sdram_cas_n        (sdram_cas_n),
    .sdram_we_n         (sdram_we_n),
    .sdram_ba           (sdram_ba),
    .sdram_addr         (sdram_addr),
    .sdram_dqm          (sdram_dqm),
    .sdram_dq_out       (sdram_dq_out),
    .sdram_dq_oe        (sdram_dq_oe),
    .sdram_dq_in        (sdram_dq_in),
    .eth_rxd            (eth_rxd),
    .eth_rx_ctl         (eth_rx_ctl),
    .eth_txd            (eth_txd),
    .eth_tx_ctl         (eth_tx_ctl),
    .mdc                (mdc),
    .mdio_out           (mdio_out),
    .mdio_oe            (mdio_oe),
    .mdio_in            (mdio),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_error          (reg_error),
    .reg_rdata          (reg_rdata),
    .alarm              (alarm),
    .clk_mgmt_out       (clk_mgmt)
  );

  // MANAGEMENT HOST
  // The host sends its own receive clock on the chip's byte lanes, so clk_eth_rx of the
  // testbench is not used here.
  logic        host_bus_ack, host_bus_error;
  logic [31:0] host_bus_rdata;
  logic        unused_rgmii_rxc, unused_rgmii_rx_ctl;
  logic [3:0]  unused_rgmii_rxd;

  tb_mgmt_host #(.RGMII(0), .RX_PPM(-30.0)) host (
    .rgmii_rxc(unused_rgmii_rxc), .rgmii_rx_ctl(unused_rgmii_rx_ctl), .rgmii_rxd(unused_rgmii_rxd),
    .rgmii_txc(1'b0), .rgmii_tx_ctl(1'b0), .rgmii_txd(4'h0),
    .clk_eth_rx(host_rx_clk), .eth_rxd(eth_rxd), .eth_rx_ctl(eth_rx_ctl),
    .clk_eth_tx(clk_eth_tx), .eth_txd(eth_txd), .eth_tx_ctl(eth_tx_ctl),
    .bus_clk(clk_mgmt), .bus_req(1'b0), .bus_write(1'b0), .bus_addr(12'd0), .bus_wdata(32'd0),
    .bus_ack(host_bus_ack), .bus_error(host_bus_error), .bus_rdata(host_bus_rdata)
  );

  // MDIO
  assign mdio = mdio_oe ? mdio_out : 1'bz;
  pullup (mdio);

  tb_mdio_phy phy (.mdc(mdc), .mdio(mdio), .station_oe(mdio_oe));

  // SDRAM BEHIND THE PAD MODEL
  logic        pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_dq_oe;
  logic [1:0]  pin_ba;
  logic [11:0] pin_addr;
  logic [3:0]  pin_dqm;
  wire  [31:0] pin_dq;

  tb_sdram_pads pads (
    .clk_sdram(clk_sdram),
    .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_addr(sdram_addr), .sdram_dqm(sdram_dqm),
    .sdram_dq_out(sdram_dq_out), .sdram_dq_oe(sdram_dq_oe), .sdram_dq_in(sdram_dq_in),
    .pin_clk(pin_clk), .pin_cke(pin_cke), .pin_cs_n(pin_cs_n), .pin_ras_n(pin_ras_n), .pin_cas_n(pin_cas_n),
    .pin_we_n(pin_we_n), .pin_ba(pin_ba), .pin_addr(pin_addr), .pin_dqm(pin_dqm), .pin_dq(pin_dq),
    .pin_dq_oe(pin_dq_oe)
  );

  tb_sdram sdram (
    .clk(pin_clk), .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n), .we_n(pin_we_n),
    .ba(pin_ba), .addr(pin_addr), .dqm(pin_dqm), .dq(pin_dq), .controller_oe(pin_dq_oe)
  );

  // PROBES
  // A netlist keeps no hierarchy to probe, so the directed cases that read these cannot
  // run on it. They stay low.
  logic [31:0] probe_real_tags;
  logic        probe_dl_slip, probe_dl_acquired;
  logic        probe_fh_rx_valid, probe_fh_rx_start;
  logic [2:0]  probe_fh_rx_count;

  assign probe_real_tags = '0;
  assign probe_dl_slip = 1'b0;
  assign probe_dl_acquired = 1'b0;
  assign probe_fh_rx_valid = 1'b0;
  assign probe_fh_rx_start = 1'b0;
  assign probe_fh_rx_count = '0;

  logic        probe_ul_acquired;
  logic [15:0] probe_ul_bf_number;
  assign probe_ul_acquired = 1'b0;
  assign probe_ul_bf_number = '0;

  logic probe_core_req;
  assign probe_core_req = 1'b0;

  // A trace word taken by the management unit, for resets in mid-readout
  logic probe_trace_read_pop;
  assign probe_trace_read_pop = 1'b0;

endmodule
