// SDRAM pad cells and board trace between the chip's single-edge SDRAM ports and the SDRAM pins.
`timescale 1ns / 1fs
module tb_sdram_pads (
  input  logic        clk_sdram,

  // Chip side
  input  logic        sdram_cke,
  input  logic        sdram_cs_n,
  input  logic        sdram_ras_n,
  input  logic        sdram_cas_n,
  input  logic        sdram_we_n,
  input  logic [1:0]  sdram_ba,
  input  logic [11:0] sdram_addr,
  input  logic [3:0]  sdram_dqm,
  input  logic [31:0] sdram_dq_out,
  input  logic        sdram_dq_oe,
  output logic [31:0] sdram_dq_in,

  // SDRAM side
  output logic        pin_clk,
  output logic        pin_cke,
  output logic        pin_cs_n,
  output logic        pin_ras_n,
  output logic        pin_cas_n,
  output logic        pin_we_n,
  output logic [1:0]  pin_ba,
  output logic [11:0] pin_addr,
  output logic [3:0]  pin_dqm,
  inout  wire  [31:0] pin_dq,
  output logic        pin_dq_oe
);

  // Pad and board figures of the pin plan (assumed)
  localparam realtime OUTPUT_DELAY = 4.0;
  localparam realtime BOARD_DELAY = 1.0;
  localparam realtime INPUT_DELAY = 1.0;

  // OUTPUT REGISTERS
  logic [3:0]  pad_command = 4'b1111;
  logic        pad_cke = 1'b0, pad_dq_oe = 1'b0;
  logic [1:0]  pad_ba = '0;
  logic [11:0] pad_addr = '0;
  logic [3:0]  pad_dqm = '1;
  logic [31:0] pad_dq_out = '0;

  always @(posedge clk_sdram) begin
    pad_command <= {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    pad_cke     <= sdram_cke;
    pad_ba      <= sdram_ba;
    pad_addr    <= sdram_addr;
    pad_dqm     <= sdram_dqm;
    pad_dq_out  <= sdram_dq_out;
    pad_dq_oe   <= sdram_dq_oe;
  end

  // PINS
  // sdram_clk is clk_sdram inverted through the same output path as the other pins.
  logic [3:0]  pin_command = 4'b1111;
  logic [31:0] pin_dq_out = '0;

  initial begin
    pin_clk = 1'b0;
    pin_cke = 1'b0;
    pin_ba = '0;
    pin_addr = '0;
    pin_dqm = '1;
    pin_dq_oe = 1'b0;
  end

  always @(clk_sdram) pin_clk <= #(OUTPUT_DELAY + BOARD_DELAY) !clk_sdram;
  always @(pad_command) pin_command <= #(OUTPUT_DELAY + BOARD_DELAY) pad_command;
  always @(pad_cke) pin_cke <= #(OUTPUT_DELAY + BOARD_DELAY) pad_cke;
  always @(pad_ba) pin_ba <= #(OUTPUT_DELAY + BOARD_DELAY) pad_ba;
  always @(pad_addr) pin_addr <= #(OUTPUT_DELAY + BOARD_DELAY) pad_addr;
  always @(pad_dqm) pin_dqm <= #(OUTPUT_DELAY + BOARD_DELAY) pad_dqm;
  always @(pad_dq_out) pin_dq_out <= #(OUTPUT_DELAY + BOARD_DELAY) pad_dq_out;
  always @(pad_dq_oe) pin_dq_oe <= #(OUTPUT_DELAY + BOARD_DELAY) pad_dq_oe;

  assign {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} = pin_command;
  assign pin_dq = pin_dq_oe ? pin_dq_out : 32'bz;

  // READ DATA
  // Board and input delay, the input register and its presentation stage
  logic [31:0] dq_at_register = '0, input_register = '0;

  initial sdram_dq_in = '0;

  always @(pin_dq) dq_at_register <= #(BOARD_DELAY + INPUT_DELAY) pin_dq;

  always @(posedge clk_sdram) begin
    input_register <= dq_at_register;
    sdram_dq_in    <= input_register;
  end

endmodule
