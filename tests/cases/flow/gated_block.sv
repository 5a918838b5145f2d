// Small block with a gated accumulator and a gated RAM for the gated-clock step tests.
module gated_block (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic [3:0] data,
  input  logic [3:0] address,
  input  logic       write_enable,
  output logic [7:0] total,
  output logic [7:0] read_data
);

  logic gated_clk;

  fhc_clock_gate gate (
    .clk(clk),
    .enable(enable),
    .test_enable(1'b0),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      total <= '0;
    else
      total <= total + {4'd0, data};
  end

  fhc_sram_1r1w #(.WIDTH(8), .DEPTH(16)) ram (
    .clk(gated_clk),
    .write_enable(write_enable),
    .write_address(address),
    .write_data({data, data}),
    .read_enable(1'b1),
    .read_address(address + 4'd1),
    .read_data(read_data)
  );

endmodule
