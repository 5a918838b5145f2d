// Behavioral model of the ECP5 4:1 input gearing cell (ECLK = 2 x SCLK).
`timescale 1ns/1ps
/* verilator lint_off PROCASSINIT */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off UNUSEDPARAM */

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q0 = 1'b0,  // first received bit of the word
    output reg  Q1 = 1'b0,
    output reg  Q2 = 1'b0,
    output reg  Q3 = 1'b0   // last received bit of the word
);

    // BIT HISTORY AND SCLK PHASE
    reg [4:0] history = 5'b0;  // newest bit at 0
    reg sclk_seen = 1'b0;

    // SCLK is sampled on the falling ECLK edge, half an ECLK period away from its own edges.
    // A rising SCLK found there means the ECLK edge just before was the word boundary.
    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            history <= 5'b0;
            sclk_seen <= 1'b0;
            {Q3, Q2, Q1, Q0} <= 4'b0;
        end else if (ECLK) begin
            history <= {history[3:0], D};
        end else begin
            if (SCLK && !sclk_seen) begin
                Q0 <= history[4];
                Q1 <= history[3];
                Q2 <= history[2];
                Q3 <= history[1];
            end
            sclk_seen <= SCLK;
            history <= {history[3:0], D};
        end
    end

    // Word slip is done by CLKDIVF ALIGNWD (two bits) and in the fabric (one bit)
    always @(posedge ALIGNWD)
        if (!RST)
            $error("IDDRX2F %m: ALIGNWD is not modeled, tie it low");

endmodule

/* verilator lint_on PROCASSINIT */
/* verilator lint_on SYNCASYNCNET */
/* verilator lint_on UNUSEDPARAM */
