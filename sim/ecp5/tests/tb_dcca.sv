// Self-checking testbench of the DCCA model: glitch-free enable.
`timescale 1ns/1ps

module tb_dcca;

    integer errors = 0;

    reg clock = 1'b0;
    reg enable = 1'b0;
    wire gated;

    always #5.0 clock = !clock;

    DCCA buffer (.CLKI(clock), .CE(enable), .CLKO(gated));

    // Every output high pulse must be a whole input high phase
    real rise_time = 0.0;
    integer short_pulses = 0, pulses = 0;

    always @(posedge gated) rise_time = $realtime;
    always @(negedge gated) begin
        pulses = pulses + 1;
        if ($realtime - rise_time < 4.999)
            short_pulses = short_pulses + 1;
    end

    integer seed = 7;
    integer pulses_before;

    initial begin
        // Enable changes at arbitrary points, high phase included
        repeat (400) begin
            #($urandom(seed) % 9000 / 1000.0 + 0.013);
            enable = !enable;
        end
        enable = 1'b1;
        #20.0;
        pulses_before = pulses;
        #100.0;
        if (pulses - pulses_before != 10) begin
            $display("FAIL %0d pulses in 100 ns with CE high, expected 10", pulses - pulses_before);
            errors = errors + 1;
        end
        @(posedge clock);
        #1.0 enable = 1'b0;
        if (gated !== 1'b1) begin
            $display("FAIL CE low in the high phase cut the pulse");
            errors = errors + 1;
        end
        #50.0;
        if (gated !== 1'b0) begin
            $display("FAIL output not held low with CE low");
            errors = errors + 1;
        end
        if (short_pulses || pulses < 50) begin
            $display("FAIL %0d short pulses of %0d", short_pulses, pulses);
            errors = errors + 1;
        end else begin
            $display("ok   %0d pulses, none short", pulses);
        end

        if (errors) begin
            $display("TB_DCCA FAIL %0d", errors);
            $fatal(1, "tb_dcca failed");
        end
        $display("TB_DCCA PASS");
        $finish;
    end

endmodule
