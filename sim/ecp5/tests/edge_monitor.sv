// Rising-edge times and counts of one clock, for the primitive testbenches.
`timescale 1ns/1ps

module edge_monitor (
    input wire clock
);

    real last_rise = -1.0;
    real previous_rise = -1.0;
    integer rises = 0;

    always @(posedge clock) begin
        previous_rise = last_rise;
        last_rise = $realtime;
        rises = rises + 1;
    end

endmodule
