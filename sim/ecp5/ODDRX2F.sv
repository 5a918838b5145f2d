// Behavioral model of the ECP5 4:1 output gearing cell (ECLK = 2 x SCLK).
`timescale 1ns/1ps
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */

module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D0,  // first transmitted bit of the word
    input  wire D1,
    input  wire D2,
    input  wire D3,  // last transmitted bit of the word
    output reg  Q = 1'b0
);

    reg [3:0] word = 4'b0;
    reg [3:0] next_word = 4'b0;
    reg [1:0] index = 2'd0;  // bit sent on the next ECLK edge
    reg pending = 1'b0;
    reg sclk_seen = 1'b0;

    // The word is taken on the falling ECLK edge after the SCLK rising edge, where D is
    // stable, and D0 leaves on the next rising ECLK edge (the SCLK falling edge).
    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            word <= 4'b0;
            next_word <= 4'b0;
            index <= 2'd0;
            pending <= 1'b0;
            sclk_seen <= 1'b0;
            Q <= 1'b0;
        end else if (ECLK && pending) begin
            word <= next_word;
            Q <= next_word[0];
            index <= 2'd1;
            pending <= 1'b0;
        end else begin
            Q <= word[index];
            index <= index + 2'd1;
            if (!ECLK) begin
                if (SCLK && !sclk_seen) begin
                    next_word <= {D3, D2, D1, D0};
                    pending <= 1'b1;
                end
                sclk_seen <= SCLK;
            end
        end
    end

endmodule

/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
