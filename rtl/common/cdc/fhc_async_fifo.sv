// Gray-coded asynchronous FIFO with the crossing reset rule of the link bridges.
//
// Reset: write_rst_n or read_rst_n resets both halves at once. Each half releases through
// its own reset synchronizer, and each half then stays held until it has seen, through a
// two-flop synchronizer, that the other half has been released too. Both pointers are zero
// when the first transfer is accepted, and neither port accepts a transfer while held.
module fhc_async_fifo #(
  parameter int WIDTH = 176,
  parameter int DEPTH = 16,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic             write_held,
  output logic [AW:0]      write_level,     // entries queued as the write side sees them
  output logic [AW-1:0]    write_address,
  // The released state of each half crosses to the other half as a level.
  /* verilator lint_off SYNCASYNCNET */
  output logic             write_reset_n,   // crossing reset in the write domain
  /* verilator lint_on SYNCASYNCNET */

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_enable,
  output logic             read_held,
  output logic [AW:0]      read_level,      // entries visible to the read side
  output logic [AW-1:0]    read_address,
  /* verilator lint_off SYNCASYNCNET */
  output logic             read_reset_n     // crossing reset in the read domain
  /* verilator lint_on SYNCASYNCNET */
);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] value;
    value[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // CROSSING RESET
  logic joint_rst_n;
  logic read_side_up;
  logic write_side_up;

  // Either domain reset clears both synchronizers asynchronously.
  assign joint_rst_n = write_rst_n & read_rst_n;

  fhc_reset_sync write_reset_sync (.clk(write_clk), .rst_req_n(joint_rst_n), .rst_n(write_reset_n));
  fhc_reset_sync read_reset_sync  (.clk(read_clk),  .rst_req_n(joint_rst_n), .rst_n(read_reset_n));

  fhc_sync_2ff read_up_sync (
    .clk(write_clk), .rst_n(write_reset_n), .d(read_reset_n), .q(read_side_up)
  );
  fhc_sync_2ff write_up_sync (
    .clk(read_clk), .rst_n(read_reset_n), .d(write_reset_n), .q(write_side_up)
  );

  assign write_held = !read_side_up;
  assign read_held  = !write_side_up;

  // WRITE SIDE
  logic [AW:0] write_binary;
  logic [AW:0] write_gray;
  logic [AW:0] write_gray_next;   // pointer after one more write, kept for timing
  logic [AW:0] read_gray_sync;
  logic        full;
  logic        write_accept;
  logic [AW:0] read_binary;
  logic [AW:0] read_gray;
  logic [AW:0] read_gray_next;
  logic [AW:0] write_gray_sync;

  fhc_sync_2ff #(.WIDTH(AW + 1)) read_pointer_sync (
    .clk(write_clk), .rst_n(write_reset_n), .d(read_gray), .q(read_gray_sync)
  );

  // Full is registered from both possible next pointers, so the write enable sees only
  // one gate. It can only be pessimistic for a cycle, since the read pointer only advances.
  logic [AW:0] full_pattern;
  logic        full_if_hold;
  logic        full_if_write;

  assign full_pattern  = {~read_gray_sync[AW:AW-1], read_gray_sync[AW-2:0]};
  assign full_if_hold  = write_gray == full_pattern;
  assign full_if_write = write_gray_next == full_pattern;
  assign write_ready   = !full;
  assign write_accept = write_valid && write_ready;
  assign write_level  = write_binary - from_gray(read_gray_sync);
  assign write_address = write_binary[AW-1:0];

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary    <= '0;
      write_gray      <= '0;
      write_gray_next <= to_gray(1);
      full            <= 1'b1;
    end else begin
      // Full also covers the held state, one cycle after the read half comes up.
      full <= !read_side_up || (write_accept ? full_if_write : full_if_hold);
      if (write_accept) begin
        write_binary    <= write_binary + 1'b1;
        write_gray      <= write_gray_next;
        write_gray_next <= to_gray(write_binary + (AW+1)'(2));
      end
    end
  end

  // STORAGE
  fhc_regfile_2clk #(.WIDTH(WIDTH), .DEPTH(DEPTH)) storage (
    .write_clk(write_clk),
    .write_enable(write_accept),
    .write_address(write_binary[AW-1:0]),
    .write_data(write_data),
    .read_address(read_binary[AW-1:0]),
    .read_data(read_data)
  );

  // READ SIDE
  fhc_sync_2ff #(.WIDTH(AW + 1)) write_pointer_sync (
    .clk(read_clk), .rst_n(read_reset_n), .d(write_gray), .q(write_gray_sync)
  );

  // Empty is registered like full and also covers the held state, so a new entry shows
  // one read cycle later.
  logic read_pop;
  logic empty;

  assign read_pop     = read_enable && read_valid;
  assign read_valid   = !empty;
  assign read_level   = from_gray(write_gray_sync) - read_binary;
  assign read_address = read_binary[AW-1:0];

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary    <= '0;
      read_gray      <= '0;
      read_gray_next <= to_gray(1);
      empty          <= 1'b1;
    end else begin
      empty <= !write_side_up || (read_pop ? read_gray_next == write_gray_sync
                                           : read_gray == write_gray_sync);
      if (read_pop) begin
        read_binary    <= read_binary + 1'b1;
        read_gray      <= read_gray_next;
        read_gray_next <= to_gray(read_binary + (AW+1)'(2));
      end
    end
  end

endmodule
