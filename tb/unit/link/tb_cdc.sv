// Clock-crossing library: Gray FIFO and register handshake under single-side resets.
`timescale 1ps/1ps
module tb_cdc;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  // CLOCKS
  logic clk_link = 0;
  logic clk_core = 0;
  logic clk_mgmt = 0;

  always #3333 clk_link = ~clk_link;
  always #10172 clk_core = ~clk_core;
  always #8000 clk_mgmt = ~clk_mgmt;

  // FIFO UNDER TEST
  // Words carry a generation and a sequence number, so a stale word read after a reset
  // and any gap or reorder inside a generation are seen.
  logic        write_rst_n = 0;
  logic        read_rst_n = 0;
  logic        write_valid = 0;
  logic [31:0] write_data = 0;
  logic        write_ready;
  logic        write_held;
  logic        read_valid;
  logic [31:0] read_data;
  logic        read_enable = 0;
  logic        read_held;

  /* verilator lint_off PINCONNECTEMPTY */
  fhc_async_fifo #(.WIDTH(32), .DEPTH(16)) fifo (
    .write_clk(clk_link), .write_rst_n(write_rst_n),
    .write_valid(write_valid), .write_data(write_data), .write_ready(write_ready),
    .write_held(write_held), .write_level(), .write_address(), .write_reset_n(),
    .read_clk(clk_core), .read_rst_n(read_rst_n),
    .read_valid(read_valid), .read_data(read_data), .read_enable(read_enable),
    .read_held(read_held), .read_level(), .read_address(), .read_reset_n()
  );

  logic [15:0] generation = 0;
  logic [15:0] sequence_next = 0;
  logic        writer_on = 0;
  int          written = 0;
  int          read_count = 0;
  logic [15:0] read_generation = 0;
  logic [15:0] read_expected = 0;
  logic        check_first = 0;

  // The writer offers a word in most link cycles, also in the first cycle after a reset.
  always @(posedge clk_link) begin
    if (write_valid && write_ready) begin
      written++;
      sequence_next = sequence_next + 1;
    end
    write_valid <= writer_on && ($urandom % 4 != 0);
    write_data  <= {generation, sequence_next};
  end

  always @(posedge clk_core)
    read_enable <= ($urandom % 3) != 0;

  always @(posedge clk_core) begin
    if (read_valid && read_enable) begin
      read_count++;
      if (read_data[31:16] != read_generation) begin
        if (read_data[31:16] < read_generation)
          fail($sformatf("stale word %h read after a reset", read_data));
        else if (read_data[15:0] != 0)
          fail($sformatf("new generation starts at sequence %0d", read_data[15:0]));
        read_generation = read_data[31:16];
        read_expected   = read_data[15:0] + 1;
      end else begin
        if (read_data[15:0] != read_expected)
          fail($sformatf("word %h out of order, expected sequence %0d", read_data, read_expected));
        read_expected = read_data[15:0] + 1;
      end
    end
  end

  // A reset of either side starts a new generation, and nothing written before it may
  // be read after it.
  task automatic fifo_reset(input bit write_side);
    wait (fifo.write_binary[3:0] != 0 && fifo.write_level != 0);
    if (write_side) begin
      @(posedge clk_link); #1 write_rst_n = 0;
      generation = generation + 1; sequence_next = 0;
      @(posedge clk_link); #1 write_rst_n = 1;
      @(posedge clk_link); #1;
      if (write_ready) fail("FIFO accepts in the first write cycle after a write reset");
      if (!write_held) fail("FIFO write side not held after a write reset");
    end else begin
      @(posedge clk_core); #1 read_rst_n = 0;
      @(posedge clk_link); #1 generation = generation + 1; sequence_next = 0;
      @(posedge clk_core); #1 read_rst_n = 1;
      @(posedge clk_core); #1;
      if (read_valid) fail("FIFO offers data in the first read cycle after a read reset");
      if (!read_held) fail("FIFO read side not held after a read reset");
    end
    repeat (400) @(posedge clk_core);
    if (read_generation != generation)
      fail("no word of the new generation read after the reset");
  endtask

  // HANDSHAKE UNDER TEST
  logic        mgmt_rst_n = 0;
  logic        core_rst_n = 0;
  logic        request = 0;
  logic [44:0] request_data = 0;
  logic        ack;
  logic        ack_error;
  logic [31:0] response;
  logic        target_valid;
  logic [44:0] target_request;
  logic        target_done = 0;
  logic [31:0] target_response = 0;

  fhc_handshake #(.REQUEST_WIDTH(45), .RESPONSE_WIDTH(32)) handshake (
    .source_clk(clk_mgmt), .source_rst_n(mgmt_rst_n),
    .source_request(request), .source_request_data(request_data),
    .source_ack(ack), .source_error(ack_error), .source_response_data(response),
    .destination_clk(clk_core), .destination_rst_n(core_rst_n),
    .destination_valid(target_valid), .destination_request_data(target_request),
    .destination_done(target_done), .destination_response_data(target_response)
  );

  // The target answers after a delay and remembers what it served. A late answer for
  // an access that a reset ended is still sent, and must be dropped.
  int          target_delay = 3;
  logic [44:0] served [$];
  logic [44:0] target_current;
  int          target_wait = -1;

  always @(posedge clk_core) begin
    target_done <= 1'b0;
    if (target_valid) begin
      target_current = target_request;
      target_wait    = target_delay;
    end else if (target_wait > 0) begin
      target_wait--;
    end else if (target_wait == 0) begin
      target_wait = -1;
      target_done     <= 1'b1;
      target_response <= target_current[31:0] ^ 32'h5A5A5A5A;
      served.push_back(target_current);
    end
  end

  int acks = 0;
  always @(posedge clk_mgmt)
    if (ack)
      acks++;

  // One access: returns 1 for a good answer, 0 for an error. A good answer must match
  // the last request that the target served.
  task automatic access(input logic [44:0] data, output bit good, input int reset_after = -1,
                        input bit reset_core = 1, input bit immediate = 0);
    int cycles;
    int acks_before;
    logic [31:0] got_response;
    acks_before = acks;
    if (!immediate) begin
      @(posedge clk_mgmt); #1;
    end
    request      = 1'b1;
    request_data = data;
    cycles = 0;
    do begin
      @(posedge clk_mgmt);
      cycles++;
      if (cycles == reset_after) begin
        if (reset_core) begin
          @(posedge clk_core); #1 core_rst_n = 0; @(posedge clk_core); #1 core_rst_n = 1;
        end else begin
          #1 mgmt_rst_n = 0; @(posedge clk_mgmt); #1 mgmt_rst_n = 1;
          request = 1'b0;
          good = 0;
          return;
        end
      end
    end while (!ack && cycles < 200);
    good        = ack && !ack_error;
    got_response = response;
    #1 request = 1'b0;
    if (cycles >= 200) begin
      fail("access never acknowledged");
      good = 0;
      return;
    end
    if (good) begin
      if (served.size() == 0 || served[$] != data)
        fail($sformatf("access %h acknowledged without being served", data));
      else if (got_response != (data[31:0] ^ 32'h5A5A5A5A))
        fail($sformatf("access %h answered with %h", data, got_response));
    end
    repeat (2) @(posedge clk_mgmt);
    if (acks != acks_before + 1)
      fail($sformatf("access %h ended %0d times", data, acks - acks_before));
  endtask

  initial begin
    bit good;
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("seed %0d", seed);
    void'($urandom(seed));

    // FIFO
    #(50ns);
    write_rst_n = 1; read_rst_n = 1;
    writer_on = 1;
    repeat (500) @(posedge clk_core);
    for (int i = 0; i < 6; i++)
      fifo_reset(i % 2 == 0);
    writer_on = 0;
    repeat (100) @(posedge clk_core);
    $display("FIFO: %0d words written, %0d read, %0d generations", written, read_count, generation + 1);
    if (read_count < 1000) fail("too few FIFO words read");

    // Register handshake: plain accesses
    mgmt_rst_n = 1; core_rst_n = 1;
    repeat (10) @(posedge clk_core);
    for (int i = 0; i < 20; i++) begin
      access(45'(i * 7919), good);
      if (!good) fail("plain access ended with an error");
    end

    // Core reset during an access: one error, and the late answer is dropped
    target_delay = 30;
    access(45'h1111, good, 5, 1);
    if (good) fail("access through a core reset did not end with an error");
    repeat (60) @(posedge clk_mgmt);
    target_delay = 3;
    access(45'h2222, good);
    if (!good) fail("first access after a core reset failed");

    // Access while the core is held in reset ends with an error at once
    core_rst_n = 0;
    access(45'h3333, good);
    if (good) fail("access to a core in reset did not end with an error");
    core_rst_n = 1;
    repeat (10) @(posedge clk_core);

    // One-cycle management reset during an access, then an access in the first cycle
    // after it, which must not take the old acknowledge
    target_delay = 8;
    access(45'h4444, good, 3, 0);
    access(45'h5555, good, -1, 1, 1);
    if (good && served[$] != 45'h5555)
      fail("access after a management reset took the acknowledge of the old one");
    repeat (40) @(posedge clk_mgmt);
    target_delay = 3;
    access(45'h6666, good);
    if (!good) fail("access after recovery failed");
    $display("handshake: %0d acknowledges, %0d served", acks, served.size());

    if (errors == 0)
      $display("PASS tb_cdc");
    else
      $display("FAIL tb_cdc: %0d errors", errors);
    $finish;
  end

  initial begin
    #(2ms);
    $display("FAIL tb_cdc: timeout");
    $finish;
  end

endmodule
