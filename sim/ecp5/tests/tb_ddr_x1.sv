// Self-checking testbench of the ODDRX1F and IDDRX1F models: the edges each input is taken on.
`timescale 1ns/1ps

module tb_ddr_x1;

    integer errors = 0;

    reg clock = 1'b0;
    reg d0 = 1'b0, d1 = 1'b0, data = 1'b0;
    wire q, q0, q1;

    always #5.0 clock = !clock;

    ODDRX1F out (.SCLK(clock), .RST(1'b0), .D0(d0), .D1(d1), .Q(q));
    IDDRX1F in (.D(data), .SCLK(clock), .RST(1'b0), .Q0(q0), .Q1(q1));

    // Inputs change 1 ns after each rising edge, as from a flop on the same clock
    integer seed = 11;
    reg [1:0] taken [0:63];
    reg [1:0] sampled [0:63];
    integer n, m;

    initial begin
        for (m = 0; m < 64; m = m + 1) begin
            @(posedge clock);
            taken[m] = {d1, d0};
            #1.0;
            d0 = $urandom(seed) % 2;
            d1 = $urandom(seed) % 2;
        end
    end

    // ODDRX1F: after rising edge n the output is D0 as it was at edge n, and after the
    // falling edge it is D1 as it was at edge n
    initial begin
        @(posedge clock);
        for (n = 1; n < 63; n = n + 1) begin
            @(posedge clock);
            #2.0;
            if (q !== taken[n][0]) begin
                $display("FAIL ODDRX1F high phase %0d sends %b, D0 at its rising edge was %b", n, q, taken[n][0]);
                errors = errors + 1;
            end
            @(negedge clock);
            #2.0;
            if (q !== taken[n][1]) begin
                $display("FAIL ODDRX1F low phase %0d sends %b, D1 at its rising edge was %b", n, q, taken[n][1]);
                errors = errors + 1;
            end
        end
    end

    // IDDRX1F: the samples of one period appear together at the next rising edge
    integer k, p;

    initial begin
        for (p = 0; p < 64; p = p + 1) begin
            #3.0 data = $urandom(seed) % 2;
            #2.0 sampled[p][0] = data;
            #3.0 data = $urandom(seed) % 2;
            #2.0 sampled[p][1] = data;
        end
    end

    initial begin
        #20.0;
        for (k = 2; k < 60; k = k + 1) begin
            @(posedge clock);
            #1.0;
            if ({q1, q0} !== sampled[k - 1]) begin
                $display("FAIL IDDRX1F gives %b%b after edge %0d, the samples of period %0d were %b", q1, q0, k,
                         k - 1, sampled[k - 1]);
                errors = errors + 1;
            end
        end
        if (errors == 0) $display("PASS");
        $finish;
    end

endmodule
