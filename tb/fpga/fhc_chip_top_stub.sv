// Stand-in for the chip top with its ports and idle-sending TX link halves only.
module fhc_chip_top (
  input  logic        clk_core,
  input  logic        clk_sdram,
  input  logic        clk_radio_rx,
  input  logic        clk_radio_tx,
  input  logic        clk_fh_rx,
  input  logic        clk_fh_tx,
  input  logic        clk_eth_tx,
  input  logic        clk_eth_rx,
  input  logic        clk_mgmt_fpga,
  input  logic        por_n,
  input  logic        rst_core_req_n,
  input  logic        rst_sdram_req_n,
  input  logic        rst_radio_rx_req_n,
  input  logic        rst_radio_tx_req_n,
  input  logic        rst_fh_rx_req_n,
  input  logic        rst_fh_tx_req_n,
  input  logic        rst_eth_tx_req_n,
  input  logic        rst_eth_rx_req_n,
  input  logic        rst_mgmt_req_n,
  input  logic        core_pll_locked,
  input  logic [43:0] radio_rx_word,
  output logic [43:0] radio_tx_word,
  input  logic [23:0] fh_rx_word,
  output logic [23:0] fh_tx_word,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_addr,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in,
  input  logic [7:0]  eth_rxd,
  input  logic [1:0]  eth_rx_ctl,
  output logic [7:0]  eth_txd,
  output logic [1:0]  eth_tx_ctl,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,
  output logic [3:0]  alarm,
  output logic        clk_mgmt_out
);

  assign clk_mgmt_out = clk_mgmt_fpga;
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = 5'b01111;
  assign sdram_ba     = '0;
  assign sdram_addr   = '0;
  assign sdram_dqm    = '1;
  assign sdram_dq_out = '0;
  assign sdram_dq_oe  = 1'b0;
  assign reg_ack      = 1'b0;
  assign reg_error    = 1'b0;
  assign reg_rdata    = '0;
  assign eth_txd      = '0;
  assign eth_tx_ctl   = '0;
  assign mdc          = 1'b0;
  assign mdio_out     = 1'b1;
  assign mdio_oe      = 1'b0;

  // RESET SYNCHRONIZERS
  logic [1:0] radio_tx_stage;
  logic [1:0] fh_tx_stage;
  logic [1:0] mgmt_stage;

  always_ff @(posedge clk_radio_tx or negedge rst_radio_tx_req_n)
    if (!rst_radio_tx_req_n) radio_tx_stage <= '0;
    else                     radio_tx_stage <= {radio_tx_stage[0], 1'b1};

  always_ff @(posedge clk_fh_tx or negedge rst_fh_tx_req_n)
    if (!rst_fh_tx_req_n) fh_tx_stage <= '0;
    else                  fh_tx_stage <= {fh_tx_stage[0], 1'b1};

  always_ff @(posedge clk_mgmt_fpga or negedge rst_mgmt_req_n)
    if (!rst_mgmt_req_n) mgmt_stage <= '0;
    else                 mgmt_stage <= {mgmt_stage[0], 1'b1};

  // IDLE WORDS
  logic [1:0] radio_tx_count;
  logic [1:0] fh_tx_count;

  always_ff @(posedge clk_radio_tx or negedge radio_tx_stage[1])
    if (!radio_tx_stage[1]) begin
      radio_tx_count <= '0;
      radio_tx_word  <= '0;
    end else begin
      radio_tx_count <= radio_tx_count + 1'b1;
      radio_tx_word  <= radio_tx_count == 0 ? '1 : '0;
    end

  always_ff @(posedge clk_fh_tx or negedge fh_tx_stage[1])
    if (!fh_tx_stage[1]) begin
      fh_tx_count <= '0;
      fh_tx_word  <= '0;
    end else begin
      fh_tx_count <= fh_tx_count + 1'b1;
      fh_tx_word  <= fh_tx_count == 0 ? '1 : '0;
    end

  // ALARMS
  // The RX words reach the two low alarm bits, so that synthesis keeps the receive gearing.
  logic [1:0] lock_sync;
  logic       radio_rx_parity;
  logic       fh_rx_parity;

  always_ff @(posedge clk_radio_rx)
    radio_rx_parity <= ^radio_rx_word;

  always_ff @(posedge clk_fh_rx)
    fh_rx_parity <= ^fh_rx_word;

  always_ff @(posedge clk_mgmt_fpga or negedge mgmt_stage[1])
    if (!mgmt_stage[1]) begin
      lock_sync <= '0;
      alarm     <= '0;
    end else begin
      lock_sync <= {lock_sync[0], core_pll_locked};
      alarm     <= {1'b0, !lock_sync[1], fh_rx_parity, radio_rx_parity};
    end

endmodule
