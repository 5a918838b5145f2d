// Self-checking testbench of the 4:1 gearing path from a TX PLL through ODDRX2F, DELAYF and IDDRX2F.
`timescale 1ns/1ps

module tb_gearing;

    localparam integer WORDS = 160;

    integer errors = 0;

    // TRANSMIT CLOCKS
    // As in the FPGA top: ECLK from PLL CLKOP through ECLKSYNCB, SCLK from CLKOS.
    reg osc = 1'b0;
    reg tx_stop = 1'b0;
    reg tx_reset = 1'b1;
    wire tx_fast, tx_eclk, tx_sclk, tx_lock;

    always #20.0 osc = !osc;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3)
    ) tx_pll (
        .CLKI(osc), .CLKFB(tx_fast), .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_fast), .CLKOS(tx_sclk), .CLKOS2(), .CLKOS3(), .LOCK(tx_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    ECLKSYNCB tx_sync (.ECLKI(tx_fast), .STOP(tx_stop), .ECLKO(tx_eclk));

    // TRANSMIT WORDS
    // A PRBS15 gives four new bits per word, so a bit offset between streams is unambiguous.
    reg [14:0] prbs = 15'h7fff;
    reg [3:0] tx_word = 4'b0;
    reg [3:0] sent [0:4095];
    integer sent_count = 0;

    function automatic [14:0] prbs_step4(input [14:0] state);
        reg [14:0] value;
        value = state;
        for (int step = 0; step < 4; step++)
            value = {value[13:0], value[14] ^ value[13]};
        prbs_step4 = value;
    endfunction

    always @(posedge tx_sclk) begin
        if (!tx_reset) begin
            prbs <= prbs_step4(prbs);
            tx_word <= prbs[3:0];
            sent[sent_count % 4096] <= prbs[3:0];
            sent_count <= sent_count + 1;
        end
    end

    wire data_pin, clock_pin;

    ODDRX2F data_out (.SCLK(tx_sclk), .ECLK(tx_eclk), .RST(tx_reset),
                      .D0(tx_word[0]), .D1(tx_word[1]), .D2(tx_word[2]), .D3(tx_word[3]), .Q(data_pin));
    ODDRX2F clock_out (.SCLK(tx_sclk), .ECLK(tx_eclk), .RST(tx_reset),
                       .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(clock_pin));

    // PIN STREAM
    // Bits on the pin, sampled 0.8 ns after each ECLK edge, in the order they leave.
    reg pin_bits [0:16383];
    reg clock_bits [0:16383];
    integer pin_count = 0;

    always @(tx_eclk) begin
        #0.8;
        if (tx_reset)
            pin_count = 0;
        pin_bits[pin_count % 16384] = data_pin;
        clock_bits[pin_count % 16384] = clock_pin;
        pin_count = pin_count + 1;
    end

    // RECEIVER
    // The forwarded clock is edge-aligned, so the data lane is delayed by about half a bit.
    reg rx_divider_reset = 1'b1;
    reg rx_alignwd = 1'b0;
    wire rx_eclk, rx_sclk, data_delayed;
    wire q0, q1, q2, q3;
    wire delay_flag;

    ECLKSYNCB rx_sync (.ECLKI(clock_pin), .STOP(1'b0), .ECLKO(rx_eclk));
    CLKDIVF #(.DIV("2.0")) rx_divider (.CLKI(rx_eclk), .RST(rx_divider_reset), .ALIGNWD(rx_alignwd), .CDIVX(rx_sclk));
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(33)) data_delay (
        .A(data_pin), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(data_delayed), .CFLAG(delay_flag));
    IDDRX2F data_in (.D(data_delayed), .SCLK(rx_sclk), .ECLK(rx_eclk), .RST(rx_divider_reset), .ALIGNWD(1'b0),
                     .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3));

    reg [3:0] received [0:4095];
    integer received_count = 0;

    always @(posedge rx_sclk) begin
        received[received_count % 4096] <= {q3, q2, q1, q0};
        received_count <= received_count + 1;
    end

    // STREAM MATCHING
    function automatic bit sent_bit(input integer index);
        sent_bit = sent[(index / 4) % 4096][index % 4];
    endfunction

    function automatic bit received_bit(input integer index);
        received_bit = received[(index / 4) % 4096][index % 4];
    endfunction

    // Offset of the pin stream into the sent stream, or -1 if no single one fits
    function automatic integer pin_offset(input integer first_pin, input integer count);
        integer found, offset, index;
        bit fits;
        found = -1;
        for (offset = 0; offset < 64; offset++) begin
            fits = 1'b1;
            for (index = 0; index < count && fits; index++)
                if (pin_bits[(first_pin + index) % 16384] !== sent_bit(first_pin + index - offset))
                    fits = 1'b0;
            if (fits)
                found = (found == -1) ? offset : -2;
        end
        pin_offset = found;
    endfunction

    // Offset of the received stream into the sent stream
    function automatic integer receive_offset(input integer first_word, input integer count);
        integer found, offset, index, first;
        bit fits;
        found = -1;
        first = 4 * first_word;
        for (offset = -64; offset < 64; offset++) begin
            fits = 1'b1;
            for (index = 0; index < 4 * count && fits; index++)
                if (first + index + offset < 0 || received_bit(first + index) !== sent_bit(first + index + offset))
                    fits = 1'b0;
            if (fits)
                found = (found == -1) ? offset : -1000;
        end
        receive_offset = found;
    endfunction

    integer offset_before, offset_after, offset_pin, edges_before, clock_faults;

    initial begin
        wait (tx_lock);
        tx_reset = 1'b0;
        #30.0;
        rx_divider_reset = 1'b0;
        wait (received_count == WORDS);

        // Pin order: D0 leaves first
        offset_pin = pin_offset(40, 200);
        if (offset_pin < 0) begin
            $display("FAIL pin stream is not the sent words with D0 first (%0d)", offset_pin);
            errors = errors + 1;
        end else begin
            $display("ok   pin stream is D0 first, %0d bits behind the word clock", offset_pin);
        end

        // Forwarded clock: 1010 on every word
        clock_faults = 0;
        for (int index = 40; index < 240; index++)
            if (clock_bits[index] === clock_bits[index + 1])
                clock_faults = clock_faults + 1;
        if (clock_faults) begin
            $display("FAIL forwarded clock does not toggle every bit (%0d)", clock_faults);
            errors = errors + 1;
        end else begin
            $display("ok   forwarded clock toggles every bit");
        end

        // Receive order: Q0 is the first bit received
        offset_before = receive_offset(20, 120);
        if (offset_before == -1 || offset_before == -1000) begin
            $display("FAIL received words are not the sent stream with Q0 first (%0d)", offset_before);
            errors = errors + 1;
        end else begin
            $display("ok   received stream is Q0 first, offset %0d bits", offset_before);
        end

        // Word slip: one ALIGNWD pulse of one SCLK period moves the word boundary by two bits
        @(posedge rx_sclk);
        rx_alignwd <= 1'b1;
        @(posedge rx_sclk);
        rx_alignwd <= 1'b0;
        wait (received_count == 2 * WORDS);
        offset_after = receive_offset(WORDS + 20, 120);
        if (offset_after < -64 || (((offset_after - offset_before) % 4) + 4) % 4 != 2) begin
            $display("FAIL ALIGNWD moved the word boundary from %0d to %0d bits", offset_before, offset_after);
            errors = errors + 1;
        end else begin
            $display("ok   ALIGNWD moved the word boundary from %0d to %0d bits", offset_before, offset_after);
        end

        // Edge clock stop and restart in the low phase
        @(negedge tx_eclk);
        tx_stop = 1'b1;
        #10.0;
        edges_before = pin_count;
        #30.0;
        if (pin_count != edges_before || tx_eclk !== 1'b0) begin
            $display("FAIL ECLKSYNCB STOP does not stop the edge clock");
            errors = errors + 1;
        end else begin
            $display("ok   ECLKSYNCB STOP holds the edge clock low");
        end
        tx_stop = 1'b0;
        #30.0;
        if (pin_count == edges_before) begin
            $display("FAIL edge clock does not restart");
            errors = errors + 1;
        end else begin
            $display("ok   edge clock restarts");
        end

        if (errors) begin
            $display("TB_GEARING FAIL %0d", errors);
            $fatal(1, "tb_gearing failed");
        end
        $display("TB_GEARING PASS");
        $finish;
    end

    initial begin
        #200000.0;
        $display("TB_GEARING FAIL time-out");
        $fatal(1, "tb_gearing timed out");
    end

endmodule
