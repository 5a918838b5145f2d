// Constants and the Ethernet CRC of the management port.
package fhc_mgmt_pkg;

  localparam logic [15:0] MGMT_ETHERTYPE   = 16'h88B6;
  localparam logic [47:0] MGMT_MAC_DEFAULT = 48'h0200_0000_0010;

  // CRC register after a frame and its own FCS have passed through crc32_byte
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // RX event order in the Gray-coded event counts
  localparam int EVENT_FRAMES       = 0;
  localparam int EVENT_FCS_ERROR    = 1;
  localparam int EVENT_RUNT         = 2;
  localparam int EVENT_OVERSIZE     = 3;
  localparam int EVENT_SYMBOL_ERROR = 4;
  localparam int EVENT_UNKNOWN_TYPE = 5;
  localparam int EVENT_DROP         = 6;
  localparam int RX_EVENTS          = 7;

  // IEEE 802.3 CRC-32, reflected, one byte per call
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

  function automatic logic [2:0] gray3(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] binary3(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

endpackage
