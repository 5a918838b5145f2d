// Unit testbench of the management unit: frames in, responses out, MDIO, resets.
`timescale 1ns/1ps

module tb_mgmt;

  // CHECKS
  int errors = 0;
  string current = "setup";
  int test_errors = 0;

  task automatic fail(input string what);
    $display("FAIL %s: %s at %0t", current, what, $time);
    errors++;
    test_errors++;
  endtask

  task automatic begin_test(input string name);
    current = name;
    test_errors = 0;
  endtask

  task automatic end_test;
    if (test_errors == 0)
      $display("ok   %s", current);
  endtask

  // CLOCKS
  logic clk_eth_tx = 1'b0;
  logic clk_mgmt = 1'b0;
  logic clk_eth_rx = 1'b0;
  logic rxc_run = 1'b1;

  always #4.0 clk_eth_tx = !clk_eth_tx;
  always @(posedge clk_eth_tx) clk_mgmt <= !clk_mgmt;
  initial begin
    #1.3;
    forever begin
      #3.9996;
      if (rxc_run)
        clk_eth_rx = !clk_eth_rx;
    end
  end

  // RESETS
  logic por_n = 1'b0;
  logic mgmt_req_n = 1'b1, rx_req_n = 1'b1, tx_req_n = 1'b1;
  logic rst_mgmt_n, rst_eth_rx_n, rst_eth_tx_n;

  fhc_reset_sync mgmt_reset (.clk(clk_mgmt), .rst_req_n(por_n & mgmt_req_n), .rst_n(rst_mgmt_n));
  fhc_reset_sync rx_reset (.clk(clk_eth_rx), .rst_req_n(por_n & rx_req_n), .rst_n(rst_eth_rx_n));
  fhc_reset_sync tx_reset (.clk(clk_eth_tx), .rst_req_n(por_n & tx_req_n), .rst_n(rst_eth_tx_n));

  // DUT
  logic [7:0]  eth_rxd = '0;
  logic [1:0]  eth_rx_ctl = '0;
  logic [7:0]  eth_txd;
  logic [1:0]  eth_tx_ctl;
  logic        mdc, mdio_out, mdio_oe;
  wire         mdio_line;
  logic        test_req = 1'b0, test_write = 1'b0;
  logic [11:0] test_addr = '0;
  logic [31:0] test_wdata = '0;
  logic        test_ack, test_error;
  logic [31:0] test_rdata;
  logic        core_req, core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_ack = 1'b0, core_error = 1'b0;
  logic [31:0] core_rdata = '0;
  logic        pll_alarm;
  logic        trace_read_request, trace_read_pop;
  logic [22:0] trace_read_address;
  logic [8:0]  trace_read_count;
  logic        trace_read_ack = 1'b0, trace_read_valid = 1'b0, trace_read_abort = 1'b0;
  logic [2:0]  trace_read_status = '0;
  logic [31:0] trace_read_data = '0;

  fhc_mgmt dut (
    .clk_mgmt(clk_mgmt), .rst_mgmt_n(rst_mgmt_n),
    .clk_eth_rx(clk_eth_rx), .rst_eth_rx_n(rst_eth_rx_n),
    .clk_eth_tx(clk_eth_tx), .rst_eth_tx_n(rst_eth_tx_n),
    .por_n(por_n),
    .eth_rxd(eth_rxd), .eth_rx_ctl(eth_rx_ctl), .eth_txd(eth_txd), .eth_tx_ctl(eth_tx_ctl),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_line),
    .test_req(test_req), .test_write(test_write), .test_addr(test_addr), .test_wdata(test_wdata),
    .test_ack(test_ack), .test_error(test_error), .test_rdata(test_rdata),
    .core_req(core_req), .core_write(core_write), .core_addr(core_addr), .core_wdata(core_wdata),
    .core_ack(core_ack), .core_error(core_error), .core_rdata(core_rdata),
    .pll_locked(1'b1), .core_held(1'b0), .rst_sdram_n(1'b1), .pll_alarm(pll_alarm),
    .trace_read_request(trace_read_request), .trace_read_address(trace_read_address),
    .trace_read_count(trace_read_count), .trace_read_ack(trace_read_ack),
    .trace_read_status(trace_read_status), .trace_read_valid(trace_read_valid),
    .trace_read_data(trace_read_data), .trace_read_pop(trace_read_pop),
    .trace_read_abort(trace_read_abort)
  );

  // CRC
  // Written in the MSB-first form with the bits of each byte reversed, independently of
  // the reflected form in the RTL.
  logic [7:0] crc_input [2100];

  function automatic logic [31:0] crc_msb_first(input int length);
    logic [31:0] crc = 32'hFFFF_FFFF;
    logic [7:0] data;
    for (int n = 0; n < length; n++)
      for (int i = 0; i < 8; i++) begin
        logic top;
        data = crc_input[n];
        top = crc[31] ^ data[i];
        crc = {crc[30:0], 1'b0};
        if (top)
          crc = crc ^ 32'h04C1_1DB7;
      end
    return crc;
  endfunction

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      reverse8[i] = value[7 - i];
  endfunction

  // FCS byte k as sent on the wire
  function automatic logic [7:0] fcs_byte(input logic [31:0] crc, input int k);
    logic [31:0] inverted = ~crc;
    return reverse8(inverted[31 - 8 * k -: 8]);
  endfunction

  // CORE REGISTER MODEL
  logic [31:0] core_regs [1024];
  int          core_latency = 6;
  logic        core_held_model = 1'b0;
  logic        core_busy = 1'b0;
  int          core_timer;
  logic        core_access_write;
  logic [11:0] core_access_addr;
  logic [31:0] core_access_wdata;
  logic [11:0] core_log [$];

  always @(posedge clk_mgmt) begin
    core_ack   <= 1'b0;
    core_error <= 1'b0;
    if (!rst_mgmt_n) begin
      core_busy <= 1'b0;
    end else if (core_busy) begin
      if (core_req !== 1'b1 || core_addr !== core_access_addr || core_write !== core_access_write
          || core_wdata !== core_access_wdata)
        fail("core request changed before its acknowledge");
      if (core_timer == 0) begin
        core_busy <= 1'b0;
        core_ack  <= 1'b1;
        if (core_held_model) begin
          core_error <= 1'b1;
          core_rdata <= '0;
        end else if (core_access_write) begin
          core_regs[core_access_addr[11:2]] = core_access_wdata;
        end else begin
          core_rdata <= core_regs[core_access_addr[11:2]];
        end
      end else begin
        core_timer <= core_timer - 1;
      end
    end else if (core_req === 1'b1 && !core_ack) begin
      core_busy         <= 1'b1;
      core_timer        <= core_latency;
      core_access_write = core_write;
      core_access_addr  = core_addr;
      core_access_wdata = core_wdata;
      core_log.push_back(core_addr);
      if (core_addr[11:8] == 4'h3)
        fail("mgmt register access reached the core bus");
    end
  end

  // TEST ACCESS PORT
  task automatic test_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                             output logic error, output logic [31:0] value);
    int waited = 0;
    @(negedge clk_mgmt);
    test_req   = 1'b1;
    test_write = write;
    test_addr  = address;
    test_wdata = data;
    do begin
      @(negedge clk_mgmt);
      waited++;
    end while (!test_ack && waited < 5000);
    if (!test_ack)
      fail($sformatf("test port access to %h never acknowledged", address));
    error    = test_error;
    value    = test_rdata;
    test_req = 1'b0;
  endtask

  task automatic test_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    test_access(1'b0, address, 32'd0, error, value);
    if (error)
      fail($sformatf("test port read of %h ended with an error", address));
  endtask

  task automatic test_write_register(input logic [11:0] address, input logic [31:0] value);
    logic error;
    logic [31:0] unused;
    test_access(1'b1, address, value, error, unused);
    if (error)
      fail($sformatf("test port write of %h ended with an error", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    test_read(address, value);
    if (value !== want)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, want));
  endtask

  // Counters MAC_RX_FRAMES to MAC_TX_DROP, last values read
  localparam int RX_FRAMES = 0, FCS_ERROR = 1, RUNT = 2, OVERSIZE = 3, SYMBOL = 4,
                 UNKNOWN_TYPE = 5, RX_DROP = 6, CLOCK_LOST = 7, TX_FRAMES = 8, TX_DROP = 9;
  logic [31:0] counter_base [10];

  task automatic snapshot_counters;
    logic [31:0] value;
    for (int c = 0; c < 10; c++) begin
      test_read(12'h310 + 12'(4 * c), value);
      counter_base[c] = value;
    end
  endtask

  // Checks that every counter moved by exactly the given amounts since the snapshot.
  task automatic expect_counters(input int rx_frames, input int fcs, input int runt, input int oversize,
                                 input int symbol, input int unknown, input int drop, input int lost,
                                 input int tx_frames, input int tx_drop);
    int want [10];
    logic [31:0] value;
    want = '{rx_frames, fcs, runt, oversize, symbol, unknown, drop, lost, tx_frames, tx_drop};
    for (int c = 0; c < 10; c++) begin
      test_read(12'h310 + 12'(4 * c), value);
      if ($isunknown(value) || $isunknown(counter_base[c]) || value - counter_base[c] != want[c])
        fail($sformatf("counter at %h moved by %0d, expected %0d", 12'h310 + 4 * c,
                       value - counter_base[c], want[c]));
    end
  endtask

  // HOST: FRAMES INTO THE PORT
  localparam logic [47:0] PORT_MAC = 48'h0200_0000_0010;
  logic [47:0] destination = PORT_MAC;
  localparam logic [47:0] HOST_MAC = 48'h0200_0000_0099;

  logic [7:0] frame [2048];
  int         frame_length;

  task automatic put_word(input int position, input logic [31:0] value);
    for (int k = 0; k < 4; k++)
      frame[position + k] = value[31 - 8 * k -: 8];
  endtask

  // Builds a request with its FCS; write data is word i = pattern + i.
  task automatic build_request(input logic [7:0] opcode, input logic [7:0] tag, input logic [15:0] count,
                               input logic [31:0] address, input int data_words, input logic [31:0] pattern);
    logic [31:0] crc;
    for (int k = 0; k < 6; k++) begin
      frame[k]     = destination[47 - 8 * k -: 8];
      frame[6 + k] = HOST_MAC[47 - 8 * k -: 8];
    end
    frame[12] = 8'h88;
    frame[13] = 8'hB6;
    frame[14] = opcode;
    frame[15] = tag;
    frame[16] = count[15:8];
    frame[17] = count[7:0];
    put_word(18, address);
    for (int i = 0; i < data_words; i++)
      put_word(22 + 4 * i, pattern + i);
    frame_length = 22 + 4 * data_words;
    while (frame_length < 60)
      frame[frame_length++] = 8'h00;
    seal_frame();
  endtask

  task automatic seal_frame;
    logic [31:0] crc;
    for (int n = 0; n < frame_length; n++)
      crc_input[n] = frame[n];
    crc = crc_msb_first(frame_length);
    for (int k = 0; k < 4; k++)
      frame[frame_length + k] = fcs_byte(crc, k);
    frame_length += 4;
  endtask

  // Sends the frame in its eth_rx cycles. preamble is the count of 0x55 bytes, error_at the
  // frame byte carrying RX_ER (-1 for none), gap the idle cycles after it.
  bit abort_send = 1'b0;

  task automatic send_frame(input int preamble = 7, input int error_at = -1, input int gap = 12,
                            input bit aligned = 1'b0);
    if (!aligned)
      @(posedge clk_eth_rx);
    #0.5;
    for (int k = 0; k < preamble && !abort_send; k++) begin
      eth_rxd = 8'h55;
      eth_rx_ctl = 2'b11;
      @(posedge clk_eth_rx);
      #0.5;
    end
    eth_rxd = 8'hD5;
    eth_rx_ctl = 2'b11;
    @(posedge clk_eth_rx);
    #0.5;
    for (int n = 0; n < frame_length && !abort_send; n++) begin
      eth_rxd = frame[n];
      eth_rx_ctl = n == error_at ? 2'b01 : 2'b11;
      @(posedge clk_eth_rx);
      #0.5;
    end
    eth_rx_ctl = 2'b00;
    eth_rxd = 8'h00;
    repeat (gap) @(posedge clk_eth_rx);
  endtask

  // PORT MAC CROSSING
  // The receiver loads its copy whenever its synchronized flag is high, so the mgmt side
  // may change the word only after the flag has been seen low through both flops.
  always @(dut.registers.port_mac_cross)
    if (por_n === 1'b1 && (dut.port_mac_valid !== 1'b0 || dut.mac_rx.mac_valid_synchronizer.meta !== 1'b0
                           || dut.mac_rx.mac_valid_sync !== 1'b0))
      fail("port MAC crossing word changed while the receiver could load it");

  // RESPONSE MONITOR
  logic [7:0] responses [64][2048];
  int         response_length [64];
  int         responses_written = 0;
  int         responses_read = 0;
  int         cut_frames = 0;
  int         cut_base;
  logic [7:0] wire_bytes [2100];
  int         wire_count = 0;
  int         idle_count = 100;
  bit         tx_reset_seen = 1'b0;
  bit         in_frame = 1'b0;

  always @(posedge clk_eth_tx) begin
    if (dut.response_tx_rst_n !== 1'b1)
      tx_reset_seen = 1'b1;
    if (eth_tx_ctl[1] !== eth_tx_ctl[0])
      fail("TX_ER sent");
    if (rst_eth_tx_n === 1'b1 && ($isunknown(eth_tx_ctl) || (eth_tx_ctl[0] === 1'b1 && $isunknown(eth_txd))))
      fail("unknown value on the transmit lanes");
    if (eth_tx_ctl[0] === 1'b1) begin
      if (!in_frame && idle_count < 12 && !tx_reset_seen)
        fail($sformatf("inter-frame gap of %0d bytes", idle_count));
      in_frame = 1'b1;
      if (wire_count < 2100)
        wire_bytes[wire_count] = eth_txd;
      wire_count++;
    end else begin
      if (in_frame)
        finish_response();
      in_frame = 1'b0;
      idle_count++;
    end
  end

  task automatic finish_response;
    logic [31:0] crc;
    int length;
    bit good;
    length = wire_count - 8;
    good = wire_count >= 12;
    for (int k = 0; k < 7 && good; k++)
      good = wire_bytes[k] == 8'h55;
    good = good && wire_bytes[7] == 8'hD5;
    if (good) begin
      for (int n = 0; n < length - 4; n++)
        crc_input[n] = wire_bytes[8 + n];
      crc = crc_msb_first(length - 4);
      for (int k = 0; k < 4; k++)
        good = good && wire_bytes[8 + length - 4 + k] == fcs_byte(crc, k);
    end
    if (!good && tx_reset_seen) begin
      cut_frames++;
    end else if (!good) begin
      fail($sformatf("response frame of %0d bytes with a bad preamble or FCS", wire_count));
    end else begin
      if (length < 64)
        fail($sformatf("response frame of %0d bytes, under 64", length));
      for (int n = 0; n < length - 4; n++)
        responses[responses_written % 64][n] = wire_bytes[8 + n];
      response_length[responses_written % 64] = length - 4;
      responses_written++;
    end
    wire_count = 0;
    idle_count = 0;
    tx_reset_seen = 1'b0;
  endtask

  // Expected read data of the next response
  logic [31:0] expect_data [256];

  function automatic logic [31:0] response_word(input int index, input int position);
    return {responses[index][position], responses[index][position + 1], responses[index][position + 2],
            responses[index][position + 3]};
  endfunction

  task automatic expect_response(input logic [7:0] opcode, input logic [7:0] tag, input logic [15:0] count,
                                 input logic [31:0] address, input logic [7:0] status,
                                 input int words_done, input bit with_data, input int timeout_us = 200);
    int index;
    int length;
    int waited = 0;
    while (responses_read == responses_written && waited < timeout_us * 1000) begin
      #10;
      waited += 10;
    end
    if (responses_read == responses_written) begin
      fail($sformatf("no response to tag %0d", tag));
      return;
    end
    index = responses_read % 64;
    responses_read++;
    length = response_length[index];
    for (int k = 0; k < 6; k++) begin
      if (responses[index][k] !== HOST_MAC[47 - 8 * k -: 8])
        fail("response destination is not the host");
      if (responses[index][6 + k] !== dut.registers.port_mac[47 - 8 * k -: 8])
        fail("response source is not the port");
    end
    if ({responses[index][12], responses[index][13]} !== 16'h88B6)
      fail("response EtherType");
    if (responses[index][14] !== (opcode | 8'h80) || responses[index][15] !== tag
        || {responses[index][16], responses[index][17]} !== count || response_word(index, 18) !== address)
      fail($sformatf("response header %h %h %h %h, expected %h %h %h %h", responses[index][14],
                     responses[index][15], {responses[index][16], responses[index][17]},
                     response_word(index, 18), opcode | 8'h80, tag, count, address));
    if (responses[index][22] !== status || responses[index][23] !== 8'h00
        || {responses[index][24], responses[index][25]} !== 16'(words_done))
      fail($sformatf("response tag %0d status %h words done %0d, expected %h and %0d", tag,
                     responses[index][22], {responses[index][24], responses[index][25]}, status, words_done));
    if (length !== ((with_data ? 26 + 4 * words_done : 26) < 60 ? 60 : (with_data ? 26 + 4 * words_done : 26)))
      fail($sformatf("response length %0d", length));
    if (with_data)
      for (int i = 0; i < words_done; i++)
        if (response_word(index, 26 + 4 * i) !== expect_data[i])
          fail($sformatf("response word %0d is %h, expected %h", i, response_word(index, 26 + 4 * i),
                         expect_data[i]));
    for (int n = with_data ? 26 + 4 * words_done : 26; n < length; n++)
      if (responses[index][n] !== 8'h00)
        fail("padding byte not zero");
  endtask

  task automatic expect_no_response(input int wait_us);
    #(wait_us * 1000);
    if (responses_read != responses_written) begin
      fail($sformatf("unexpected response with tag %0d", responses[responses_read % 64][15]));
      responses_read = responses_written;
    end
  endtask

  // TRACE READOUT MODEL
  int   trace_answer = 5;
  int   trace_abort_after = -1;
  int   trace_left = 0;
  int   trace_given = 0;
  int   trace_timer = 0;
  logic [22:0] trace_next;

  always @(posedge clk_mgmt) begin
    trace_read_ack   <= 1'b0;
    trace_read_abort <= 1'b0;
    if (trace_read_pop && !trace_read_valid)
      fail("trace word popped while none was valid");
    if (trace_left > 0) begin
      if (trace_read_pop) begin
        trace_left--;
        trace_given++;
        trace_next = trace_next + 1'b1;
      end
      if (trace_left > 0 && trace_given == trace_abort_after) begin
        trace_read_valid <= 1'b0;
        trace_read_abort <= 1'b1;
        trace_left = 0;
      end else if (trace_left > 0) begin
        trace_read_valid <= ($urandom % 4) != 0;
        trace_read_data  <= {9'h15A, trace_next};
      end else begin
        trace_read_valid <= 1'b0;
      end
    end else if (trace_read_request && !trace_read_ack) begin
      if (trace_timer < 3) begin
        trace_timer++;
      end else begin
        trace_timer = 0;
        trace_read_ack    <= 1'b1;
        trace_read_status <= 3'(trace_answer);
        if (trace_answer == 0) begin
          trace_left  = trace_read_count;
          trace_given = 0;
          trace_next  = trace_read_address;
        end
      end
    end
  end

  // PHY MODEL ON MDIO
  logic        phy_oe = 1'b0, phy_out = 1'b1;
  logic [15:0] phy_regs [32];
  int          phy_address = 1;
  int          ones = 0;
  int          bit_number = -1;
  logic [13:0] phy_header;
  logic [15:0] phy_data;
  realtime     last_mdc_rise = 0;
  realtime     previous_mdc_rise = 0;

  assign mdio_line = mdio_oe ? mdio_out : (phy_oe ? phy_out : 1'b1);

  logic oe_at_rise = 1'b0;

  always @(mdio_out)
    if (mdio_oe && oe_at_rise && $realtime - last_mdc_rise != 256.0)
      fail($sformatf("MDIO changed %0.1f ns after the MDC rise", $realtime - last_mdc_rise));

  always @(posedge mdc) begin
    logic b;
    b = mdio_line;
    if (mdio_oe && phy_oe)
      fail("MDIO driven from both ends");
    oe_at_rise = mdio_oe;
    previous_mdc_rise = last_mdc_rise;
    last_mdc_rise = $realtime;
    if (bit_number > 0 && last_mdc_rise - previous_mdc_rise != 512.0)
      fail($sformatf("MDC period %0.1f ns", last_mdc_rise - previous_mdc_rise));
    if (bit_number < 0) begin
      if (b)
        ones++;
      else begin
        if (ones >= 32)
          bit_number = 32;
        ones = 0;
      end
    end else begin
      bit_number++;
      if (bit_number == 33 && !b)
        fail("MDIO start bits");
      if (bit_number >= 34 && bit_number <= 45)
        phy_header = {phy_header[12:0], b};
      if (phy_header[9:5] == 5'(phy_address) && phy_header[11:10] == 2'b10) begin
        if (bit_number == 46) begin
          phy_oe <= #20 1'b1;
          phy_out <= #20 1'b0;
        end else if (bit_number >= 47 && bit_number <= 62) begin
          phy_out <= #20 phy_regs[phy_header[4:0]][62 - bit_number];
        end else if (bit_number == 63) begin
          phy_oe <= #20 1'b0;
        end
      end
      if (bit_number >= 48)
        phy_data = {phy_data[14:0], b};
      if (bit_number == 63) begin
        if (phy_header[11:10] == 2'b01 && phy_header[9:5] == 5'(phy_address))
          phy_regs[phy_header[4:0]] = phy_data;
        bit_number = -1;
      end
    end
  end

  // Keeps the header of the current frame aligned: bits 34 to 45 fill it left to right.
  always @(posedge mdc)
    if (bit_number == 33)
      phy_header = '0;

  // HELPERS
  task automatic mgmt_cycles(input int n);
    repeat (n) @(posedge clk_mgmt);
  endtask

  task automatic wait_mdio_idle;
    logic [31:0] value;
    int polls = 0;
    do begin
      test_read(12'h30C, value);
      polls++;
    end while (value[31] && polls < 2000);
    if (value[31])
      fail("MDIO stays busy");
  endtask

  // Single register read of core register a by request
  task automatic request_read(input logic [7:0] tag, input logic [31:0] address, input int count);
    build_request(8'h01, tag, 16'(count), address, 0, 0);
    send_frame();
    for (int i = 0; i < count; i++)
      expect_data[i] = core_regs[address[11:2] + i];
  endtask

  // TESTS
  initial begin
    logic [31:0] value;
    logic error;
    int first;
    int engine_seen;

    for (int i = 0; i < 1024; i++)
      core_regs[i] = 32'hC000_0000 + i;
    for (int i = 0; i < 2048; i++)
      frame[i] = 8'(i * 7);
    for (int i = 0; i < 32; i++)
      phy_regs[i] = 16'h1000 + 16'(i);

    // bench CRC against the standard check value of "123456789"
    for (int i = 0; i < 9; i++)
      crc_input[i] = 8'h31 + 8'(i);
    value = ~crc_msb_first(9);
    for (int i = 0; i < 32; i++)
      if (value[31 - i] != ((32'hCBF4_3926 >> i) & 1))
        fail("bench CRC check value");

    #100 por_n = 1'b1;
    mgmt_cycles(20);

    // REGISTER READ
    begin_test("read");
    snapshot_counters();
    expect_register(12'h300, 32'h0000_0200, "MGMT_MAC_HI default");
    expect_register(12'h304, 32'h0000_0010, "MGMT_MAC_LO default");
    request_read(8'h11, 32'h0000_0040, 1);
    expect_response(8'h01, 8'h11, 16'd1, 32'h0000_0040, 8'h00, 1, 1'b1);
    expect_counters(1, 0, 0, 0, 0, 0, 0, 0, 1, 0);
    end_test();

    // WRITE AND MULTI-WORD
    begin_test("write");
    build_request(8'h02, 8'h12, 16'd1, 32'h0000_0004, 1, 32'h1234_5678);
    send_frame();
    expect_response(8'h02, 8'h12, 16'd1, 32'h0000_0004, 8'h00, 1, 1'b0);
    if (core_regs[1] !== 32'h1234_5678)
      fail($sformatf("register 0x004 holds %h after the write", core_regs[1]));
    end_test();

    begin_test("multi-word");
    build_request(8'h02, 8'h13, 16'd16, 32'h0000_0080, 16, 32'hAB00_0000);
    send_frame();
    expect_response(8'h02, 8'h13, 16'd16, 32'h0000_0080, 8'h00, 16, 1'b0);
    for (int i = 0; i < 16; i++)
      if (core_regs[32 + i] !== 32'hAB00_0000 + i)
        fail($sformatf("word %0d of the multi-word write holds %h", i, core_regs[32 + i]));
    request_read(8'h14, 32'h0000_0078, 20);
    expect_response(8'h01, 8'h14, 16'd20, 32'h0000_0078, 8'h00, 20, 1'b1);
    // a local register by request
    build_request(8'h01, 8'h15, 16'd2, 32'h0000_0300, 0, 0);
    send_frame();
    expect_data[0] = 32'h0000_0200;
    expect_data[1] = 32'h0000_0010;
    expect_response(8'h01, 8'h15, 16'd2, 32'h0000_0300, 8'h00, 2, 1'b1);
    end_test();

    // STATUS 2 AND 3, TRACE READS
    begin_test("status");
    build_request(8'h07, 8'h21, 16'd1, 32'h0, 0, 0);
    send_frame();
    expect_response(8'h07, 8'h21, 16'd1, 32'h0, 8'h02, 0, 1'b0);
    build_request(8'h01, 8'h22, 16'd0, 32'h0, 0, 0);
    send_frame();
    expect_response(8'h01, 8'h22, 16'd0, 32'h0, 8'h03, 0, 1'b0);
    build_request(8'h01, 8'h23, 16'd257, 32'h0, 0, 0);
    send_frame();
    expect_response(8'h01, 8'h23, 16'd257, 32'h0, 8'h03, 0, 1'b0);
    build_request(8'h01, 8'h24, 16'd1, 32'h2, 0, 0);
    send_frame();
    expect_response(8'h01, 8'h24, 16'd1, 32'h2, 8'h03, 0, 1'b0);
    build_request(8'h01, 8'h25, 16'd2, 32'hFFC, 0, 0);
    send_frame();
    expect_response(8'h01, 8'h25, 16'd2, 32'hFFC, 8'h03, 0, 1'b0);
    build_request(8'h01, 8'h26, 16'd1, 32'hFFC, 0, 0);
    send_frame();
    expect_data[0] = core_regs[1023];
    expect_response(8'h01, 8'h26, 16'd1, 32'hFFC, 8'h00, 1, 1'b1);
    build_request(8'h02, 8'h27, 16'd20, 32'h0, 19, 32'h0);
    send_frame();
    expect_response(8'h02, 8'h27, 16'd20, 32'h0, 8'h03, 0, 1'b0);
    build_request(8'h03, 8'h28, 16'd4, 32'h0080_0000, 0, 0);
    send_frame();
    expect_response(8'h03, 8'h28, 16'd4, 32'h0080_0000, 8'h03, 0, 1'b0);
    trace_answer = 5;
    build_request(8'h03, 8'h29, 16'd4, 32'h0000_0100, 0, 0);
    send_frame();
    expect_response(8'h03, 8'h29, 16'd4, 32'h0000_0100, 8'h05, 0, 1'b0);
    trace_answer = 4;
    build_request(8'h03, 8'h2A, 16'd4, 32'h0000_0100, 0, 0);
    send_frame();
    expect_response(8'h03, 8'h2A, 16'd4, 32'h0000_0100, 8'h04, 0, 1'b0);
    trace_answer = 0;
    build_request(8'h03, 8'h2B, 16'd40, 32'h007F_FFF0, 0, 0);
    send_frame();
    for (int i = 0; i < 40; i++)
      expect_data[i] = {9'h15A, 23'h7F_FFF0 + 23'(i)};
    expect_response(8'h03, 8'h2B, 16'd40, 32'h007F_FFF0, 8'h00, 40, 1'b1);
    trace_abort_after = 9;
    build_request(8'h03, 8'h2C, 16'd40, 32'h0000_1000, 0, 0);
    send_frame();
    for (int i = 0; i < 9; i++)
      expect_data[i] = {9'h15A, 23'h1000 + 23'(i)};
    expect_response(8'h03, 8'h2C, 16'd40, 32'h0000_1000, 8'h05, 9, 1'b1);
    trace_abort_after = -1;
    trace_answer = 5;
    core_held_model = 1'b1;
    build_request(8'h01, 8'h2D, 16'd3, 32'h0000_0010, 0, 0);
    send_frame();
    expect_response(8'h01, 8'h2D, 16'd3, 32'h0000_0010, 8'h01, 0, 1'b1);
    core_held_model = 1'b0;
    end_test();

    // DROPPED FRAMES
    begin_test("bad FCS");
    snapshot_counters();
    request_read(8'h31, 32'h0, 1);
    expect_response(8'h01, 8'h31, 16'd1, 32'h0, 8'h00, 1, 1'b1);
    build_request(8'h01, 8'h32, 16'd1, 32'h0, 0, 0);
    frame[frame_length - 2] ^= 8'h01;
    send_frame();
    expect_no_response(3);
    expect_counters(1, 1, 0, 0, 0, 0, 0, 0, 1, 0);
    end_test();

    begin_test("runt");
    snapshot_counters();
    build_request(8'h01, 8'h33, 16'd1, 32'h0, 0, 0);
    frame_length = 59;
    seal_frame();
    send_frame();
    expect_no_response(3);
    expect_counters(0, 0, 1, 0, 0, 0, 0, 0, 0, 0);
    build_request(8'h01, 8'h34, 16'd1, 32'h0, 0, 0);
    frame_length = 60;
    seal_frame();
    send_frame();
    expect_data[0] = core_regs[0];
    expect_response(8'h01, 8'h34, 16'd1, 32'h0, 8'h00, 1, 1'b1);
    end_test();

    begin_test("oversize");
    snapshot_counters();
    build_request(8'h02, 8'h35, 16'd256, 32'h400, 256, 32'h5000_0000);
    frame_length = 1514;
    seal_frame();
    send_frame();
    expect_response(8'h02, 8'h35, 16'd256, 32'h400, 8'h00, 256, 1'b0);
    build_request(8'h02, 8'h36, 16'd256, 32'h400, 256, 32'h6000_0000);
    frame_length = 1515;
    seal_frame();
    send_frame();
    expect_no_response(3);
    expect_counters(1, 0, 0, 1, 0, 0, 0, 0, 1, 0);
    if (core_regs[261] !== 32'h5000_0005)
      fail("the oversize write reached a register");
    end_test();

    begin_test("unknown type");
    snapshot_counters();
    build_request(8'h01, 8'h37, 16'd1, 32'h0, 0, 0);
    frame[13] = 8'hB7;
    frame_length -= 4;
    seal_frame();
    send_frame();
    expect_no_response(3);
    expect_counters(0, 0, 0, 0, 0, 1, 0, 0, 0, 0);
    end_test();

    begin_test("wrong destination");
    snapshot_counters();
    build_request(8'h01, 8'h38, 16'd1, 32'h0, 0, 0);
    frame[5] = 8'h11;
    frame[13] = 8'hB7;
    frame_length -= 4;
    seal_frame();
    send_frame();
    expect_no_response(3);
    expect_counters(0, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    end_test();

    begin_test("RX_ER");
    snapshot_counters();
    build_request(8'h01, 8'h39, 16'd1, 32'h0, 0, 0);
    send_frame(7, 30);
    expect_no_response(3);
    build_request(8'h01, 8'h3A, 16'd1, 32'h0, 0, 0);
    send_frame(8);
    expect_no_response(3);
    build_request(8'h01, 8'h3B, 16'd1, 32'h0, 0, 0);
    send_frame(0);
    expect_data[0] = core_regs[0];
    expect_response(8'h01, 8'h3B, 16'd1, 32'h0, 8'h00, 1, 1'b1);
    expect_counters(1, 0, 0, 0, 2, 0, 0, 0, 1, 0);
    end_test();

    // QUEUE
    begin_test("back-to-back");
    snapshot_counters();
    core_latency = 40;
    request_read(8'h41, 32'h100, 4);
    build_request(8'h02, 8'h42, 16'd2, 32'h0000_0200, 2, 32'h7700_0000);
    send_frame();
    expect_response(8'h01, 8'h41, 16'd4, 32'h100, 8'h00, 4, 1'b1);
    expect_response(8'h02, 8'h42, 16'd2, 32'h0000_0200, 8'h00, 2, 1'b0);
    expect_counters(2, 0, 0, 0, 0, 0, 0, 0, 2, 0);
    end_test();

    begin_test("third request");
    snapshot_counters();
    core_latency = 200;
    request_read(8'h43, 32'h100, 4);
    build_request(8'h01, 8'h44, 16'd1, 32'h104, 0, 0);
    send_frame();
    build_request(8'h01, 8'h45, 16'd1, 32'h108, 0, 0);
    send_frame();
    for (int i = 0; i < 4; i++)
      expect_data[i] = core_regs[64 + i];
    expect_response(8'h01, 8'h43, 16'd4, 32'h100, 8'h00, 4, 1'b1);
    expect_data[0] = core_regs[65];
    expect_response(8'h01, 8'h44, 16'd1, 32'h104, 8'h00, 1, 1'b1);
    expect_no_response(5);
    expect_counters(2, 0, 0, 0, 0, 0, 1, 0, 2, 0);
    core_latency = 6;
    end_test();

    begin_test("during a long response");
    snapshot_counters();
    request_read(8'h46, 32'h400, 256);
    fork
      expect_response(8'h01, 8'h46, 16'd256, 32'h400, 8'h00, 256, 1'b1);
      begin
        wait (eth_tx_ctl[0] === 1'b1);
        repeat (200) @(posedge clk_eth_rx);
        build_request(8'h01, 8'h47, 16'd1, 32'h7FC, 0, 0);
        send_frame();
      end
    join
    expect_data[0] = core_regs[511];
    expect_response(8'h01, 8'h47, 16'd1, 32'h7FC, 8'h00, 1, 1'b1);
    expect_counters(2, 0, 0, 0, 0, 0, 0, 0, 2, 0);
    end_test();

    // Each request lands in the slot that the previous one left, so the two slots take
    // turns as the older one.
    begin_test("queue order");
    snapshot_counters();
    build_request(8'h01, 8'h91, 16'd256, 32'h400, 0, 0);
    send_frame();
    build_request(8'h01, 8'h92, 16'd100, 32'h800, 0, 0);
    send_frame();
    wait (eth_tx_ctl[0] === 1'b1);
    build_request(8'h01, 8'h93, 16'd1, 32'hA00, 0, 0);
    send_frame();
    wait (eth_tx_ctl[0] === 1'b0);
    wait (eth_tx_ctl[0] === 1'b1);
    build_request(8'h01, 8'h94, 16'd1, 32'hA04, 0, 0);
    send_frame();
    for (int i = 0; i < 256; i++)
      expect_data[i] = core_regs[256 + i];
    expect_response(8'h01, 8'h91, 16'd256, 32'h400, 8'h00, 256, 1'b1);
    for (int i = 0; i < 100; i++)
      expect_data[i] = core_regs[512 + i];
    expect_response(8'h01, 8'h92, 16'd100, 32'h800, 8'h00, 100, 1'b1);
    expect_data[0] = core_regs[640];
    expect_response(8'h01, 8'h93, 16'd1, 32'hA00, 8'h00, 1, 1'b1);
    expect_data[0] = core_regs[641];
    expect_response(8'h01, 8'h94, 16'd1, 32'hA04, 8'h00, 1, 1'b1);
    expect_counters(4, 0, 0, 0, 0, 0, 0, 0, 4, 0);
    end_test();

    // The short write arrives while the long one holds slot 0, so it is queued in slot 1.
    begin_test("slot lengths");
    build_request(8'h02, 8'hA0, 16'd20, 32'hC00, 20, 32'hA000_0000);
    send_frame();
    build_request(8'h02, 8'hA1, 16'd20, 32'hC00, 19, 32'hA100_0000);
    send_frame();
    expect_response(8'h02, 8'hA0, 16'd20, 32'hC00, 8'h00, 20, 1'b0);
    expect_response(8'h02, 8'hA1, 16'd20, 32'hC00, 8'h03, 0, 1'b0);
    end_test();

    // ARBITRATION
    begin_test("two masters");
    core_latency = 3;
    core_log.delete();
    fork
      begin
        request_read(8'h48, 32'h000, 8);
        expect_response(8'h01, 8'h48, 16'd8, 32'h000, 8'h00, 8, 1'b1);
      end
      begin
        wait (core_req === 1'b1 && core_addr == 12'h000);
        for (int i = 0; i < 12; i++)
          test_read(12'h800, value);
      end
    join
    first = -1;
    engine_seen = 0;
    for (int i = 0; i < core_log.size(); i++)
      if (core_log[i] != 12'h800) begin
        if (first >= 0 && i - first > 2)
          fail($sformatf("%0d test port accesses between two engine accesses", i - first - 1));
        first = i;
        engine_seen++;
      end
    if (engine_seen != 8)
      fail($sformatf("%0d engine accesses seen", engine_seen));
    core_latency = 6;
    end_test();

    // MDIO
    begin_test("MDIO");
    phy_regs[5] = 16'h1234;
    test_write_register(12'h308, {5'd0, 1'b0, 5'd1, 5'd5, 16'h0000});
    test_write_register(12'h308, {5'd0, 1'b1, 5'd1, 5'd9, 16'h5555});
    wait_mdio_idle();
    expect_register(12'h30C, 32'h0001_1234, "MDIO read of PHY 1 register 5");
    if (phy_regs[9] !== 16'h1009)
      fail("a command while busy reached the PHY");
    test_write_register(12'h30C, 32'h0);
    test_write_register(12'h308, {5'd0, 1'b1, 5'd1, 5'd9, 16'hBEEF});
    wait_mdio_idle();
    if (phy_regs[9] !== 16'hBEEF)
      fail($sformatf("MDIO write left %h in PHY register 9", phy_regs[9]));
    test_write_register(12'h308, {5'd0, 1'b0, 5'd1, 5'd9, 16'h0000});
    wait_mdio_idle();
    expect_register(12'h30C, 32'h0000_BEEF, "MDIO read back");
    test_write_register(12'h308, {5'd0, 1'b0, 5'd7, 5'd2, 16'h0000});
    wait_mdio_idle();
    expect_register(12'h30C, 32'h0000_FFFF, "MDIO read of an absent PHY");
    end_test();

    // RXC LOSS
    begin_test("RXC stop");
    snapshot_counters();
    expect_register(12'h338, 32'h0000_0009, "MGMT_STATUS with RXC running");
    build_request(8'h01, 8'h51, 16'd1, 32'h0, 0, 0);
    fork
      send_frame();
      begin
        repeat (30) @(posedge clk_eth_rx);
        rxc_run = 1'b0;
      end
    join_any
    mgmt_cycles(100);
    expect_register(12'h338, 32'h0000_0001, "MGMT_STATUS with RXC stopped");
    expect_register(12'h33C, 32'h0000_0002, "MGMT_ALARM with RXC stopped");
    rxc_run = 1'b1;
    wait fork;
    mgmt_cycles(100);
    expect_register(12'h338, 32'h0000_0009, "MGMT_STATUS after RXC returns");
    expect_register(12'h33C, 32'h0000_0002, "MGMT_ALARM stays set");
    test_write_register(12'h33C, 32'h2);
    expect_register(12'h33C, 32'h0000_0000, "MGMT_ALARM cleared");
    request_read(8'h52, 32'h8, 1);
    expect_response(8'h01, 8'h52, 16'd1, 32'h8, 8'h00, 1, 1'b1);
    expect_counters(1, 1, 0, 0, 0, 0, 0, 1, 1, 0);
    end_test();

    // PORT MAC ADDRESS
    begin_test("port MAC");
    snapshot_counters();
    build_request(8'h02, 8'h55, 16'd1, 32'h304, 1, 32'h0000_0077);
    send_frame();
    expect_response(8'h02, 8'h55, 16'd1, 32'h304, 8'h00, 1, 1'b0);
    if (dut.registers.port_mac !== 48'h0200_0000_0077)
      fail("the response to the MGMT_MAC_LO write did not come from the new address");
    request_read(8'h56, 32'h40, 1);
    expect_no_response(3);
    destination = 48'h0200_0000_0077;
    request_read(8'h57, 32'h44, 1);
    expect_response(8'h01, 8'h57, 16'd1, 32'h44, 8'h00, 1, 1'b1);
    expect_counters(2, 0, 0, 0, 0, 0, 0, 0, 2, 0);
    mgmt_req_n = 1'b0;
    mgmt_cycles(2);
    mgmt_req_n = 1'b1;
    @(posedge rst_mgmt_n);
    destination = PORT_MAC;
    build_request(8'h01, 8'h58, 16'd1, 32'h48, 0, 0);
    send_frame();
    expect_data[0] = core_regs[18];
    expect_response(8'h01, 8'h58, 16'd1, 32'h48, 8'h00, 1, 1'b1);
    expect_register(12'h304, 32'h0000_0010, "MGMT_MAC_LO after the mgmt reset");
    end_test();

    // RESETS
    begin_test("mgmt reset");
    core_latency = 300;
    request_read(8'h61, 32'h0, 4);
    build_request(8'h01, 8'h62, 16'd1, 32'h0, 0, 0);
    send_frame();
    mgmt_cycles(50);
    mgmt_req_n = 1'b0;
    mgmt_cycles(3);
    mgmt_req_n = 1'b1;
    core_latency = 6;
    wait (core_busy == 1'b0);
    @(posedge rst_mgmt_n);
    fork
      begin
        build_request(8'h01, 8'h63, 16'd1, 32'h44, 0, 0);
        @(posedge clk_eth_rx);
        send_frame(7, -1, 12, 1'b1);
      end
      begin
        @(negedge clk_mgmt);
        test_read(12'h310, value);
        if (value !== 32'd0)
          fail("MAC_RX_FRAMES not cleared by the mgmt reset");
      end
    join
    expect_data[0] = core_regs[17];
    expect_response(8'h01, 8'h63, 16'd1, 32'h44, 8'h00, 1, 1'b1);
    expect_no_response(5);
    end_test();

    // The mgmt reset clears the counters, so they are checked from zero.
    begin_test("mgmt reset during a response");
    request_read(8'h65, 32'h400, 200);
    wait (eth_tx_ctl[0] === 1'b1);
    repeat (300) @(posedge clk_eth_tx);
    cut_base = cut_frames;
    mgmt_req_n = 1'b0;
    mgmt_cycles(2);
    mgmt_req_n = 1'b1;
    @(posedge rst_mgmt_n);
    request_read(8'h66, 32'h404, 1);
    expect_response(8'h01, 8'h66, 16'd1, 32'h404, 8'h00, 1, 1'b1);
    expect_no_response(5);
    if (cut_frames != cut_base + 1)
      fail($sformatf("%0d cut frames seen, expected 1", cut_frames - cut_base));
    for (int c = 0; c < 10; c++)
      counter_base[c] = '0;
    expect_counters(1, 0, 0, 0, 0, 0, 0, 0, 1, 0);
    end_test();

    // The request in service is a long write, whose data words are still read from its
    // slot when the request after the reset arrives.
    begin_test("eth_rx reset");
    snapshot_counters();
    core_latency = 40;
    build_request(8'h02, 8'h71, 16'd256, 32'h400, 256, 32'h7100_0000);
    send_frame();
    build_request(8'h01, 8'h72, 16'd1, 32'h4, 0, 0);
    send_frame();
    build_request(8'h01, 8'h73, 16'd1, 32'h8, 0, 0);
    fork
      send_frame();
      begin
        repeat (40) @(posedge clk_eth_rx);
        abort_send = 1'b1;
        rx_req_n = 1'b0;
        mgmt_cycles(3);
        abort_send = 1'b0;
        build_request(8'h01, 8'h74, 16'd1, 32'hC, 0, 0);
        rx_req_n = 1'b1;
        @(posedge rst_eth_rx_n);
        send_frame(7, -1, 12, 1'b1);
      end
    join
    expect_response(8'h02, 8'h71, 16'd256, 32'h400, 8'h00, 256, 1'b0);
    for (int i = 0; i < 256; i++)
      if (core_regs[256 + i] !== 32'h7100_0000 + i)
        fail($sformatf("word %0d of the write in service holds %h", i, core_regs[256 + i]));
    core_latency = 6;
    expect_data[0] = core_regs[3];
    expect_response(8'h01, 8'h74, 16'd1, 32'hC, 8'h00, 1, 1'b1);
    expect_no_response(5);
    expect_counters(3, 0, 0, 0, 0, 0, 0, 0, 2, 0);
    end_test();

    // A frame committed just before a minimum eth_rx reset is answered only if the engine
    // had already taken it when the reset came.
    begin_test("eth_rx reset after a commit");
    for (int delay = 0; delay <= 60; delay += 2) begin
      bit serving;
      build_request(8'h01, 8'(8'hA0 + delay), 16'd1, 32'h50, 0, 0);
      fork
        send_frame();
        begin
          do @(negedge clk_eth_rx); while (dut.mac_rx.commit !== 1'b1);
          @(posedge clk_eth_rx);
          #(delay * 1ns);
          serving = dut.engine.state != 4'd0;
          rx_req_n = 1'b0;
          #32ns;
          rx_req_n = 1'b1;
        end
      join
      wait (rst_eth_rx_n === 1'b1);
      if (serving) begin
        expect_data[0] = core_regs[20];
        expect_response(8'h01, 8'(8'hA0 + delay), 16'd1, 32'h50, 8'h00, 1, 1'b1);
      end else begin
        expect_no_response(3);
      end
    end
    end_test();

    begin_test("eth_tx reset");
    snapshot_counters();
    cut_base = cut_frames;
    request_read(8'h81, 32'h0, 200);
    wait (eth_tx_ctl[0] === 1'b1);
    repeat (300) @(posedge clk_eth_tx);
    tx_req_n = 1'b0;
    if (cut_frames != cut_base)
      fail("a frame was cut before the reset");
    build_request(8'h01, 8'h82, 16'd1, 32'h10, 0, 0);
    send_frame();
    mgmt_cycles(300);
    tx_req_n = 1'b1;
    @(posedge rst_eth_tx_n);
    fork
      begin
        build_request(8'h01, 8'h83, 16'd2, 32'h14, 0, 0);
        send_frame();
      end
    join
    expect_data[0] = core_regs[5];
    expect_data[1] = core_regs[6];
    expect_response(8'h01, 8'h83, 16'd2, 32'h14, 8'h00, 2, 1'b1);
    expect_no_response(5);
    if (cut_frames != cut_base + 1)
      fail($sformatf("%0d cut frames seen, expected 1", cut_frames - cut_base));
    expect_counters(3, 0, 0, 0, 0, 0, 0, 0, 1, 1);
    end_test();

    if (errors == 0)
      $display("PASS tb_mgmt");
    else
      $display("FAIL tb_mgmt: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_mgmt: time-out in %s", current);
    $finish;
  end

endmodule
