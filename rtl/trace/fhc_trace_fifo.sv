// Gray-coded asynchronous FIFO with block-RAM storage and a show-ahead output.
module fhc_trace_fifo #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 512,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic             write_held,
  output logic [AW:0]      write_level,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_take,        // consume read_data while read_valid
  output logic             read_held,
  output logic [AW:0]      read_level
);

  // POINTERS
  // The pointer FIFO keeps the crossing reset rule of the bridges. Its own storage is one
  // bit wide and unused, because the words live in the block RAM below.
  logic          pointer_read_valid;
  logic          pointer_pop;
  logic [AW-1:0] write_address, read_address;
  logic          unused_pointer_data;
  logic          write_reset_n, read_reset_n;

  fhc_async_fifo #(.WIDTH(1), .DEPTH(DEPTH)) pointers (
    .write_clk    (write_clk),
    .write_rst_n  (write_rst_n),
    .write_valid  (write_valid),
    .write_data   (1'b0),
    .write_ready  (write_ready),
    .write_held   (write_held),
    .write_level  (write_level),
    .write_address(write_address),
    .write_reset_n(write_reset_n),
    .read_clk     (read_clk),
    .read_rst_n   (read_rst_n),
    .read_valid   (pointer_read_valid),
    .read_data    (unused_pointer_data),
    .read_enable  (pointer_pop),
    .read_held    (read_held),
    .read_level   (read_level),
    .read_address (read_address),
    .read_reset_n (read_reset_n)
  );

  logic unused_pointer;
  assign unused_pointer = write_reset_n ^ unused_pointer_data;

  // STORAGE
  logic [WIDTH-1:0] ram_data;

  fhc_sram_2clk #(.WIDTH(WIDTH), .DEPTH(DEPTH)) storage (
    .write_clk    (write_clk),
    .write_enable (write_valid && write_ready),
    .write_address(write_address),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read_enable  (pointer_pop),
    .read_address (read_address),
    .read_data    (ram_data)
  );

  // SHOW-AHEAD OUTPUT
  // A popped word is on ram_data for one cycle. If it is not taken there, it moves into
  // the hold register, and no new word is popped until the hold register is empty.
  logic             pending;
  logic             hold_valid;
  logic [WIDTH-1:0] hold_data;

  assign read_valid  = hold_valid || pending;
  assign read_data   = hold_valid ? hold_data : ram_data;
  assign pointer_pop = pointer_read_valid && !hold_valid && (!pending || read_take);

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      pending    <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      pending <= pointer_pop;
      if (hold_valid)
        hold_valid <= !read_take;
      else
        hold_valid <= pending && !read_take;
    end
  end

  always_ff @(posedge read_clk)
    if (!hold_valid && pending && !read_take)
      hold_data <= ram_data;

endmodule
