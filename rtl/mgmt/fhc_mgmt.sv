// Management unit: gigabit MAC, request queue, register access engine, MDIO and mgmt registers.
module fhc_mgmt
  import fhc_mgmt_pkg::*;
(
  input  logic        clk_mgmt,
  input  logic        rst_mgmt_n,
  input  logic        clk_eth_rx,
  input  logic        rst_eth_rx_n,
  input  logic        clk_eth_tx,
  input  logic        rst_eth_tx_n,
  input  logic        por_n,

  // ETHERNET
  input  logic [7:0]  eth_rxd,
  input  logic [1:0]  eth_rx_ctl,
  output logic [7:0]  eth_txd,
  output logic [1:0]  eth_tx_ctl,

  // MDIO
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,

  // TEST ACCESS PORT
  input  logic        test_req,
  input  logic        test_write,
  input  logic [11:0] test_addr,
  input  logic [31:0] test_wdata,
  output logic        test_ack,
  output logic        test_error,
  output logic [31:0] test_rdata,

  // CORE REGISTER BUS
  output logic        core_req,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic        core_error,
  input  logic [31:0] core_rdata,

  // STATUS
  input  logic        pll_locked,        // synchronized to mgmt
  input  logic        core_held,         // synchronized to mgmt
  input  logic        rst_sdram_n,       // asynchronous
  output logic        pll_alarm,

  // TRACE READOUT
  output logic        trace_read_request,
  output logic [22:0] trace_read_address,
  output logic [8:0]  trace_read_count,
  input  logic        trace_read_ack,
  input  logic [2:0]  trace_read_status,
  input  logic        trace_read_valid,
  input  logic [31:0] trace_read_data,
  output logic        trace_read_pop,
  input  logic        trace_read_abort
);

  // CROSSING RESETS
  // The request queue is reset by mgmt alone, so that an eth_rx reset keeps the frame in
  // service. The RX event counts and the response handoff reset with either side.
  /* verilator lint_off SYNCASYNCNET */
  logic queue_rx_rst_n;
  logic response_tx_rst_n;
  logic response_mgmt_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic event_rx_rst_n;
  logic event_mgmt_rst_n;
  logic monitor_rst_n;

  fhc_reset_sync queue_rx_reset (.clk(clk_eth_rx), .rst_req_n(rst_mgmt_n), .rst_n(queue_rx_rst_n));
  fhc_reset_sync event_rx_reset (
    .clk(clk_eth_rx), .rst_req_n(rst_mgmt_n & rst_eth_rx_n), .rst_n(event_rx_rst_n)
  );
  fhc_reset_sync event_mgmt_reset (
    .clk(clk_mgmt), .rst_req_n(rst_mgmt_n & rst_eth_rx_n), .rst_n(event_mgmt_rst_n)
  );
  fhc_reset_sync response_tx_reset (
    .clk(clk_eth_tx), .rst_req_n(rst_mgmt_n & rst_eth_tx_n), .rst_n(response_tx_rst_n)
  );
  fhc_reset_sync response_mgmt_reset (
    .clk(clk_mgmt), .rst_req_n(rst_mgmt_n & rst_eth_tx_n), .rst_n(response_mgmt_rst_n)
  );

  // The RXC divider is reset only at power-on, so an eth_rx reset never reads as a lost clock.
  fhc_reset_sync monitor_reset (.clk(clk_eth_rx), .rst_req_n(por_n), .rst_n(monitor_rst_n));

  // RXC MONITOR
  logic clock_lost;
  logic clock_lost_event;
  logic unused_link_request;

  fhc_toggle_monitor rxc_monitor (
    .link_clk(clk_eth_rx), .link_rst_n(monitor_rst_n),
    .core_clk(clk_mgmt), .core_rst_n(rst_mgmt_n),
    .clock_lost(clock_lost), .lost_event(clock_lost_event),
    .link_reset_request(unused_link_request)
  );

  // RECEIVER
  logic [47:0] port_mac;
  logic [47:0] port_mac_cross;
  logic        port_mac_valid;
  logic [1:0]  release_toggle;
  logic        queue_write;
  logic [9:0]  queue_write_address;
  logic [31:0] queue_write_data;
  logic [1:0]  commit_toggle;
  logic [10:0] slot_length [2];
  logic [3*RX_EVENTS-1:0] rx_event_gray;

  fhc_mac_rx mac_rx (
    .clk           (clk_eth_rx),
    .rst_n         (rst_eth_rx_n),
    .queue_rst_n   (queue_rx_rst_n),
    .event_rst_n   (event_rx_rst_n),
    .eth_rxd       (eth_rxd),
    .eth_rx_ctl    (eth_rx_ctl),
    .port_mac      (port_mac_cross),
    .port_mac_valid(port_mac_valid),
    .clock_lost    (clock_lost),
    .release_toggle(release_toggle),
    .queue_write   (queue_write),
    .queue_address (queue_write_address),
    .queue_data    (queue_write_data),
    .commit_toggle (commit_toggle),
    .slot_length   (slot_length),
    .event_gray    (rx_event_gray)
  );

  // REQUEST QUEUE
  logic        queue_read;
  logic [9:0]  queue_read_address;
  logic [31:0] queue_read_data;

  fhc_sram_2clk #(.WIDTH(32), .DEPTH(1024)) request_queue (
    .write_clk    (clk_eth_rx),
    .write_enable (queue_write),
    .write_address(queue_write_address),
    .write_data   (queue_write_data),
    .read_clk     (clk_mgmt),
    .read_enable  (queue_read),
    .read_address (queue_read_address),
    .read_data    (queue_read_data)
  );

  // ACCESS ENGINE
  logic        buffer_write;
  logic [8:0]  buffer_write_address;
  logic [31:0] buffer_write_data;
  logic        response_toggle;
  logic [10:0] response_length;
  logic        response_ack_toggle;
  logic        response_sent;
  logic        response_dropped;
  logic        engine_req, engine_write, engine_ack, engine_error;
  logic [11:0] engine_addr;
  logic [31:0] engine_wdata, engine_rdata;

  fhc_mgmt_engine engine (
    .clk                (clk_mgmt),
    .rst_n              (rst_mgmt_n),
    .rx_queue_reset_n   (queue_rx_rst_n),
    .rx_reset_n         (rst_eth_rx_n),
    .response_rst_n     (response_mgmt_rst_n),
    .tx_reset_n         (response_tx_rst_n),
    .port_mac           (port_mac),
    .commit_toggle      (commit_toggle),
    .release_toggle     (release_toggle),
    .slot_length        (slot_length),
    .queue_read         (queue_read),
    .queue_address      (queue_read_address),
    .queue_data         (queue_read_data),
    .buffer_write       (buffer_write),
    .buffer_address     (buffer_write_address),
    .buffer_data        (buffer_write_data),
    .response_toggle    (response_toggle),
    .response_length    (response_length),
    .response_ack_toggle(response_ack_toggle),
    .response_sent      (response_sent),
    .response_dropped   (response_dropped),
    .bus_req            (engine_req),
    .bus_write          (engine_write),
    .bus_addr           (engine_addr),
    .bus_wdata          (engine_wdata),
    .bus_ack            (engine_ack),
    .bus_error          (engine_error),
    .bus_rdata          (engine_rdata),
    .trace_read_request (trace_read_request),
    .trace_read_address (trace_read_address),
    .trace_read_count   (trace_read_count),
    .trace_read_ack     (trace_read_ack),
    .trace_read_status  (trace_read_status),
    .trace_read_valid   (trace_read_valid),
    .trace_read_data    (trace_read_data),
    .trace_read_pop     (trace_read_pop),
    .trace_read_abort   (trace_read_abort)
  );

  // RESPONSE BUFFER
  logic        buffer_read;
  logic [8:0]  buffer_read_address;
  logic [31:0] buffer_read_data;

  fhc_sram_2clk #(.WIDTH(32), .DEPTH(512)) response_buffer (
    .write_clk    (clk_mgmt),
    .write_enable (buffer_write),
    .write_address(buffer_write_address),
    .write_data   (buffer_write_data),
    .read_clk     (clk_eth_tx),
    .read_enable  (buffer_read),
    .read_address (buffer_read_address),
    .read_data    (buffer_read_data)
  );

  // TRANSMITTER
  fhc_mac_tx mac_tx (
    .clk           (clk_eth_tx),
    .rst_n         (response_tx_rst_n),
    .mgmt_reset_n  (response_mgmt_rst_n),
    .request_toggle(response_toggle),
    .request_length(response_length),
    .ack_toggle    (response_ack_toggle),
    .buffer_read   (buffer_read),
    .buffer_address(buffer_read_address),
    .buffer_data   (buffer_read_data),
    .eth_txd       (eth_txd),
    .eth_tx_ctl    (eth_tx_ctl)
  );

  // MDIO MASTER
  logic        mdio_command_valid;
  logic [26:0] mdio_command;
  logic        mdio_status_clear;
  logic [31:0] mdio_status;

  fhc_mdio_master mdio (
    .clk          (clk_mgmt),
    .rst_n        (rst_mgmt_n),
    .command_valid(mdio_command_valid),
    .command      (mdio_command),
    .status_clear (mdio_status_clear),
    .status       (mdio_status),
    .mdc          (mdc),
    .mdio_out     (mdio_out),
    .mdio_oe      (mdio_oe),
    .mdio_in      (mdio_in)
  );

  // REGISTERS AND ARBITER
  // The reset flop output is synchronized as it is and inverted after, to avoid a gate
  // in front of the first flop.
  logic sdram_running;
  logic sdram_held;

  fhc_sync_2ff sdram_running_sync (
    .clk(clk_mgmt), .rst_n(rst_mgmt_n), .d(rst_sdram_n), .q(sdram_running)
  );

  assign sdram_held = !sdram_running;

  fhc_mgmt_regs registers (
    .clk               (clk_mgmt),
    .rst_n             (rst_mgmt_n),
    .event_rst_n       (event_mgmt_rst_n),
    .test_req          (test_req),
    .test_write        (test_write),
    .test_addr         (test_addr),
    .test_wdata        (test_wdata),
    .test_ack          (test_ack),
    .test_error        (test_error),
    .test_rdata        (test_rdata),
    .engine_req        (engine_req),
    .engine_write      (engine_write),
    .engine_addr       (engine_addr),
    .engine_wdata      (engine_wdata),
    .engine_ack        (engine_ack),
    .engine_error      (engine_error),
    .engine_rdata      (engine_rdata),
    .core_req          (core_req),
    .core_write        (core_write),
    .core_addr         (core_addr),
    .core_wdata        (core_wdata),
    .core_ack          (core_ack),
    .core_error        (core_error),
    .core_rdata        (core_rdata),
    .rx_event_gray     (rx_event_gray),
    .clock_lost        (clock_lost),
    .clock_lost_event  (clock_lost_event),
    .response_sent     (response_sent),
    .response_dropped  (response_dropped),
    .pll_locked        (pll_locked),
    .core_held         (core_held),
    .sdram_held        (sdram_held),
    .pll_alarm         (pll_alarm),
    .mdio_command_valid(mdio_command_valid),
    .mdio_command      (mdio_command),
    .mdio_status_clear (mdio_status_clear),
    .mdio_status       (mdio_status),
    .port_mac          (port_mac),
    .port_mac_cross    (port_mac_cross),
    .port_mac_valid    (port_mac_valid)
  );

endmodule
