// Shared link word definitions and the marker check code.
package fhc_link_pkg;

  localparam logic [3:0] IDLE_FIRST = 4'hF;   // lane nibble when the idle counter is 0

  // Radio RX entry kinds
  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_MARKER  = 2'd1;
  localparam logic [1:0] KIND_ERROR   = 2'd2;

  // CRC-8, polynomial 0x07, initial value 0, MSB first
  function automatic logic [7:0] crc8_36(input logic [35:0] data);
    logic [7:0] crc;
    crc = '0;
    for (int i = 35; i >= 0; i--) begin
      if (crc[7] ^ data[i])
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      else
        crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  // Choose the common idle position that gives the smallest lane delays, from the set of
  // positions in which the lanes see their next word.
  function automatic logic [1:0] deskew_target(input logic [3:0] present);
    logic [1:0] best;
    int         best_cost;
    int         cost;
    best      = 2'd0;
    best_cost = 4;
    for (int target = 0; target < 4; target++) begin
      cost = 0;
      for (int position = 0; position < 4; position++)
        if (present[position] && ((position - target) & 3) > cost)
          cost = (position - target) & 3;
      if (cost < best_cost) begin
        best_cost = cost;
        best      = 2'(target);
      end
    end
    return best;
  endfunction

endpackage
