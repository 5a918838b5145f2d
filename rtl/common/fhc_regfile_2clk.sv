// Two-clock register file for link FIFOs, written on one clock and read combinationally.
module fhc_regfile_2clk #(
  parameter int WIDTH = 96,
  parameter int DEPTH = 16,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             write_clk,
  input  logic             write_enable,
  input  logic [AW-1:0]    write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [AW-1:0]    read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge write_clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
  end

  assign read_data = memory[read_address];

`ifdef FHC_SRAM_FILL
  // Simulation only, as in fhc_sram_1r1w.
  initial begin
    int level;
    if ($value$plusargs("sram_fill=%d", level))
      for (int i = 0; i < DEPTH; i++)
        memory[i] = {WIDTH{level[0]}};
  end
`endif

endmodule
