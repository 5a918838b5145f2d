// Synchronous one-read one-write SRAM wrapper with registered read data.
module fhc_sram_1r1w #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 16,
  parameter bit BLOCK = 1'b0,        // FPGA: block RAM even when small
  localparam int AW = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [AW-1:0]    write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_enable,
  input  logic [AW-1:0]    read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] read_word;

  // Callers never read the address written in the same cycle (FHC_SRAM_COLLISION_CHECK
  // stops a simulation that does), so synthesis is told to leave out the bypass logic.
  if (BLOCK) begin : g_block
    (* ram_style = "block", no_rw_check *)
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk) begin
      if (write_enable)
        memory[write_address] <= write_data;
    end

    always_ff @(posedge clk) begin
      if (read_enable)
        read_word <= memory[read_address];
    end

`ifdef FHC_SRAM_FILL
    // Simulation only: +sram_fill=0 or 1 starts every word at that level instead of
    // unknown, so that a testbench can see whether power-up contents reach an output.
    initial begin
      int level;
      if ($value$plusargs("sram_fill=%d", level))
        for (int i = 0; i < DEPTH; i++)
          memory[i] = {WIDTH{level[0]}};
    end
`endif
  end else begin : g_auto
    (* no_rw_check *)
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk) begin
      if (write_enable)
        memory[write_address] <= write_data;
    end

    always_ff @(posedge clk) begin
      if (read_enable)
        read_word <= memory[read_address];
    end

`ifdef FHC_SRAM_FILL
    // Simulation only, as in g_block.
    initial begin
      int level;
      if ($value$plusargs("sram_fill=%d", level))
        for (int i = 0; i < DEPTH; i++)
          memory[i] = {WIDTH{level[0]}};
    end
`endif
  end

  // A read of the address written in the same cycle returns unknown data, as the
  // compiled SRAM does. Callers keep the two apart.
`ifdef FHC_SRAM_COLLISION_X
  logic collision;

  always_ff @(posedge clk)
    collision <= read_enable && write_enable && write_address == read_address;

  assign read_data = collision ? 'x : read_word;
`else
  assign read_data = read_word;
`endif

`ifdef FHC_SRAM_COLLISION_CHECK
  always_ff @(posedge clk)
    if (read_enable && write_enable && write_address == read_address)
      $error("SRAM collision at address %0d in %m", read_address);
`endif

endmodule
