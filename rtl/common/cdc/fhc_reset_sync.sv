// Reset synchronizer, asserted asynchronously and released on the second clock edge.
//
// Reset: rst_req_n low drives rst_n low at once, even with the clock stopped. rst_n rises
// on the second rising edge of clk after rst_req_n has risen.
module fhc_reset_sync (
  input  logic clk,
  input  logic rst_req_n,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_req_n) begin
    if (!rst_req_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  assign rst_n = stage[1];

endmodule
