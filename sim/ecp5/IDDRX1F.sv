// Behavioral model of the ECP5 1:2 input register, for the RGMII receive path.
`timescale 1ns/1ps

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0 = 1'b0,  // sampled at the earlier rising edge
  output reg  Q1 = 1'b0   // sampled at the falling edge after it
);

  reg rise_sample = 1'b0;
  reg fall_sample = 1'b0;

  // Both samples of one SCLK period appear together at the next rising edge.
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_sample <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_sample;
      Q1 <= fall_sample;
      rise_sample <= D;
    end

  always @(negedge SCLK or posedge RST)
    if (RST)
      fall_sample <= 1'b0;
    else
      fall_sample <= D;

endmodule
