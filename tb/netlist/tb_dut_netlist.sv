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

  fhc_chip_top chip (
    .clk_core           (clk_core),
    .clk_sdram          (clk_sdram),
    .clk_radio_rx       (radio_rx_clk),
    .clk_radio_tx       (clk_radio_tx),
    .clk_fh_rx          (fh_rx_clk),
    .clk_fh_tx          (clk_fh_tx),
    .clk_eth_tx         (clk_eth_tx),
    .clk_eth_rx         (clk_eth_rx),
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
    .sdram_cke          (),
    .sdram_cs_n         (),
    .sdram_ras_n        (),
    .sdram_cas_n        (),
    .sdram_we_n         (),
    .sdram_ba           (),
    .sdram_addr         (),
    .sdram_dqm          (),
    .sdram_dq_out       (),
    .sdram_dq_oe        (),
    .sdram_dq_in        (32'd0),
    .eth_rxd            (8'h00),
    .eth_rx_ctl         (2'b00),
    .eth_txd            (),
    .eth_tx_ctl         (),
    .mdc                (),
    .mdio_out           (),
    .mdio_oe            (),
    .mdio_in            (1'b1),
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

endmodule
