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

  // Common idle position that gives the smallest lane delays, from the set of positions
  // in which the lanes see their current word (bit p set for position p). Each entry
  // minimizes the largest (p - target) mod 4, the lower target on a tie.
  function automatic logic [1:0] deskew_target(input logic [3:0] present);
    case (present)
      4'b0010, 4'b0110, 4'b1010, 4'b1110: return 2'd1;
      4'b0100, 4'b1100, 4'b1101:          return 2'd2;
      4'b1000, 4'b1001, 4'b1011:          return 2'd3;
      default:                            return 2'd0;
    endcase
  endfunction

endpackage
