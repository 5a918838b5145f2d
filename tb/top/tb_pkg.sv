// Checksums, link constants and shared counters of the top-level testbench.
`timescale 1ns / 1fs
package tb_pkg;

  // LINK AND FRAME CONSTANTS
  localparam int RADIO_LANES = 11;
  localparam int FH_LANES = 6;
  localparam int PAYLOAD_WORDS = 350;
  localparam int BF_WORDS = 351;
  localparam logic [11:0] RADIO_SYNC = 12'hB4D;
  localparam int MAX_FRAME_BYTES = 2400;
  localparam int SEGMENT_CAP_BITS = 2288;
  localparam int BF_PER_RADIO_FRAME = 38400;

  // CLOCK PERIODS (ns)
  localparam realtime CORE_PERIOD = 1000.0 / 49.152;
  localparam realtime LINK_PERIOD = 1000.0 / 150.0;
  localparam realtime ETH_PERIOD = 8.0;
  localparam realtime BF_PERIOD = 128 * CORE_PERIOD;

  // CHECKSUMS
  function automatic logic [7:0] crc8_marker(input logic [35:0] value);
    logic [7:0] crc = 8'h00;
    for (int i = 35; i >= 0; i--) begin
      logic top = crc[7] ^ value[i];
      crc = {crc[6:0], 1'b0};
      if (top) crc ^= 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    crc ^= {data, 8'h00};
    for (int i = 0; i < 8; i++)
      crc = crc[15] ? ({crc[14:0], 1'b0} ^ 16'h1021) : {crc[14:0], 1'b0};
    return crc;
  endfunction

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    crc ^= {24'h0, data};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [43:0] marker_word(input int bfn, input bit symbol, input bit slot,
                                              input bit mute);
    logic [35:0] upper = {RADIO_SYNC, bfn[15:0], symbol, slot, mute, 5'b0};
    return {upper, crc8_marker(upper)};
  endfunction

  function automatic bit is_marker(input logic [43:0] word);
    return word[43:32] == RADIO_SYNC && crc8_marker(word[43:8]) == word[7:0];
  endfunction

  // Fronthaul start word: sync 0x2D, frame words less one, CRC-8 over bits [23:8]
  function automatic logic [23:0] fh_start_word(input int count);
    logic [15:0] upper = {6'h2D, 10'(count - 1)};
    return {upper, crc8_marker({20'd0, upper})};
  endfunction

  // Frame words that a start word announces, 0 if it fails its check
  function automatic int fh_start_length(input logic [23:0] word);
    if (word[23:18] != 6'h2D || crc8_marker({20'd0, word[23:8]}) != word[7:0]) return 0;
    return int'(word[17:8]) + 1;
  endfunction

  function automatic bit symbol_start(input int bfn);
    int offset = bfn % 1920;
    return offset == 0 || offset == 276 || offset == 550 || offset == 824 || offset == 1098
           || offset == 1372 || offset == 1646;
  endfunction

  function automatic int bf_add(input int bfn, input int delta);
    return ((bfn + delta) % BF_PER_RADIO_FRAME + BF_PER_RADIO_FRAME) % BF_PER_RADIO_FRAME;
  endfunction

  // ERROR ACCOUNTING
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("[%0.1f ns] ERROR %s", $realtime, text);
  endfunction

endpackage
