// Behavioral model of the ECP5 edge clock synchronizer and stop.
`timescale 1ns/1ps
/* verilator lint_off PROCASSINIT */

module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    // STOP is sampled on the falling edge, so the edge clock stops and restarts in its low phase
    reg running = 1'b0;

    always @(negedge ECLKI)
        running <= !STOP;

    assign ECLKO = ECLKI & running;

endmodule

/* verilator lint_on PROCASSINIT */
