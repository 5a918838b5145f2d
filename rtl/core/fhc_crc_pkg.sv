// CRC helpers for the fronthaul frames.
package fhc_crc_pkg;

  // BIT-SERIAL REFERENCE
  // These define the codes. The hardware uses the XOR matrices derived from them below,
  // because a synthesized bit-serial loop leaves a chain about twenty LUTs deep.

  // Ethernet CRC-32, reflected, bytes from the top of data.
  function automatic logic [31:0] crc32_serial(logic [31:0] crc, logic [95:0] data, int bytes);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < bytes; i++) begin
      next = next ^ {24'd0, data[95-8*i -: 8]};
      for (int b = 0; b < 8; b++)
        next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    end
    return next;
  endfunction

  // CRC-16/CCITT-FALSE, bits from the top of data.
  function automatic logic [15:0] crc16_serial(logic [15:0] crc, logic [143:0] data, int bits);
    logic [15:0] next;
    next = crc;
    for (int i = 143; i > 143 - bits; i--)
      next = (next[15] ^ data[i]) ? {next[14:0], 1'b0} ^ 16'h1021 : {next[14:0], 1'b0};
    return next;
  endfunction

  // XOR MATRICES
  // Row i selects the state and data bits whose XOR gives output bit i. The rows are
  // packed into one vector, row i at [W*i +: W], because Icarus takes no array parameter.
  localparam int CRC32_ROW = 128;   // state in [127:96], data in [95:0]
  localparam int CRC16_ROW = 160;   // state in [159:144], data in [143:0]

  function automatic logic [32*CRC32_ROW-1:0] crc32_matrix(int bytes);
    logic [32*CRC32_ROW-1:0] rows;
    rows = '0;
    for (int j = 0; j < 128; j++) begin
      logic [31:0] column;
      if (j >= 96)
        column = crc32_serial(32'd1 << (j - 96), 96'd0, bytes);
      else
        column = crc32_serial(32'd0, 96'd1 << j, bytes);
      for (int i = 0; i < 32; i++)
        rows[CRC32_ROW*i + j] = column[i];
    end
    return rows;
  endfunction

  function automatic logic [16*CRC16_ROW-1:0] crc16_matrix(int bits);
    logic [16*CRC16_ROW-1:0] rows;
    rows = '0;
    for (int j = 0; j < 160; j++) begin
      logic [15:0] column;
      if (j >= 144)
        column = crc16_serial(16'd1 << (j - 144), 144'd0, bits);
      else
        column = crc16_serial(16'd0, 144'd1 << j, bits);
      for (int i = 0; i < 16; i++)
        rows[CRC16_ROW*i + j] = column[i];
    end
    return rows;
  endfunction

  localparam logic [32*CRC32_ROW-1:0] CRC32_BYTES1 = crc32_matrix(1);
  localparam logic [32*CRC32_ROW-1:0] CRC32_BYTES2 = crc32_matrix(2);
  localparam logic [32*CRC32_ROW-1:0] CRC32_BYTES3 = crc32_matrix(3);
  localparam logic [32*CRC32_ROW-1:0] CRC32_BYTES4 = crc32_matrix(4);
  localparam logic [32*CRC32_ROW-1:0] CRC32_BYTES12 = crc32_matrix(12);
  localparam logic [16*CRC16_ROW-1:0] CRC16_BITS32 = crc16_matrix(32);
  localparam logic [16*CRC16_ROW-1:0] CRC16_BITS112 = crc16_matrix(112);
  localparam logic [16*CRC16_ROW-1:0] CRC16_BITS144 = crc16_matrix(144);

  function automatic logic [31:0] crc32_apply(logic [32*CRC32_ROW-1:0] rows, logic [31:0] crc,
                                              logic [95:0] data);
    logic [31:0] next;
    for (int i = 0; i < 32; i++)
      next[i] = ^({crc, data} & rows[CRC32_ROW*i +: CRC32_ROW]);
    return next;
  endfunction

  function automatic logic [15:0] crc16_apply(logic [16*CRC16_ROW-1:0] rows, logic [15:0] crc,
                                              logic [143:0] data);
    logic [15:0] next;
    for (int i = 0; i < 16; i++)
      next[i] = ^({crc, data} & rows[CRC16_ROW*i +: CRC16_ROW]);
    return next;
  endfunction

  // STREAM STEPS
  // Bytes in stream order, first byte in the top bits.
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    return crc32_apply(CRC32_BYTES1, crc, {data, 88'd0});
  endfunction

  function automatic logic [31:0] crc32_word32(logic [31:0] crc, logic [31:0] data);
    return crc32_apply(CRC32_BYTES4, crc, {data, 64'd0});
  endfunction

  function automatic logic [31:0] crc32_word96(logic [31:0] crc, logic [95:0] data);
    return crc32_apply(CRC32_BYTES12, crc, data);
  endfunction

  // The first count bytes of data, count from 0 to 4.
  function automatic logic [31:0] crc32_partial32(logic [31:0] crc, logic [31:0] data,
                                                  logic [2:0] count);
    case (count)
      3'd0: return crc;
      3'd1: return crc32_apply(CRC32_BYTES1, crc, {data, 64'd0});
      3'd2: return crc32_apply(CRC32_BYTES2, crc, {data, 64'd0});
      3'd3: return crc32_apply(CRC32_BYTES3, crc, {data, 64'd0});
      default: return crc32_apply(CRC32_BYTES4, crc, {data, 64'd0});
    endcase
  endfunction

  // CRC-16 over the top 32, 112 or 144 bits of data, continuing from crc.
  function automatic logic [15:0] crc16_step(logic [15:0] crc, logic [143:0] data, int bits);
    case (bits)
      32: return crc16_apply(CRC16_BITS32, crc, data);
      112: return crc16_apply(CRC16_BITS112, crc, data);
      default: return crc16_apply(CRC16_BITS144, crc, data);
    endcase
  endfunction

  // The 18 metadata bytes before the header CRC.
  function automatic logic [15:0] crc16_meta(logic [143:0] data);
    return crc16_step(16'hFFFF, data, 144);
  endfunction

endpackage
