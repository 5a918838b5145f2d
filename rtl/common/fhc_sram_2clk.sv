// Two-clock one-read one-write SRAM wrapper with registered read data.
module fhc_sram_2clk #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512,
  localparam int AW = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic             write_clk,
  input  logic             write_enable,
  input  logic [AW-1:0]    write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_enable,
  input  logic [AW-1:0]    read_address,
  output logic [WIDTH-1:0] read_data
);

  // Callers read an address only after its write has crossed to the read clock, so the
  // two ports never meet on one address and synthesis leaves out the bypass.
  (* ram_style = "block", no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge write_clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
  end

  always_ff @(posedge read_clk) begin
    if (read_enable)
      read_data <= memory[read_address];
  end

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
