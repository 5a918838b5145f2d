// Behavioral model of the ECP5 primary clock buffer with enable.
`timescale 1ns/1ps
/* verilator lint_off LATCH */
/* verilator lint_off PROCASSINIT */

module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    // Enable is taken only while the clock is low, so the output never has a runt pulse
    reg enable_latched = 1'b0;

    always @(CLKI or CE)
        if (!CLKI)
            enable_latched = CE;

    assign CLKO = CLKI & enable_latched;

endmodule

/* verilator lint_on LATCH */
/* verilator lint_on PROCASSINIT */
