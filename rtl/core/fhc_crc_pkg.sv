// CRC helpers for the fronthaul frames.
package fhc_crc_pkg;

  // Ethernet CRC-32, reflected, one byte.
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  // Bytes in stream order, first byte in the top bits.
  function automatic logic [31:0] crc32_word32(logic [31:0] crc, logic [31:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 4; i++)
      next = crc32_byte(next, data[31-8*i -: 8]);
    return next;
  endfunction

  function automatic logic [31:0] crc32_word96(logic [31:0] crc, logic [95:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 12; i++)
      next = crc32_byte(next, data[95-8*i -: 8]);
    return next;
  endfunction

  function automatic logic [31:0] crc32_bytes(logic [31:0] crc, logic [31:0] data, int count);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < count; i++)
      next = crc32_byte(next, data[31-8*i -: 8]);
    return next;
  endfunction

  // The first count bytes of data, count from 0 to 4. Each length is its own XOR tree
  // and the count only selects, which keeps the byte steps out of a mux chain.
  function automatic logic [31:0] crc32_partial32(logic [31:0] crc, logic [31:0] data,
                                                  logic [2:0] count);
    case (count)
      3'd0: return crc;
      3'd1: return crc32_bytes(crc, data, 1);
      3'd2: return crc32_bytes(crc, data, 2);
      3'd3: return crc32_bytes(crc, data, 3);
      default: return crc32_bytes(crc, data, 4);
    endcase
  endfunction

  // CRC-16/CCITT-FALSE over the top bits of data, continuing from crc.
  function automatic logic [15:0] crc16_step(logic [15:0] crc, logic [143:0] data, int bits);
    logic [15:0] next;
    next = crc;
    for (int i = 143; i > 143 - bits; i--)
      next = (next[15] ^ data[i]) ? {next[14:0], 1'b0} ^ 16'h1021 : {next[14:0], 1'b0};
    return next;
  endfunction

  // The 18 metadata bytes before the header CRC.
  function automatic logic [15:0] crc16_meta(logic [143:0] data);
    return crc16_step(16'hFFFF, data, 144);
  endfunction

endpackage
