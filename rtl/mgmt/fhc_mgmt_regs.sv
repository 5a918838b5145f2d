// Register bus arbiter between the two masters, and the mgmt-domain registers.
module fhc_mgmt_regs
  import fhc_mgmt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_rst_n,       // RX event crossing reset in mgmt

  // TEST ACCESS PORT
  input  logic        test_req,
  input  logic        test_write,
  input  logic [11:0] test_addr,
  input  logic [31:0] test_wdata,
  output logic        test_ack,
  output logic        test_error,
  output logic [31:0] test_rdata,

  // ACCESS ENGINE
  input  logic        engine_req,
  input  logic        engine_write,
  input  logic [11:0] engine_addr,
  input  logic [31:0] engine_wdata,
  output logic        engine_ack,
  output logic        engine_error,
  output logic [31:0] engine_rdata,

  // CORE REGISTERS THROUGH THE HANDSHAKE
  output logic        core_req,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic        core_error,
  input  logic [31:0] core_rdata,

  // EVENTS AND STATUS
  input  logic [3*RX_EVENTS-1:0] rx_event_gray,
  input  logic        clock_lost,
  input  logic        clock_lost_event,
  input  logic        response_sent,
  input  logic        response_dropped,
  input  logic        pll_locked,        // synchronized
  input  logic        core_held,         // synchronized
  input  logic        sdram_held,        // synchronized
  output logic        pll_alarm,         // ALARM bit 2

  // MDIO
  output logic        mdio_command_valid,
  output logic [26:0] mdio_command,
  output logic        mdio_status_clear,
  input  logic [31:0] mdio_status,

  // PORT MAC ADDRESS
  output logic [47:0] port_mac,          // for responses, as written
  output logic [47:0] port_mac_cross,    // toward eth_rx, static while port_mac_valid
  output logic        port_mac_valid
);

  // ARBITER
  // On a tie the master that did not have the previous access goes first.
  logic        granted;
  logic        grant_engine;
  logic        last_engine;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        local_access;
  logic        local_ack;
  logic        access_ack;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        choose_engine;

  assign choose_engine = engine_req && (!test_req || !last_engine);
  assign local_access  = access_addr[11:8] == 4'h3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted      <= 1'b0;
      grant_engine <= 1'b0;
      last_engine  <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else if (!granted) begin
      if (test_req || engine_req) begin
        granted      <= 1'b1;
        grant_engine <= choose_engine;
        last_engine  <= choose_engine;
        access_write <= choose_engine ? engine_write : test_write;
        access_addr  <= choose_engine ? engine_addr  : test_addr;
        access_wdata <= choose_engine ? engine_wdata : test_wdata;
      end
    end else if (access_ack) begin
      granted <= 1'b0;
    end
  end

  assign core_req   = granted && !local_access;
  assign core_write = access_write;
  assign core_addr  = access_addr;
  assign core_wdata = access_wdata;

  // ALARM bit 2 is kept here, because the core registers are held while the PLL is unlocked.
  logic alarm_address;
  logic pll_locked_once;
  logic pll_unlock_seen;

  assign alarm_address = access_addr[11:2] == 10'h011;
  assign access_ack    = granted && (local_access ? local_ack : core_ack);
  assign access_error  = !local_access && core_error;

  logic [31:0] local_rdata;

  assign access_rdata = local_access ? local_rdata
                      : core_rdata | ((alarm_address && !access_write && !core_error)
                                      ? {29'd0, pll_unlock_seen, 2'd0} : 32'd0);

  assign test_ack     = access_ack && !grant_engine;
  assign test_error   = access_error;
  assign test_rdata   = access_rdata;
  assign engine_ack   = access_ack && grant_engine;
  assign engine_error = access_error;
  assign engine_rdata = access_rdata;

  // LOCAL ACCESS
  logic       local_write;
  logic [5:0] local_word;

  assign local_word  = access_addr[7:2];
  assign local_write = granted && local_access && !local_ack && access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      local_ack <= 1'b0;
    else
      local_ack <= granted && local_access && !local_ack;
  end

  // PLL LOCK
  logic mgmt_alarm_write;

  assign mgmt_alarm_write = local_write && local_word == 6'h0F;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pll_locked_once <= 1'b0;
    else if (pll_locked)
      pll_locked_once <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pll_unlock_seen <= 1'b0;
    else if (pll_locked_once && !pll_locked)
      pll_unlock_seen <= 1'b1;
    else if ((access_ack && !access_error && access_write && !local_access && alarm_address
              && access_wdata[2]) || (mgmt_alarm_write && access_wdata[0]))
      pll_unlock_seen <= 1'b0;
  end

  assign pll_alarm = pll_unlock_seen || (pll_locked_once && !pll_locked);

  // RXC ALARM
  logic rxc_lost_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rxc_lost_seen <= 1'b0;
    else if (clock_lost_event)
      rxc_lost_seen <= 1'b1;
    else if (mgmt_alarm_write && access_wdata[1])
      rxc_lost_seen <= 1'b0;
  end

  // PORT MAC ADDRESS
  // The copy toward eth_rx changes only while the valid flag has been low for long
  // enough to reach the receiver through its two flops. The copy has no reset, because a
  // reset would change it while the receiver may still see the flag high. The receiver
  // takes the default from the queue reset instead.
  logic [2:0] mac_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_mac       <= MGMT_MAC_DEFAULT;
      mac_hold       <= 3'd7;
      port_mac_valid <= 1'b0;
    end else begin
      if (local_write && local_word == 6'h00)
        port_mac[47:32] <= access_wdata[15:0];
      if (local_write && local_word == 6'h01)
        port_mac[31:0] <= access_wdata;
      if (local_write && local_word <= 6'h01)
        mac_hold <= 3'd7;
      else if (mac_hold != 3'd0)
        mac_hold <= mac_hold - 1'b1;

      // The flag is a flop, so the receiver synchronizes a flop output and not a decode.
      port_mac_valid <= !(local_write && local_word <= 6'h01) && mac_hold <= 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (mac_hold == 3'd3)
      port_mac_cross <= port_mac;
  end


  // MDIO
  assign mdio_command_valid = local_write && local_word == 6'h02;
  assign mdio_command       = access_wdata[26:0];
  assign mdio_status_clear  = local_write && local_word == 6'h03;

  // RX EVENT COUNTS
  logic [3*RX_EVENTS-1:0] event_sync;
  logic [3*RX_EVENTS-1:0] event_seen;
  logic [1:0]             rx_increment [RX_EVENTS];

  fhc_sync_2ff #(.WIDTH(3 * RX_EVENTS)) event_synchronizer (
    .clk(clk), .rst_n(event_rst_n), .d(rx_event_gray), .q(event_sync)
  );

  always_ff @(posedge clk or negedge event_rst_n) begin
    if (!event_rst_n)
      event_seen <= '0;
    else
      event_seen <= event_sync;
  end

  for (genvar i = 0; i < RX_EVENTS; i++) begin : g_rx_increment
    assign rx_increment[i] = 2'(binary3(event_sync[3*i +: 3]) - binary3(event_seen[3*i +: 3]));
  end

  // COUNTERS
  // MAC_RX_FRAMES to MAC_TX_DROP at 0x310 to 0x334, in register order.
  localparam int COUNTERS = 10;

  logic [1:0]  increment [COUNTERS];
  logic [31:0] counter [COUNTERS];

  always_comb begin
    increment[0] = rx_increment[EVENT_FRAMES];
    increment[1] = rx_increment[EVENT_FCS_ERROR];
    increment[2] = rx_increment[EVENT_RUNT];
    increment[3] = rx_increment[EVENT_OVERSIZE];
    increment[4] = rx_increment[EVENT_SYMBOL_ERROR];
    increment[5] = rx_increment[EVENT_UNKNOWN_TYPE];
    increment[6] = rx_increment[EVENT_DROP];
    increment[7] = {1'b0, clock_lost_event};
    increment[8] = {1'b0, response_sent};
    increment[9] = {1'b0, response_dropped};
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [32:0] sum;
    assign sum = {1'b0, counter[c]} + 33'(increment[c]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        counter[c] <= '0;
      else if (local_write && local_word == 6'(c + 4))
        counter[c] <= 32'(increment[c]);
      else if (sum[32])
        counter[c] <= '1;
      else
        counter[c] <= sum[31:0];
    end
  end

  // READ DATA
  always_comb begin
    local_rdata = '0;
    case (local_word)
      6'h00: local_rdata = {16'd0, port_mac[47:32]};
      6'h01: local_rdata = port_mac[31:0];
      6'h03: local_rdata = mdio_status;
      6'h0E: local_rdata = {28'd0, !clock_lost, sdram_held, core_held, pll_locked};
      6'h0F: local_rdata = {30'd0, rxc_lost_seen, pll_unlock_seen};
      default:
        if (local_word >= 6'h04 && local_word < 6'h04 + 6'(COUNTERS))
          local_rdata = counter[local_word[3:0] - 4'h4];
    endcase
  end

endmodule
