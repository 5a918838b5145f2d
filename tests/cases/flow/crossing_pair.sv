// Two-clock block for the crossing check: a Gray-style flop-to-flop crossing, or with
// COMBINATIONAL a gate between the domains.
module crossing_pair #(
  parameter bit COMBINATIONAL = 1'b0
) (
  input  logic       clk_core,
  input  logic       clk_fh_tx,
  input  logic [3:0] data,
  output logic [3:0] synced
);

  logic [3:0] launch;
  logic [3:0] first;

  always_ff @(posedge clk_core) launch <= data;

  always_ff @(posedge clk_fh_tx) begin
    first  <= COMBINATIONAL ? (launch ^ {launch[2:0], launch[3]}) : launch;
    synced <= first;
  end

endmodule
