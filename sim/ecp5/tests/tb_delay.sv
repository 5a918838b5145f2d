// Self-checking testbench of the DELAYF and DELAYG models.
`timescale 1ns/1ps

module tb_delay;

    integer errors = 0;

    task automatic expect_near(input string what, input real value, input real target);
        if (value < target - 0.0015 || value > target + 0.0015) begin
            $display("FAIL %s: %0.4f ns, expected %0.4f ns", what, value, target);
            errors = errors + 1;
        end else begin
            $display("ok   %s: %0.4f ns", what, value);
        end
    endtask

    reg a = 1'b0;
    reg loadn = 1'b1;
    reg move = 1'b0;
    reg direction = 1'b0;
    wire z_variable, z_fixed, cflag;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(20)) variable_delay (
        .A(a), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(z_variable), .CFLAG(cflag));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(100)) fixed_delay (.A(a), .Z(z_fixed));

    real variable_edge = 0.0, fixed_edge = 0.0;
    integer fixed_edges = 0;

    always @(posedge z_variable or negedge z_variable) variable_edge = $realtime;
    always @(posedge z_fixed or negedge z_fixed) begin
        fixed_edge = $realtime;
        fixed_edges = fixed_edges + 1;
    end

    task automatic step(input bit down, input integer count);
        direction = down;
        repeat (count) begin
            #1.0 move = 1'b1;
            #1.0 move = 1'b0;
        end
        #1.0;
    endtask

    task automatic measure(input string what, input real target);
        real launched;
        #5.0 a = !a;
        launched = $realtime;
        #5.0;
        expect_near(what, variable_edge - launched, target);
    endtask

    integer edges_before;
    real launched;

    initial begin
        #10.0;
        measure("DEL_VALUE 20", 0.500);

        step(1'b0, 4);
        measure("four steps up", 0.600);

        step(1'b1, 10);
        measure("ten steps down", 0.350);

        loadn = 1'b0;
        #1.0 loadn = 1'b1;
        measure("LOADN back to DEL_VALUE", 0.500);

        // Counter end and CFLAG
        step(1'b0, 120);
        if (!cflag) begin
            $display("FAIL CFLAG low at the last tap");
            errors = errors + 1;
        end
        measure("saturated at tap 127", 3.175);
        step(1'b1, 1);
        if (cflag) begin
            $display("FAIL CFLAG high while moving down from the last tap");
            errors = errors + 1;
        end
        step(1'b1, 200);
        if (!cflag) begin
            $display("FAIL CFLAG low at tap 0");
            errors = errors + 1;
        end
        measure("saturated at tap 0", 0.0);
        $display("ok   CFLAG at both ends");

        // Fixed delay and transport of a pulse shorter than the delay
        #10.0 a = !a;
        launched = $realtime;
        #5.0;
        expect_near("DELAYG DEL_VALUE 100", fixed_edge - launched, 2.500);
        edges_before = fixed_edges;
        a = !a;
        #0.3 a = !a;
        #5.0;
        if (fixed_edges != edges_before + 2) begin
            $display("FAIL 0.3 ns pulse lost in a 2.5 ns delay");
            errors = errors + 1;
        end else begin
            $display("ok   0.3 ns pulse kept through a 2.5 ns delay");
        end

        if (errors) begin
            $display("TB_DELAY FAIL %0d", errors);
            $fatal(1, "tb_delay failed");
        end
        $display("TB_DELAY PASS");
        $finish;
    end

endmodule
