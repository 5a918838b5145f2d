// Self-checking testbench of the EHXPLLL model with the four project settings.
`timescale 1ns/1ps

module tb_ehxplll;

    integer errors = 0;

    task automatic expect_near(input string what, input real value, input real target, input real tolerance);
        if (value < target - tolerance || value > target + tolerance) begin
            $display("FAIL %s: %0.4f, expected %0.4f", what, value, target);
            errors = errors + 1;
        end else begin
            $display("ok   %s: %0.4f", what, value);
        end
    endtask

    // INPUT CLOCKS
    // Periods in whole picoseconds: 25 MHz is 40 ns, 30.72 MHz is 32.552 ns.
    reg osc = 1'b0;
    reg reference = 1'b0;
    reg osc_running = 1'b1;
    reg pll_reset = 1'b0;

    always begin
        #20.0;
        osc = osc_running ? !osc : 1'b0;
    end

    always begin
        #16.276;
        reference = !reference;
    end

    // PLL LRC: ETH_TX, TXC AT 90 DEGREES, MGMT
    wire eth_tx, eth_txc, mgmt, eth_lock;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(8), .CLKOS2_CPHASE(7), .CLKOS2_FPHASE(0)
    ) pll_lrc (
        .CLKI(osc), .CLKFB(eth_tx), .RST(pll_reset), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(eth_tx), .CLKOS(eth_txc), .CLKOS2(mgmt), .CLKOS3(), .LOCK(eth_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // PLL ULC: CORE AND SDRAM
    wire core, sdram, core_lock;

    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(8), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(12), .CLKOP_CPHASE(11), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0)
    ) pll_ulc (
        .CLKI(reference), .CLKFB(core), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(core), .CLKOS(sdram), .CLKOS2(), .CLKOS3(), .LOCK(core_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // PLL LLC AND URC: LINK EDGE CLOCK
    wire link_eclk, link_lock;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
    ) pll_llc (
        .CLKI(osc), .CLKFB(link_eclk), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(link_eclk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(link_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    edge_monitor osc_edges (.clock(osc));
    edge_monitor reference_edges (.clock(reference));
    edge_monitor eth_tx_edges (.clock(eth_tx));
    edge_monitor eth_txc_edges (.clock(eth_txc));
    edge_monitor mgmt_edges (.clock(mgmt));
    edge_monitor core_edges (.clock(core));
    edge_monitor sdram_edges (.clock(sdram));
    edge_monitor link_edges (.clock(link_eclk));

    // PHASE CHECKS ON EVERY EDGE
    // Each rising edge of a slower clock must meet a rising edge of its faster partner.
    integer core_misses = 0, mgmt_misses = 0, txc_misses = 0, checked_edges = 0;

    always @(posedge core) begin
        #0.001;
        if (core_lock) begin
            checked_edges = checked_edges + 1;
            if ($realtime - sdram_edges.last_rise > 0.0015)
                core_misses = core_misses + 1;
        end
    end

    always @(posedge mgmt) begin
        #0.001;
        if (eth_lock && $realtime - eth_tx_edges.last_rise > 0.0015)
            mgmt_misses = mgmt_misses + 1;
    end

    always @(posedge eth_txc) begin
        #0.001;
        if (eth_lock && ($realtime - eth_tx_edges.last_rise < 1.998 || $realtime - eth_tx_edges.last_rise > 2.003))
            txc_misses = txc_misses + 1;
    end

    task automatic measure(input string what, input integer which, input real target_ns);
        integer start_count;
        real start_time, stop_time;
        start_count = rises_of(which);
        start_time = last_rise_of(which);
        #2000.0;
        stop_time = last_rise_of(which);
        expect_near({what, " period ns"}, (stop_time - start_time) / (rises_of(which) - start_count),
                    target_ns, 0.002);
    endtask

    function automatic integer rises_of(input integer which);
        case (which)
            0: rises_of = eth_tx_edges.rises;
            1: rises_of = eth_txc_edges.rises;
            2: rises_of = mgmt_edges.rises;
            3: rises_of = core_edges.rises;
            4: rises_of = sdram_edges.rises;
            default: rises_of = link_edges.rises;
        endcase
    endfunction

    function automatic real last_rise_of(input integer which);
        case (which)
            0: last_rise_of = eth_tx_edges.last_rise;
            1: last_rise_of = eth_txc_edges.last_rise;
            2: last_rise_of = mgmt_edges.last_rise;
            3: last_rise_of = core_edges.last_rise;
            4: last_rise_of = sdram_edges.last_rise;
            default: last_rise_of = link_edges.last_rise;
        endcase
    endfunction

    // SEQUENCE
    real stop_time;
    integer count_at_stop;

    initial begin
        fork
            wait (eth_lock && core_lock && link_lock);
            #20000.0;
        join_any
        if (!(eth_lock && core_lock && link_lock)) begin
            $display("FAIL no lock after 20 us");
            errors = errors + 1;
        end
        $display("ok   lock at %0.1f ns", $realtime);

        // Frequencies
        measure("eth_tx 125 MHz", 0, 8.0);
        measure("eth_txc 125 MHz", 1, 8.0);
        measure("mgmt 62.5 MHz", 2, 16.0);
        measure("core 49.152 MHz", 3, 1000.0 / 49.152);
        measure("sdram 98.304 MHz", 4, 1000.0 / 98.304);
        measure("link ECLK 300 MHz", 5, 1000.0 / 300.0);

        // Feedback output aligned with its input
        @(posedge osc);
        #0.001;
        expect_near("eth_tx edge after osc edge ns", eth_tx_edges.last_rise - osc_edges.last_rise, 0.0, 0.002);

        if (checked_edges < 50 || core_misses || mgmt_misses || txc_misses) begin
            $display("FAIL phase: %0d core edges, %0d sdram misses, %0d mgmt misses, %0d txc misses",
                     checked_edges, core_misses, mgmt_misses, txc_misses);
            errors = errors + 1;
        end else begin
            $display("ok   phase: sdram on every core edge, mgmt on eth_tx edges, txc 2 ns after eth_tx");
        end

        // Input stops: outputs stop and LOCK drops within three input periods
        osc_running = 1'b0;
        stop_time = $realtime;
        #120.0;
        if (eth_lock || link_lock) begin
            $display("FAIL LOCK still high 120 ns after the input stopped");
            errors = errors + 1;
        end else begin
            $display("ok   LOCK low after the input stopped");
        end
        count_at_stop = eth_tx_edges.rises + link_edges.rises + mgmt_edges.rises;
        #1000.0;
        if (eth_tx_edges.rises + link_edges.rises + mgmt_edges.rises != count_at_stop || eth_tx || link_eclk) begin
            $display("FAIL outputs still toggle without input");
            errors = errors + 1;
        end else begin
            $display("ok   outputs stopped low");
        end
        if (!core_lock) begin
            $display("FAIL core PLL lost lock with its own input running");
            errors = errors + 1;
        end

        // Input returns: relock
        osc_running = 1'b1;
        fork
            wait (eth_lock && link_lock);
            #20000.0;
        join_any
        if (!(eth_lock && link_lock)) begin
            $display("FAIL no relock");
            errors = errors + 1;
        end else begin
            $display("ok   relock %0.1f ns after the input returned", $realtime - stop_time - 1120.0);
        end
        measure("eth_tx after relock", 0, 8.0);

        // Reset holds the outputs and LOCK low
        pll_reset = 1'b1;
        #100.0;
        count_at_stop = eth_tx_edges.rises;
        #200.0;
        if (eth_lock || eth_tx_edges.rises != count_at_stop) begin
            $display("FAIL RST does not stop the PLL");
            errors = errors + 1;
        end else begin
            $display("ok   RST stops outputs and LOCK");
        end
        pll_reset = 1'b0;
        wait (eth_lock);
        $display("ok   lock after RST");

        if (errors) begin
            $display("TB_EHXPLLL FAIL %0d", errors);
            $fatal(1, "tb_ehxplll failed");
        end
        $display("TB_EHXPLLL PASS");
        $finish;
    end

endmodule
