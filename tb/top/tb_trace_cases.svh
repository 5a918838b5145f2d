  // TRACE CAPTURE CASES
  // A +trace<i>=probe,group,source,trigger_index,arm_index,post plusarg names a capture. It
  // is armed when the radio board sends case BF arm_index and read back whole over the
  // management port once done, into trace_<i>.txt beside the vectors, which
  // model/trace_expect.py checks after the run.
  localparam logic [11:0] REG_TRACE_TRIGGER_ADDRESS = 12'h210;
  localparam logic [11:0] REG_TRACE_OVERFLOW = 12'h218;
  localparam int TRACE_RING_WORDS = 8388608;
  localparam int TRACE_MAX_CAPTURES = 8;

  int trace_captures = 0;
  int trace_settings [TRACE_MAX_CAPTURES][6];

  task automatic read_trace_plusargs();
    string text;
    for (int i = 0; i < TRACE_MAX_CAPTURES; i++) begin
      if (!$value$plusargs($sformatf("trace%0d=%%s", i), text)) break;
      if ($sscanf(text, "%d,%d,%d,%d,%d,%d", trace_settings[i][0], trace_settings[i][1], trace_settings[i][2],
                  trace_settings[i][3], trace_settings[i][4], trace_settings[i][5]) != 6) begin
        fail($sformatf("trace%0d=%s is not probe,group,source,trigger_index,arm_index,post", i, text));
        break;
      end
      trace_captures++;
    end
  endtask

  // ONE CAPTURE
  task automatic trace_capture(input int index);
    int probe = trace_settings[index][0];
    int group = trace_settings[index][1];
    int source = trace_settings[index][2];
    int trigger_index = trace_settings[index][3];
    int arm_index = trace_settings[index][4];
    int post = trace_settings[index][5];
    logic [31:0] status, trigger_address, ring_words, write_address, overflow;
    tb_mgmt_pkg::word_queue_t words;
    logic [7:0]  read_status;
    int          fd;
    logic [22:0] first;
    realtime     limit;
    string       path;

    bus_write(REG_TRACE_TRIGGER, 32'(bf_add(radio.first_bfn, trigger_index)));
    bus_write(REG_TRACE_POST_DEPTH, 32'(post));
    wait_bf(arm_index);
    bus_write(REG_TRACE_CONTROL, 32'((source << 12) | (group << 8) | (probe << 4) | 1));
    $display("[%0.1f ns] trace capture %0d armed: probe %0d group %0d source %0d", $realtime, index,
             probe, group, source);

    limit = $realtime + ((trigger_index > arm_index ? trigger_index - arm_index : 0) + 8) * BF_PERIOD
            + (post + 64) * CORE_PERIOD;
    do begin
      #(BF_PERIOD / 4);
      bus_read(REG_TRACE_STATUS, status);
    end while (status[2:0] != 3'd3 && $realtime < limit);
    if (status[2:0] != 3'd3) fail($sformatf("trace capture %0d not done: TRACE_STATUS %h", index, status));
    bus_read(REG_TRACE_TRIGGER_ADDRESS, trigger_address);
    bus_read(REG_TRACE_WORDS, ring_words);
    bus_read(REG_TRACE_WRITE_ADDRESS, write_address);
    bus_read(REG_TRACE_OVERFLOW, overflow);

    // Oldest word first, over the management port
    first = 23'(write_address - ring_words);
    mgmt_trace_dump(first, int'(ring_words), words, read_status);
    if (read_status != tb_mgmt_pkg::STATUS_OK || words.size() != int'(ring_words))
      fail($sformatf("trace capture %0d: read of %0d words from %0d ended with status %h and %0d words",
                     index, ring_words, first, read_status, words.size()));

    path = $sformatf("%s/../trace_%0d.txt", vectors, index);
    fd = $fopen(path, "w");
    if (fd == 0) begin
      fail({"cannot write ", path});
      return;
    end
    $fdisplay(fd, "probe=%0d group=%0d source=%0d trigger_index=%0d post=%0d status=%0d trigger_address=%0d ring_words=%0d write_address=%0d overflow=%0d sequence_base=%0d",
              probe, group, source, trigger_index, post, status[2:0], trigger_address, ring_words, write_address,
              overflow, peer.sequence_base);
    foreach (words[i]) $fdisplay(fd, "%08h", words[i]);
    $fclose(fd);
    $display("[%0.1f ns] trace capture %0d: %0d words, trigger at %0d, written to %s", $realtime, index,
             words.size(), trigger_address, path);
  endtask

  task automatic trace_probes();
    logic [31:0] status;
    realtime     limit;
    read_trace_plusargs();
    if (trace_captures == 0) fail("no trace capture named");
    // The SDRAM power-up wait is 100 us
    limit = $realtime + 150_000.0;
    do begin
      #(BF_PERIOD);
      bus_read(REG_TRACE_STATUS, status);
    end while (!status[3] && $realtime < limit);
    if (!status[3]) fail($sformatf("SDRAM not initialized: TRACE_STATUS %h", status));
    for (int i = 0; i < trace_captures; i++) trace_capture(i);
  endtask
