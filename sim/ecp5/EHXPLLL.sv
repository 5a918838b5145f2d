// Behavioral model of the ECP5 PLL: divider frequencies, static phase, lock and loss of input.
`timescale 1ns/1ps
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */

`ifndef ECP5_PLL_LOCK_CYCLES
`define ECP5_PLL_LOCK_CYCLES 32
`endif

module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // FEEDBACK OUTPUT
    localparam integer FEEDBACK_INDEX =
        (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP") ? 0 :
        (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? 1 :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : -1;

    function automatic integer divider(input integer index);
        case (index)
            0: divider = CLKOP_DIV;
            1: divider = CLKOS_DIV;
            2: divider = CLKOS2_DIV;
            default: divider = CLKOS3_DIV;
        endcase
    endfunction

    function automatic integer cphase(input integer index);
        case (index)
            0: cphase = CLKOP_CPHASE;
            1: cphase = CLKOS_CPHASE;
            2: cphase = CLKOS2_CPHASE;
            default: cphase = CLKOS3_CPHASE;
        endcase
    endfunction

    function automatic integer fphase(input integer index);
        case (index)
            0: fphase = CLKOP_FPHASE;
            1: fphase = CLKOS_FPHASE;
            2: fphase = CLKOS2_FPHASE;
            default: fphase = CLKOS3_FPHASE;
        endcase
    endfunction

    localparam integer FEEDBACK_DIV = (FEEDBACK_INDEX == 1) ? CLKOS_DIV : (FEEDBACK_INDEX == 2) ? CLKOS2_DIV :
                                      (FEEDBACK_INDEX == 3) ? CLKOS3_DIV : CLKOP_DIV;
    localparam integer PFD_EIGHTHS = 8 * CLKFB_DIV * FEEDBACK_DIV;  // eighths of a VCO period per PFD period

    // CPHASE = DIV - 1 with FPHASE = 0 is zero degrees for every output. The feedback
    // output is aligned with CLKI, and the others keep their offset from it.
    function automatic integer phase_eighths(input integer index);
        integer own, feedback, span;
        own = 8 * (cphase(index) - divider(index) + 1) + fphase(index);
        feedback = 8 * (cphase(FEEDBACK_INDEX) - FEEDBACK_DIV + 1) + fphase(FEEDBACK_INDEX);
        span = 8 * divider(index);
        phase_eighths = (((own - feedback) % span) + span) % span;
    endfunction

    initial begin
        if (FEEDBACK_INDEX < 0)
            $fatal(1, "EHXPLLL %m: FEEDBK_PATH %s is not modeled", FEEDBK_PATH);
        if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128)
            $fatal(1, "EHXPLLL %m: CLKI_DIV %0d or CLKFB_DIV %0d out of 1 to 128", CLKI_DIV, CLKFB_DIV);
        for (int index = 0; index < 4; index++)
            if (divider(index) < 1 || divider(index) > 128 || fphase(index) < 0 || fphase(index) > 7
                    || cphase(index) < 0 || cphase(index) > 127)
                $fatal(1, "EHXPLLL %m: output %0d divider or phase out of range", index);
    end

    // INPUT MEASUREMENT AND LOCK
    localparam real PFD_MIN_MHZ = 3.125;
    localparam real PFD_MAX_MHZ = 400.0;
    localparam real VCO_MIN_MHZ = 400.0;
    localparam real VCO_MAX_MHZ = 800.0;

    reg running = 1'b0;  // outputs toggle
    reg locked = 1'b0;
    integer epoch = 0;  // bumps at every start and stop

    real last_input_edge = 0.0;
    real pfd_edge_time = 0.0;
    real pfd_period = 0.0;
    real input_period = 0.0;
    bit have_pfd_edge = 1'b0;
    integer input_count = 0;
    integer stable_count = 0;
    integer lock_count = 0;
    bit range_reported = 1'b0;

    real anchor_time = 0.0;
    longint anchor_eighth = 0;
    real eighth_ns = 1.0;

    task automatic halt();
        running = 1'b0;
        locked = 1'b0;
        epoch = epoch + 1;
        have_pfd_edge = 1'b0;
        input_count = 0;
        stable_count = 0;
        lock_count = 0;
    endtask

    task automatic measure_pfd(input real now);
        real period, pfd_mhz, vco_mhz;
        period = now - pfd_edge_time;
        pfd_mhz = 1000.0 / period;
        vco_mhz = pfd_mhz * CLKFB_DIV * FEEDBACK_DIV;

        if (running) begin
            // Input frequency moved by more than 1 %: the loop drops lock and starts again
            if (period > 1.01 * pfd_period || period < 0.99 * pfd_period) begin
                halt();
                return;
            end
            anchor_eighth = anchor_eighth + PFD_EIGHTHS;
            anchor_time = now;
            eighth_ns = period / PFD_EIGHTHS;
            pfd_period = period;
            if (!locked) begin
                lock_count = lock_count + 1;
                if (lock_count >= `ECP5_PLL_LOCK_CYCLES)
                    locked = 1'b1;
            end
            return;
        end

        if (pfd_mhz < PFD_MIN_MHZ || pfd_mhz > PFD_MAX_MHZ || vco_mhz < VCO_MIN_MHZ || vco_mhz > VCO_MAX_MHZ) begin
            if (!range_reported)
                $error("EHXPLLL %m: PFD %0.3f MHz or VCO %0.3f MHz out of range, no lock", pfd_mhz, vco_mhz);
            range_reported = 1'b1;
            stable_count = 0;
            return;
        end
        range_reported = 1'b0;

        if (stable_count > 0 && period < 1.001 * pfd_period && period > 0.999 * pfd_period)
            stable_count = stable_count + 1;
        else
            stable_count = 1;
        pfd_period = period;
        input_period = period / CLKI_DIV;

        if (stable_count >= 2) begin
            anchor_time = now;
            anchor_eighth = 0;
            eighth_ns = period / PFD_EIGHTHS;
            lock_count = 0;
            epoch = epoch + 1;
            running = 1'b1;
        end
    endtask

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            if (running || have_pfd_edge)
                halt();
        end else begin
            last_input_edge = $realtime;
            input_count = input_count + 1;
            if (input_count >= CLKI_DIV) begin
                input_count = 0;
                if (have_pfd_edge)
                    measure_pfd($realtime);
                pfd_edge_time = $realtime;
                have_pfd_edge = 1'b1;
            end
        end
    end

    // A missing input edge stops the outputs and drops LOCK within two input periods
    always begin
        if (running) begin
            #(input_period / 2.0);
            if (running && $realtime - last_input_edge > 1.5 * input_period)
                halt();
        end else begin
            @(posedge running);
        end
    end

    // OUTPUT DIVIDERS
    reg [3:0] clocks = 4'b0;

    task automatic run_output(input integer index);
        integer my_epoch;
        integer phase;
        longint edge_index;
        real wait_ns;
        phase = phase_eighths(index);
        forever begin
            clocks[index] = 1'b0;
            wait (running);
            my_epoch = epoch;
            edge_index = 0;
            while (running && my_epoch == epoch) begin
                wait_ns = anchor_time + real'(phase + edge_index * 4 * divider(index) - anchor_eighth) * eighth_ns
                          - $realtime;
                if (wait_ns > 0.0)
                    #(wait_ns);
                if (running && my_epoch == epoch)
                    clocks[index] = (edge_index % 2 == 0);
                edge_index = edge_index + 1;
            end
        end
    endtask

    initial run_output(0);
    initial run_output(1);
    initial run_output(2);
    initial run_output(3);

    assign CLKOP = (CLKOP_ENABLE == "ENABLED") & clocks[0];
    assign CLKOS = (CLKOS_ENABLE == "ENABLED") & clocks[1];
    assign CLKOS2 = (CLKOS2_ENABLE == "ENABLED") & clocks[2];
    assign CLKOS3 = (CLKOS3_ENABLE == "ENABLED") & clocks[3];
    assign LOCK = locked;
    assign INTLOCK = locked;
    assign REFCLK = CLKI;
    assign CLKINTFB = clocks[FEEDBACK_INDEX < 0 ? 0 : FEEDBACK_INDEX];

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on ZERODLY */
