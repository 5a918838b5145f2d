// The EHXPLLL model must refuse a VCO above 800 MHz: no LOCK and no output.
`timescale 1ns/1ps

module tb_pll_range;

    reg osc = 1'b0;
    wire clock, lock;
    integer rises = 0;

    always #20.0 osc = !osc;

    // 25 MHz x 40 = 1000 MHz VCO
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(40), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(1), .CLKOP_CPHASE(0)
    ) pll (
        .CLKI(osc), .CLKFB(clock), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clock), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    always @(posedge clock) rises = rises + 1;

    initial begin
        #20000.0;
        if (lock || rises) begin
            $display("TB_PLL_RANGE FAIL: LOCK %b, %0d output edges", lock, rises);
            $fatal(1, "tb_pll_range failed");
        end
        $display("TB_PLL_RANGE PASS");
        $finish;
    end

endmodule
