// Behavioral model of the ECP5 fixed input delay.
`timescale 1ns/1ps

module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);

    wire unused_flag;

    DELAYF #(
        .DEL_MODE(DEL_MODE),
        .DEL_VALUE(DEL_VALUE)
    ) fixed_delay (
        .A(A),
        .LOADN(1'b1),
        .MOVE(1'b0),
        .DIRECTION(1'b0),
        .Z(Z),
        .CFLAG(unused_flag)
    );

endmodule
