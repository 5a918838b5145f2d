// Behavioral model of the ECP5 2:1 output register.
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

  // Both inputs are taken at the rising edge, and D1 waits in a second register for the
  // falling edge, so an input that changes after the rising edge goes out one cycle later.
  reg d1_held = 1'b0;

  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST) begin
      Q <= 1'b0;
      d1_held <= 1'b0;
    end else if (SCLK) begin
      Q <= D0;
      d1_held <= D1;
    end else begin
      Q <= d1_held;
    end

endmodule
