// Register access protocol constants, frame building and checksums for the management port models.
`timescale 1ns / 1fs
package tb_mgmt_pkg;

  // PROTOCOL
  localparam logic [15:0] MGMT_ETHERTYPE = 16'h88B6;
  localparam logic [47:0] DEFAULT_PORT_MAC = 48'h02_00_00_00_00_10;
  localparam logic [47:0] DEFAULT_HOST_MAC = 48'h02_00_00_00_00_20;

  localparam logic [7:0] OP_REG_READ = 8'h01;
  localparam logic [7:0] OP_REG_WRITE = 8'h02;
  localparam logic [7:0] OP_TRACE_READ = 8'h03;

  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_REG_ERROR = 8'h01;
  localparam logic [7:0] STATUS_BAD_OPCODE = 8'h02;
  localparam logic [7:0] STATUS_BAD_REQUEST = 8'h03;
  localparam logic [7:0] STATUS_TRACE_BUSY = 8'h04;
  localparam logic [7:0] STATUS_TRACE_NOT_READY = 8'h05;
  localparam logic [7:0] STATUS_LOST = 8'hFE;      // host side: a later request was answered first
  localparam logic [7:0] STATUS_TIMEOUT = 8'hFF;   // host side: no response in time

  localparam int MIN_FRAME = 64;                   // destination MAC to FCS
  localparam int MAX_FRAME = 1518;
  localparam int MIN_GAP = 12;                     // idle byte times between frames
  localparam int MAX_WORDS = 256;

  typedef logic [7:0] byte_queue_t [$];
  typedef logic [31:0] word_queue_t [$];

  // CHECKSUMS
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    crc ^= {24'h0, data};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  // FCS of bytes [first, first + length), as sent (least significant byte first)
  function automatic logic [31:0] fcs(input byte_queue_t bytes, input int first, input int length);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + length; i++) crc = crc32_byte(crc, bytes[i]);
    return ~crc;
  endfunction

  function automatic void append_fcs(ref byte_queue_t frame);
    logic [31:0] value = fcs(frame, 0, frame.size());
    for (int i = 0; i < 4; i++) frame.push_back(value[8 * i +: 8]);
  endfunction

  // FRAME FIELDS
  function automatic void push_field(ref byte_queue_t frame, input logic [63:0] value, input int bytes);
    for (int i = bytes - 1; i >= 0; i--) frame.push_back(value[8 * i +: 8]);
  endfunction

  function automatic logic [63:0] field(input byte_queue_t frame, input int first, input int bytes);
    logic [63:0] value = '0;
    for (int i = 0; i < bytes; i++) value = {value[55:0], frame[first + i]};
    return value;
  endfunction

  // Request from the destination MAC to the end of the payload, padded to 60 bytes, no FCS
  function automatic byte_queue_t request_frame(input logic [47:0] destination, input logic [47:0] source,
                                                input logic [15:0] ethertype, input logic [7:0] opcode,
                                                input logic [7:0] tag, input logic [15:0] count,
                                                input logic [31:0] address, input word_queue_t data);
    byte_queue_t frame;
    push_field(frame, destination, 6);
    push_field(frame, source, 6);
    push_field(frame, ethertype, 2);
    push_field(frame, opcode, 1);
    push_field(frame, tag, 1);
    push_field(frame, count, 2);
    push_field(frame, address, 4);
    foreach (data[i]) push_field(frame, data[i], 4);
    while (frame.size() < MIN_FRAME - 4) frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic bit returns_data(input logic [7:0] opcode);
    return opcode == OP_REG_READ || opcode == OP_TRACE_READ;
  endfunction

  // Bytes of a response from the destination MAC to the last data byte, before padding
  function automatic int response_length(input logic [7:0] opcode, input int words_done);
    return 14 + 12 + (returns_data(opcode) ? 4 * words_done : 0);
  endfunction

  // TRANSACTION
  class mgmt_request;
    int          id;
    logic [7:0]  opcode;
    logic [7:0]  tag;
    logic [15:0] count;
    logic [31:0] address;
    logic [47:0] reply_mac;
    realtime     sent_time;
    bit          done;
    logic [7:0]  status;
    int          words_done;
    logic [31:0] data [$];
  endclass

endpackage
