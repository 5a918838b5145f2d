// Behavioral model of the ECP5 2:1 output register, for the RGMII transmit clock.
`timescale 1ns/1ps

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,  // sent while SCLK is high
  input  wire D1,  // sent while SCLK is low
  output reg  Q = 1'b0
);

  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST)
      Q <= 1'b0;
    else
      Q <= SCLK ? D0 : D1;

endmodule
