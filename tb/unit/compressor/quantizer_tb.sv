// Exhaustive check of the quantizer against the division rule.
module quantizer_tb;
  import fhc_pkg::*;

  localparam int LATENCY = 4;

  logic               clk = 1'b0;
  logic signed [16:0] residual;
  logic [4:0]         step_index;
  logic               negative;
  logic [15:0]        magnitude, product;

  fhc_comp_quantizer dut (
    .clk        (clk),
    .residual   (residual),
    .step_index (step_index),
    .negative   (negative),
    .magnitude  (magnitude),
    .product    (product)
  );

  int sent_residual [LATENCY+1];
  int sent_index [LATENCY+1];
  int checked = 0;
  int errors = 0;

  task automatic check(int r, int index);
    int d, expect_magnitude;
    d = int'(step_table(index));
    expect_magnitude = ((r < 0 ? -r : r) + d / 2) / d;
    if (magnitude != 16'(expect_magnitude) || product != 16'(expect_magnitude * d)
        || negative != (r < 0)) begin
      if (errors < 10)
        $display("FAIL r=%0d d=%0d: got q=%0d qd=%0d neg=%0d, expected q=%0d qd=%0d",
                 r, d, magnitude, product, negative, expect_magnitude, expect_magnitude * d);
      errors++;
    end
    checked++;
  endtask

  initial begin
    int cycle;
    cycle = 0;
    for (int index = 0; index < 32; index++)
      for (int r = -32767; r <= 32767 + LATENCY - 1; r++) begin
        residual   = 17'(r > 32767 ? 0 : r);
        step_index = 5'(index);
        #1 clk = 1'b1;
        #1 clk = 1'b0;
        for (int s = LATENCY; s > 0; s--) begin
          sent_residual[s] = sent_residual[s-1];
          sent_index[s]    = sent_index[s-1];
        end
        sent_residual[0] = r;
        sent_index[0]    = index;
        if (r - LATENCY + 1 >= -32767)
          check(sent_residual[LATENCY-1], sent_index[LATENCY-1]);
      end
    if (checked != 32 * 65535)
      errors++;
    if (errors == 0)
      $display("PASS quantizer: %0d cases", checked);
    else
      $display("FAIL quantizer: %0d of %0d cases wrong", errors, checked);
    $finish;
  end

endmodule
