// Behavioral model of the ECP5 input delay with dynamic adjustment.
`timescale 1ns/1ps
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */

`ifndef ECP5_DELAY_STEP_PS
`define ECP5_DELAY_STEP_PS 25
`endif

module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,  // 0 adds a step, 1 removes one
    output reg  Z = 1'b0,
    output wire CFLAG
);

    localparam integer LAST_TAP = 127;

    initial begin
        if (DEL_MODE != "USER_DEFINED")
            $fatal(1, "DELAYF %m: DEL_MODE %s is not modeled", DEL_MODE);
        if (DEL_VALUE < 0 || DEL_VALUE > LAST_TAP)
            $fatal(1, "DELAYF %m: DEL_VALUE %0d out of 0 to %0d", DEL_VALUE, LAST_TAP);
    end

    // TAP CONTROL
    integer tap = DEL_VALUE;

    always @(negedge LOADN or posedge MOVE) begin
        if (!LOADN)
            tap <= DEL_VALUE;
        else if (!DIRECTION && tap < LAST_TAP)
            tap <= tap + 1;
        else if (DIRECTION && tap > 0)
            tap <= tap - 1;
    end

    assign CFLAG = DIRECTION ? (tap == 0) : (tap == LAST_TAP);

    // TRANSPORT DELAY
    // Every edge is kept, so a pulse shorter than the delay still comes through.
    function automatic real delay_ns();
        delay_ns = tap * `ECP5_DELAY_STEP_PS / 1000.0;
    endfunction

`ifdef VERILATOR
    always @(A) begin
        automatic logic value = A;
        automatic real wait_ns = delay_ns();
        fork
            begin
                #(wait_ns);
                Z = value;
            end
        join_none
    end
`else
    always @(A)
        Z <= #(delay_ns()) A;
`endif

endmodule

/* verilator lint_on PROCASSINIT */
/* verilator lint_on ZERODLY */
