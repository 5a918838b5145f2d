// Register bus through the chip top: reads, writes, errors around resets and PLL loss.
`timescale 1ps / 1ps
module tb_chip_registers;

  // CLOCKS
  logic clk_core = 1'b0, clk_sdram = 1'b0, clk_radio_rx = 1'b0, clk_radio_tx = 1'b0;
  logic clk_fh_rx = 1'b0, clk_fh_tx = 1'b0, clk_eth_tx = 1'b0, clk_eth_rx = 1'b0;

  always #10173 clk_core = ~clk_core;
  always #5086 clk_sdram = ~clk_sdram;
  always #3333 clk_radio_rx = ~clk_radio_rx;
  always #3334 clk_radio_tx = ~clk_radio_tx;
  always #3332 clk_fh_rx = ~clk_fh_rx;
  always #3335 clk_fh_tx = ~clk_fh_tx;
  always #4000 clk_eth_tx = ~clk_eth_tx;
  always #4001 clk_eth_rx = ~clk_eth_rx;

  // DUT
  logic        por_n = 1'b0, rst_core_req_n = 1'b1, rst_mgmt_req_n = 1'b1, core_pll_locked = 1'b0;
  logic        reg_req = 1'b0, reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack, reg_error;
  logic [31:0] reg_rdata;
  logic [3:0]  alarm;
  logic        clk_mgmt;
  logic [43:0] radio_tx_word;
  logic [23:0] fh_tx_word;

  fhc_chip_top dut (
    .clk_core, .clk_sdram, .clk_radio_rx, .clk_radio_tx, .clk_fh_rx, .clk_fh_tx,
    .clk_eth_tx, .clk_eth_rx, .clk_mgmt_fpga(1'b0),
    .por_n, .rst_core_req_n, .rst_sdram_req_n(1'b1), .rst_radio_rx_req_n(1'b1),
    .rst_radio_tx_req_n(1'b1), .rst_fh_rx_req_n(1'b1), .rst_fh_tx_req_n(1'b1),
    .rst_eth_tx_req_n(1'b1), .rst_eth_rx_req_n(1'b1), .rst_mgmt_req_n,
    .core_pll_locked,
    .radio_rx_word(44'd0), .radio_tx_word, .fh_rx_word(24'd0), .fh_tx_word,
    .eth_rxd(8'h00), .eth_rx_ctl(2'b00), .eth_txd(), .eth_tx_ctl(), .mdc(), .mdio_out(), .mdio_oe(),
    .mdio_in(1'b1),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_error, .reg_rdata,
    .alarm, .clk_mgmt_out(clk_mgmt)
  );

  // MASTER
  int acks = 0;
  always @(posedge clk_mgmt) acks += int'(reg_ack);

  int failures = 0;

  task automatic expect_equal(string what, longint got, longint want);
    if (got != want) begin
      $display("%s: %0h, expected %0h", what, got, want);
      failures++;
    end
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic error, output logic [31:0] value);
    int waited;
    @(negedge clk_mgmt);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk_mgmt);
      waited++;
    end while (!reg_ack && waited < 2000);
    error = reg_error;
    value = reg_rdata;
    if (!reg_ack) begin
      $display("access to %h never ended", address);
      failures++;
    end
    @(negedge clk_mgmt);
    reg_req = 1'b0;
  endtask

  task automatic read_expect(string what, logic [11:0] address, logic [31:0] want);
    logic error;
    logic [31:0] value;
    access(1'b0, address, 32'd0, error, value);
    expect_equal({what, " error"}, error, 0);
    expect_equal(what, value, want);
  endtask

  task automatic expect_error(string what, logic write, logic [11:0] address);
    logic error;
    logic [31:0] value;
    access(write, address, 32'd1, error, value);
    expect_equal({what, " ends with an error"}, error, 1);
  endtask

  initial begin
    logic error;
    logic [31:0] value;
    int acks_before;

    // POWER-UP BEFORE THE FIRST LOCK
    #100000 por_n = 1'b1;
    repeat (20) @(posedge clk_mgmt);
    expect_equal("PLL alarm output before the first lock", alarm[2], 0);
    core_pll_locked = 1'b1;
    repeat (20) @(posedge clk_core);
    read_expect("ALARM after the first lock", 12'h044, 32'h0);

    // NORMAL ACCESS
    read_expect("ID", 12'h000, 32'h46484301);
    access(1'b1, 12'h004, 32'h1, error, value);
    expect_equal("CONTROL write error", error, 0);
    read_expect("CONTROL", 12'h004, 32'h1);
    read_expect("LAUNCH_OFFSET default", 12'h008, 32);
    read_expect("unmapped address", 12'h7F0, 0);

    // CORE HELD IN RESET
    rst_core_req_n = 1'b0;
    repeat (4) @(posedge clk_core);
    expect_error("access while core is in reset", 1'b0, 12'h000);

    // first access as the reset request ends: it ends once, either way
    acks_before = acks;
    fork
      begin
        @(negedge clk_mgmt);
        rst_core_req_n = 1'b1;
      end
      access(1'b0, 12'h000, 32'd0, error, value);
    join
    expect_equal("one acknowledge for the access at reset release", acks - acks_before, 1);
    if (!error)
      expect_equal("ID at reset release", value, 32'h46484301);
    repeat (10) @(posedge clk_core);
    read_expect("CONTROL after core reset", 12'h004, 32'h0);

    // CORE RESET DURING AN ACCESS
    // A one-cycle core reset request lands while the access is outstanding.
    acks_before = acks;
    fork
      access(1'b0, 12'h000, 32'd0, error, value);
      begin
        @(posedge reg_req);
        @(posedge clk_core);
        rst_core_req_n = 1'b0;
        @(posedge clk_core);
        rst_core_req_n = 1'b1;
      end
    join
    repeat (40) @(posedge clk_mgmt);
    expect_equal("one acknowledge for the access cut by a core reset", acks - acks_before, 1);
    expect_equal("access cut by a core reset", error, 1);
    read_expect("ID after the cut access", 12'h000, 32'h46484301);

    // FIRST ACCESS AFTER A MGMT RESET
    // The request is raised in the first mgmt cycle after the reset request ends and must
    // be served, since the core is running.
    @(negedge clk_mgmt);
    rst_mgmt_req_n = 1'b0;
    repeat (3) @(negedge clk_mgmt);
    rst_mgmt_req_n = 1'b1;
    read_expect("ID right after a mgmt reset", 12'h000, 32'h46484301);

    // PLL LOSS
    core_pll_locked = 1'b0;
    repeat (10) @(posedge clk_mgmt);
    expect_equal("PLL alarm output", alarm[2], 1);
    expect_error("access while the PLL is unlocked", 1'b0, 12'h044);
    core_pll_locked = 1'b1;
    repeat (20) @(posedge clk_core);
    read_expect("ALARM keeps the unlock", 12'h044, 32'h4);
    access(1'b1, 12'h044, 32'h4, error, value);
    expect_equal("ALARM clear error", error, 0);
    read_expect("ALARM cleared", 12'h044, 32'h0);
    expect_equal("PLL alarm output cleared", alarm[2], 0);

    if (failures == 0)
      $display("PASS tb_chip_registers");
    else
      $display("FAIL tb_chip_registers: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL tb_chip_registers: time-out");
    $finish;
  end

endmodule
