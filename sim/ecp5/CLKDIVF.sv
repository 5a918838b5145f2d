// Behavioral model of the ECP5 edge clock divider, divide by two only.
`timescale 1ns/1ps
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output wire CDIVX
);

    initial
        if (DIV != "2.0")
            $fatal(1, "CLKDIVF %m: DIV %s is not modeled", DIV);

    // The divided clock toggles with a blocking assignment, so flops on CDIVX and on CLKI
    // see the same edge in the same time step and neither samples the other's new value.
    reg divided = 1'b0;
    reg slip = 1'b0;

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            divided = 1'b0;
            slip = 1'b0;
        end else if (slip) begin
            slip = 1'b0;
        end else begin
            divided = !divided;
            slip = ALIGNWD && !divided;
        end
    end

    assign CDIVX = divided;

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
