`timescale 1ns / 1fs
module tb_trace #(
  parameter int STALL_CYCLES = 0,
  parameter int READ_LATENCY = 6
);

  localparam int RING = 8388608;
  localparam int DEFAULT_POST_DEPTH = 4194304;

  // Register offsets
  localparam logic [11:0] TRACE_CONTROL = 12'h200, TRACE_TRIGGER = 12'h204, TRACE_POST_DEPTH = 12'h208,
                          TRACE_STATUS = 12'h20C, TRACE_TRIGGER_ADDRESS = 12'h210, TRACE_WORDS = 12'h214,
                          TRACE_OVERFLOW = 12'h218, TRACE_FIFO_HIGH = 12'h21C, TRACE_WRITE_ADDRESS = 12'h220;

  localparam int IDLE = 0, ARMED = 1, TRIGGERED = 2, DONE = 3, STOPPED = 4, ABORTED = 5;

  // Pad and board figures of the pin plan (assumed)
  localparam realtime OUTPUT_DELAY = 4.0;
  localparam realtime BOARD_DELAY = 1.0;
  localparam realtime INPUT_DELAY = 1.0;

  // CLOCKS
  // core and sdram rise together (phase-aligned PLL outputs), mgmt is unrelated.
  logic clk_sdram = 1'b1, clk_core = 1'b0, clk_mgmt = 1'b0;
  initial forever #(5.08625) clk_sdram = !clk_sdram;
  initial forever #(10.1725) clk_core = !clk_core;
  initial begin
    #3.3;
    forever #(8.0) clk_mgmt = !clk_mgmt;
  end

  logic rst_core_n = 1'b0, rst_sdram_n = 1'b0, rst_mgmt_n = 1'b0;

  // DUT
  logic         access_valid = 1'b0, access_write = 1'b0;
  logic [9:0]   access_address = '0;
  logic [31:0]  access_wdata = '0;
  logic [31:0]  access_rdata;
  logic         eng_in_valid = 1'b0;
  logic [6:0]   eng_in_cycle = '0;
  logic [119:0] eng_in_sample = '0;
  logic [15:0]  eng_in_bf_number = '0;
  logic         eng_in_symbol_start = 1'b0, eng_in_slot_start = 1'b0;
  logic [7:0]   ring_write = '0;
  logic [575:0] ring_data = '0;
  logic [7:0]   ring_first = '0;
  logic         eng_out_valid = 1'b0;
  logic [6:0]   eng_out_cycle = '0;
  logic [119:0] eng_out_sample = '0;
  logic         eng_out_symbol_start = 1'b0;
  logic         fh_rx_valid = 1'b0, fh_rx_start = 1'b0;
  logic [2:0]   fh_rx_count = '0;
  logic [95:0]  fh_rx_words = '0;
  logic [3:0]   alarm = '0;

  logic         sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dq_oe;
  logic [1:0]   sdram_ba;
  logic [11:0]  sdram_addr;
  logic [3:0]   sdram_dqm;
  logic [31:0]  sdram_dq_out;
  logic [31:0]  sdram_dq_in = '0;

  logic         trace_read_request = 1'b0;
  logic [22:0]  trace_read_address = '0;
  logic [8:0]   trace_read_count = '0;
  logic         trace_read_ack, trace_read_valid, trace_read_abort;
  logic [2:0]   trace_read_status;
  logic [31:0]  trace_read_data;
  logic         trace_read_pop = 1'b0;

  fhc_trace #(.STALL_CYCLES(STALL_CYCLES), .READ_LATENCY(READ_LATENCY)) dut (
    .clk_core, .rst_core_n, .access_valid, .access_write, .access_address, .access_wdata, .access_rdata,
    .eng_in_valid, .eng_in_cycle, .eng_in_sample, .eng_in_bf_number, .eng_in_symbol_start,
    .eng_in_slot_start, .ring_write, .ring_data, .ring_first, .eng_out_valid, .eng_out_cycle,
    .eng_out_sample, .eng_out_symbol_start, .fh_rx_valid, .fh_rx_start, .fh_rx_count, .fh_rx_words, .alarm,
    .clk_sdram, .rst_sdram_n, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_addr, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in,
    .clk_mgmt, .rst_mgmt_n, .trace_read_request, .trace_read_address, .trace_read_count,
    .trace_read_ack, .trace_read_status, .trace_read_valid, .trace_read_data, .trace_read_pop,
    .trace_read_abort
  );

  // PAD MODEL
  // Every output leaves from an I/O register on clk_sdram and reaches the SDRAM pins after
  // the output and board delays. sdram_clk is clk_sdram inverted through the same path.
  logic [3:0]  pad_command = 4'b1111;
  logic        pad_cke = 1'b0, pad_dq_oe = 1'b0;
  logic [1:0]  pad_ba = '0;
  logic [11:0] pad_addr = '0;
  logic [3:0]  pad_dqm = '1;
  logic [31:0] pad_dq_out = '0;

  always @(posedge clk_sdram) begin
    pad_command <= {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    pad_cke     <= sdram_cke;
    pad_ba      <= sdram_ba;
    pad_addr    <= sdram_addr;
    pad_dqm     <= sdram_dqm;
    pad_dq_out  <= sdram_dq_out;
    pad_dq_oe   <= sdram_dq_oe;
  end

  logic [3:0]  pin_command = 4'b1111;
  logic        pin_clk = 1'b0, pin_cke = 1'b0, pin_dq_oe = 1'b0;
  logic [1:0]  pin_ba = '0;
  logic [11:0] pin_addr = '0;
  logic [3:0]  pin_dqm = '1;
  logic [31:0] pin_dq_out = '0;

  always @(clk_sdram) pin_clk <= #(OUTPUT_DELAY + BOARD_DELAY) !clk_sdram;
  always @(pad_command) pin_command <= #(OUTPUT_DELAY + BOARD_DELAY) pad_command;
  always @(pad_cke) pin_cke <= #(OUTPUT_DELAY + BOARD_DELAY) pad_cke;
  always @(pad_ba) pin_ba <= #(OUTPUT_DELAY + BOARD_DELAY) pad_ba;
  always @(pad_addr) pin_addr <= #(OUTPUT_DELAY + BOARD_DELAY) pad_addr;
  always @(pad_dqm) pin_dqm <= #(OUTPUT_DELAY + BOARD_DELAY) pad_dqm;
  always @(pad_dq_out) pin_dq_out <= #(OUTPUT_DELAY + BOARD_DELAY) pad_dq_out;
  always @(pad_dq_oe) pin_dq_oe <= #(OUTPUT_DELAY + BOARD_DELAY) pad_dq_oe;

  wire [31:0] dq;
  assign dq = pin_dq_oe ? pin_dq_out : 32'bz;

  // Read data: board and input delay, the input register and its presentation stage
  logic [31:0] dq_at_register = '0, input_register = '0;
  always @(dq) dq_at_register <= #(BOARD_DELAY + INPUT_DELAY) dq;
  always @(posedge clk_sdram) begin
    input_register <= dq_at_register;
    sdram_dq_in    <= input_register;
  end

  tb_sdram #(.CHECK_PIN_TIMING(1)) sdram (
    .clk(pin_clk), .cke(pin_cke), .cs_n(pin_command[3]), .ras_n(pin_command[2]), .cas_n(pin_command[1]),
    .we_n(pin_command[0]), .ba(pin_ba), .addr(pin_addr), .dqm(pin_dqm), .dq(dq), .controller_oe(pin_dq_oe)
  );

  // CHECKING
  int    errors = 0;
  // The spec's longest stall is 25 sdram cycles, 13 core words, on top of the burst of 8
  // being gathered and 4 words in the pointer crossing.
  int    fifo_bound = 13 + 8 + 4;
  string case_name;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("ERROR [%0.1f ns] %s", $realtime, text);
  endfunction

  task automatic expect_equal(input string what, input longint got, input longint want);
    if (got != want) fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, got, got, want, want));
  endtask

  // SDRAM IMAGE
  // What the trace memory must hold, by word address, from the words the bench saw the
  // trace FIFO accept. Words whose fate is unknown (after a reset) are not compared.
  logic [31:0] image [];
  bit          image_known [];

  // STIMULUS
  // Probe inputs change at the falling core edge, so cycle c is sampled at rising edge c.
  longint      cycle = 0;
  int          in_gap = 0, out_gap = 0;
  int          ring_rate = 20;            // percent of cycles with a ring word, per engine
  bit          ring_burst = 0;            // a ring word of every engine in every cycle
  int          fh_rate = 50;
  bit          gaps = 1;

  always @(negedge clk_core) begin
    // uplink engine input, BFs of 128 cycles with an occasional gap
    if (eng_in_valid && eng_in_cycle == 7'd127) begin
      eng_in_bf_number    <= eng_in_bf_number + 16'd1;
      eng_in_symbol_start <= (eng_in_bf_number + 16'd1) % 16'd7 == 16'd0;
      eng_in_slot_start   <= (eng_in_bf_number + 16'd1) % 16'd14 == 16'd0;
      in_gap = gaps && $urandom_range(3) == 0 ? $urandom_range(1, 3) : 0;
    end
    if (in_gap != 0) begin
      eng_in_valid <= 1'b0;
      in_gap--;
    end else begin
      eng_in_cycle <= eng_in_valid ? eng_in_cycle + 7'd1 : 7'd0;
      eng_in_valid <= 1'b1;
    end
    for (int e = 0; e < 4; e++) eng_in_sample[30 * e +: 30] <= 30'($urandom);

    // downlink engine output, its own phase
    if (eng_out_valid && eng_out_cycle == 7'd127) begin
      eng_out_symbol_start <= $urandom_range(2) == 0;
      out_gap = gaps && $urandom_range(2) == 0 ? $urandom_range(1, 5) : 0;
    end
    if (out_gap != 0) begin
      eng_out_valid <= 1'b0;
      out_gap--;
    end else begin
      eng_out_cycle <= eng_out_valid ? eng_out_cycle + 7'd1 : 7'd0;
      eng_out_valid <= 1'b1;
    end
    for (int e = 0; e < 4; e++) eng_out_sample[30 * e +: 30] <= 30'($urandom);

    // smoothing-ring writes
    for (int e = 0; e < 8; e++) begin
      ring_write[e] <= ring_burst || $urandom_range(99) < ring_rate;
      ring_first[e] <= $urandom_range(3) == 0;
    end
    for (int w = 0; w < 18; w++) ring_data[32 * w +: 32] <= $urandom;

    // fronthaul RX entries, the words past the count hold noise
    fh_rx_valid <= $urandom_range(99) < fh_rate;
    fh_rx_start <= $urandom_range(1) == 1;
    fh_rx_count <= 3'($urandom_range(1, 4));
    for (int w = 0; w < 3; w++) fh_rx_words[32 * w +: 32] <= $urandom;
  end

  // REFERENCE MODEL OF THE CORE SIDE
  // Register shadow, probe words and the capture state, from the register accesses the
  // bench makes and the probe inputs it drives.
  int          shadow_probe = 0, shadow_group = 0, shadow_source = 0;
  logic [15:0] shadow_trigger_bf = '0;
  logic [2:0]  shadow_alarm_mask = '0;
  int          shadow_post_depth = DEFAULT_POST_DEPTH;

  int          run_probe = 0, run_group = 0, run_source = 0, run_post_depth = 0;
  logic [15:0] run_trigger_bf = '0;
  logic [2:0]  run_alarm_mask = '0;

  bit          sdram_ready_view = 0;     // the bench has read TRACE_STATUS bit 3 as set
  int          model_state = IDLE;
  int          final_state = IDLE;       // state once the last word is written
  bit          capture_window = 0;       // this cycle's word belongs to the capture
  bit          offer_pending = 0;
  logic [31:0] offer_word;
  longint      arm_cycle = -1, trigger_cycle = -1, last_cycle = -1;
  int          remaining = 0;
  longint      accepted = 0;             // words the FIFO took in this capture
  longint      model_write_address = 0;
  longint      model_words = 0;
  longint      model_trigger_address = 0;
  longint      model_overflow = 0;
  longint      refused_words = 0, segment_drops = 0;
  bit          manual_next = 0;
  logic [3:0]  alarm_previous = '0;
  bit          capture_offers = 1;       // cleared while a reset makes the FIFO fate unknown

  // probe 1 queue: ring words of the selected engine, each traced in three parts
  logic [72:0] segment_queue [$];
  int          segment_part = 0;

  function automatic logic [31:0] probe_word_now();
    logic [31:0] word;
    int          g, next;
    logic [71:0] entry;
    logic [15:0] lane;
    g = run_group;
    next = (run_group + 1) % 8;
    word = '0;
    case (run_probe)
      0: if (eng_in_valid)
           word = {eng_in_cycle == 0, eng_in_cycle == 0 && eng_in_symbol_start,
                   eng_in_sample[15 * g +: 15], eng_in_sample[15 * next +: 15]};
      1: if (segment_queue.size() != 0) begin
           entry = segment_queue[0][71:0];
           word = {1'b1, 2'(segment_part), segment_queue[0][72], 4'b0000,
                   entry[71 - 24 * segment_part -: 24]};
         end
      2: if (eng_out_valid)
           word = {eng_out_cycle == 0, eng_out_cycle == 0 && eng_out_symbol_start,
                   eng_out_sample[15 * g +: 15], eng_out_sample[15 * next +: 15]};
      3: if (fh_rx_valid && g < 6) begin
           for (int w = 0; w < 4; w++)
             lane[15 - 4 * w -: 4] = w < fh_rx_count ? fh_rx_words[72 - 24 * w + 4 * g +: 4] : 4'h0;
           word = {1'b1, fh_rx_start, fh_rx_count, 11'b0, lane};
         end
      default: ;
    endcase
    return word;
  endfunction

  function automatic bit trigger_now();
    bit bf_start;
    logic [3:0] rise;
    bf_start = eng_in_valid && eng_in_cycle == 0;
    rise = alarm & ~alarm_previous;
    case (run_source)
      0: return 1;
      1: return bf_start && eng_in_bf_number == run_trigger_bf;
      2: return bf_start && eng_in_symbol_start;
      3: return bf_start && eng_in_slot_start;
      4: return (rise[0] && run_alarm_mask[0]) || (rise[1] && run_alarm_mask[1]) ||
                (rise[3] && run_alarm_mask[2]);
      5: return manual_next;
      default: return 0;
    endcase
  endfunction

  function automatic void model_core_reset();
    shadow_probe = 0; shadow_group = 0; shadow_source = 0;
    shadow_trigger_bf = '0; shadow_alarm_mask = '0; shadow_post_depth = DEFAULT_POST_DEPTH;
    model_state = IDLE; final_state = IDLE; capture_window = 0; offer_pending = 0;
    model_write_address = 0; model_words = 0; model_trigger_address = 0; model_overflow = 0;
    manual_next = 0; segment_queue.delete(); segment_part = 0;
  endfunction

  // Words of a capture cut by a reset may or may not have reached the SDRAM.
  function automatic void forget_capture();
    for (longint a = 0; a < accepted + 8 && a < RING; a++) image_known[a] = 0;
    offer_pending = 0;
    capture_window = 0;
  endfunction

  always @(posedge clk_core) begin
    logic [31:0] word;
    bit          triggered, arm, stop, manual, overflow_write, last;
    logic [11:0] byte_address;
    int          pre_size;
    int          increments;

    cycle++;
    byte_address = {access_address, 2'b00};
    arm = 0; stop = 0; manual = 0; overflow_write = 0;
    increments = 0;

    if (!rst_core_n) begin
      model_core_reset();
    end else begin
      // the word of the previous cycle meets the FIFO at this edge
      if (offer_pending) begin
        offer_pending = 0;
        if (dut.fifo_ready) begin
          if (capture_offers) begin
            image[model_write_address] = offer_word;
            image_known[model_write_address] = 1;
          end
          model_write_address = (model_write_address + 1) % RING;
          if (model_words < RING) model_words++;
          accepted++;
        end else begin
          increments++;
          refused_words++;
        end
      end

      // register writes
      if (access_valid && access_write) begin
        case (byte_address)
          TRACE_CONTROL: begin
            shadow_probe = int'(access_wdata[6:4]);
            shadow_group = int'(access_wdata[10:8]);
            shadow_source = int'(access_wdata[14:12]);
            arm = access_wdata[0];
            stop = access_wdata[1];
            manual = access_wdata[2];
          end
          TRACE_TRIGGER: begin
            shadow_trigger_bf = access_wdata[15:0];
            shadow_alarm_mask = {access_wdata[19], access_wdata[17:16]};
          end
          TRACE_POST_DEPTH: shadow_post_depth = int'(access_wdata[22:0]);
          TRACE_OVERFLOW: overflow_write = 1;
          default: ;
        endcase
      end

      // probe word and trigger of this cycle
      word = probe_word_now();
      triggered = trigger_now();
      manual_next = 0;

      if (capture_window) begin
        offer_pending = 1;
        offer_word = word;
        last = 0;
        if (model_state == ARMED && triggered) begin
          model_trigger_address = model_write_address;
          trigger_cycle = cycle;
          remaining = run_post_depth;
          model_state = TRIGGERED;
          last = run_post_depth == 0;
        end else if (model_state == TRIGGERED) begin
          remaining--;
          last = remaining == 0;
        end
        if (stop) begin
          last = 1;
          final_state = STOPPED;
        end else if (last) begin
          final_state = DONE;
        end
        if (last) begin
          last_cycle = cycle;
          capture_window = 0;
          model_state = final_state;
        end
      end

      // probe 1 queue, after this cycle's word
      pre_size = segment_queue.size();
      if (pre_size != 0) begin
        if (segment_part == 2) begin
          void'(segment_queue.pop_front());
          segment_part = 0;
        end else begin
          segment_part++;
        end
      end
      if (run_probe == 1 && ring_write[run_group]) begin
        if (pre_size == 8) begin
          if (capture_window || last_cycle == cycle) begin
            increments++;
            segment_drops++;
          end
        end else begin
          segment_queue.push_back({ring_first[run_group], ring_data[72 * run_group +: 72]});
        end
      end

      if (manual && model_state == ARMED && run_source == 5) manual_next = 1;

      if (arm && sdram_ready_view) begin
        run_probe = shadow_probe;
        run_group = shadow_group;
        run_source = shadow_source;
        run_trigger_bf = shadow_trigger_bf;
        run_alarm_mask = shadow_alarm_mask;
        run_post_depth = shadow_post_depth;
        model_state = ARMED;
        final_state = ARMED;
        capture_window = 1;
        arm_cycle = cycle;
        trigger_cycle = -1;
        last_cycle = -1;
        model_write_address = 0;
        model_words = 0;
        accepted = 0;
        segment_queue.delete();
        segment_part = 0;
        manual_next = 0;
        offer_pending = 0;
      end

      // a counter written in the cycle of an increment takes the increment
      model_overflow = overflow_write ? increments : model_overflow + increments;
    end
    alarm_previous = alarm;
  end

  // REGISTER ACCESS
  task automatic core_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_core);
    access_valid = 1'b1;
    access_write = 1'b1;
    access_address = address[11:2];
    access_wdata = data;
    @(negedge clk_core);
    access_valid = 1'b0;
    access_write = 1'b0;
  endtask

  task automatic core_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk_core);
    access_valid = 1'b1;
    access_write = 1'b0;
    access_address = address[11:2];
    @(negedge clk_core);
    access_valid = 1'b0;
    data = access_rdata;
  endtask

  function automatic logic [31:0] control_word(input int probe, input int group, input int source,
                                               input bit arm_bit);
    return {17'd0, 3'(source), 1'b0, 3'(group), 1'b0, 3'(probe), 3'b000, arm_bit};
  endfunction

  task automatic wait_initialized();
    logic [31:0] status;
    longint      tries = 0;
    do begin
      core_read(TRACE_STATUS, status);
      tries++;
      if (tries > 20000) begin
        fail("TRACE_STATUS bit 3 never set");
        return;
      end
    end while (!status[3]);
    sdram_ready_view = 1;
  endtask

  task automatic arm(input int probe, input int group, input int source, input int post_depth);
    core_write(TRACE_POST_DEPTH, post_depth);
    core_write(TRACE_CONTROL, control_word(probe, group, source, 1));
  endtask

  task automatic wait_state(input int state, input longint limit_cycles);
    logic [31:0] status;
    longint      start = cycle;
    do begin
      repeat (16) @(negedge clk_core);
      core_read(TRACE_STATUS, status);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("TRACE_STATUS state %0d, still not %0d after %0d cycles", status[2:0], state,
                       limit_cycles));
        return;
      end
    end while (int'(status[2:0]) != state);
  endtask

  // Registers against the model, once the capture has ended
  task automatic check_registers(input string what);
    logic [31:0] value;
    core_read(TRACE_STATUS, value);
    expect_equal({what, " TRACE_STATUS"}, value,
                 {27'd0, model_words == RING, 1'b1, 3'(final_state)});
    core_read(TRACE_WORDS, value);
    expect_equal({what, " TRACE_WORDS"}, value, model_words);
    core_read(TRACE_WRITE_ADDRESS, value);
    expect_equal({what, " TRACE_WRITE_ADDRESS"}, value, model_write_address);
    if (trigger_cycle >= 0) begin
      core_read(TRACE_TRIGGER_ADDRESS, value);
      expect_equal({what, " TRACE_TRIGGER_ADDRESS"}, value, model_trigger_address);
    end
    core_read(TRACE_OVERFLOW, value);
    expect_equal({what, " TRACE_OVERFLOW"}, value, model_overflow);
    core_read(TRACE_FIFO_HIGH, value);
    if (STALL_CYCLES == 0 && value > fifo_bound)
      fail($sformatf("%s TRACE_FIFO_HIGH %0d above the bound of %0d", what, value, fifo_bound));
  endtask

  // TRACE READ
  int  pop_percent = 70;
  bit  read_cancel = 0;
  int  words_compared = 0;
  int  words_unknown = 0;

  // One request. Returns the status and the words received; abort ends the stream early.
  task automatic trace_read(input longint start, input int count, output int status,
                            output logic [31:0] words [$], output bit aborted, input int limit = 20000);
    int waited = 0;
    words.delete();
    aborted = 0;
    @(negedge clk_mgmt);
    trace_read_request = 1'b1;
    trace_read_address = 23'(start);
    trace_read_count = 9'(count);
    do begin
      @(negedge clk_mgmt);
      waited++;
    end while (!trace_read_ack && waited < limit);
    trace_read_request = 1'b0;
    if (!trace_read_ack) begin
      fail($sformatf("trace read at %0d not acknowledged", start));
      status = -1;
      return;
    end
    status = int'(trace_read_status);
    if (status != 0) begin
      repeat (20) begin
        @(negedge clk_mgmt);
        if (trace_read_valid) fail("trace read word after a refused request");
      end
      return;
    end
    waited = 0;
    while (words.size() < count && waited < limit) begin
      @(negedge clk_mgmt);
      waited++;
      if (read_cancel) return;
      trace_read_pop = $urandom_range(99) < pop_percent;
      if (trace_read_abort) begin
        aborted = 1;
        trace_read_pop = 1'b0;
        return;
      end
      if (trace_read_valid && trace_read_pop) words.push_back(trace_read_data);
    end
    @(negedge clk_mgmt);
    trace_read_pop = 1'b0;
    if (words.size() < count) fail($sformatf("trace read at %0d: %0d of %0d words", start, words.size(), count));
    if (trace_read_valid) fail($sformatf("trace read at %0d: a word beyond the count", start));
  endtask

  function automatic void compare_words(input longint start, input logic [31:0] words [$]);
    for (int i = 0; i < words.size(); i++) begin
      longint a = (start + i) % RING;
      if (!image_known[a]) begin
        words_unknown++;
      end else begin
        words_compared++;
        if (words[i] !== image[a])
          fail($sformatf("trace word %0d is %h, expected %h", a, words[i], image[a]));
      end
    end
  endfunction

  task automatic read_and_compare(input longint start, input longint count);
    logic [31:0] words [$];
    int          status;
    bit          aborted;
    int          size;
    while (count > 0) begin
      size = count > 256 ? 256 : int'(count);
      trace_read(start, size, status, words, aborted);
      if (status != 0 || aborted) begin
        fail($sformatf("trace read at %0d: status %0d, aborted %0d", start, status, aborted));
        return;
      end
      compare_words(start, words);
      start = (start + size) % RING;
      count -= size;
    end
  endtask

  // The whole capture, from the oldest word as the registers give it
  task automatic read_capture();
    logic [31:0] write_address, words;
    core_read(TRACE_WRITE_ADDRESS, write_address);
    core_read(TRACE_WORDS, words);
    read_and_compare((longint'(write_address) - longint'(words) + RING) % RING, words);
  endtask

  // RESETS
  // Requests are asserted at once and released on the domain's clock edge, as the chip's
  // synchronizers do.
  task automatic reset_core(input int cycles);
    @(negedge clk_core);
    #1 rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    @(posedge clk_core);
    #0.1 rst_core_n = 1'b1;
  endtask

  task automatic reset_sdram(input int cycles);
    @(negedge clk_sdram);
    #1 rst_sdram_n = 1'b0;
    sdram_ready_view = 0;
    repeat (cycles) @(posedge clk_sdram);
    @(posedge clk_sdram);
    #0.1 rst_sdram_n = 1'b1;
  endtask

  task automatic reset_mgmt(input int cycles);
    @(negedge clk_mgmt);
    #1 rst_mgmt_n = 1'b0;
    trace_read_request = 1'b0;
    trace_read_pop = 1'b0;
    repeat (cycles) @(posedge clk_mgmt);
    @(posedge clk_mgmt);
    #0.1 rst_mgmt_n = 1'b1;
  endtask

  // CASES
  task automatic capture_and_check(input string what, input int probe, input int group, input int post_depth);
    arm(probe, group, 0, post_depth);
    wait_state(DONE, post_depth + 5000);
    check_registers(what);
    read_capture();
  endtask

  task automatic case_probes();
    logic [31:0] value;
    // probe 0 with g = 7 takes engines 7 and 0
    capture_and_check("probe 0", 0, 7, 1600);
    capture_and_check("probe 2", 2, 3, 700);
    capture_and_check("probe 3", 3, 5, 900);
    capture_and_check("probe 3 lane 6", 3, 6, 40);
    capture_and_check("probe 5", 5, 2, 40);

    // probe 1 with every engine writing a ring word in each of 40 cycles
    ring_rate = 10;
    arm(1, 4, 0, 1200);
    repeat (300) @(negedge clk_core);
    ring_burst = 1;
    repeat (40) @(negedge clk_core);
    ring_burst = 0;
    wait_state(DONE, 6000);
    check_registers("probe 1");
    if (segment_drops < 15) fail($sformatf("the ring burst dropped only %0d ring words", segment_drops));
    $display("probe 1: %0d ring words dropped at the queue", segment_drops);
    read_capture();
    ring_rate = 20;

    core_write(TRACE_OVERFLOW, 0);
    model_overflow = 0;
    core_read(TRACE_OVERFLOW, value);
    expect_equal("TRACE_OVERFLOW after a write", value, 0);
  endtask

  task automatic case_triggers();
    logic [31:0] value;
    // source 1, a BF number a few BFs ahead
    core_write(TRACE_TRIGGER, 32'(eng_in_bf_number + 16'd3));
    arm(0, 1, 1, 300);
    wait_state(DONE, 3000);
    check_registers("source 1");
    if (trigger_cycle < 0) fail("source 1 did not trigger in the model");
    read_capture();

    for (int source = 2; source <= 3; source++) begin
      arm(0, 2, source, 200 + source);
      wait_state(DONE, 6000);
      check_registers($sformatf("source %0d", source));
      read_capture();
    end

    // source 4: rises of an unmasked bit (2), then of a masked one (1)
    core_write(TRACE_TRIGGER, 32'h0002_0000);
    arm(2, 6, 4, 150);
    repeat (100) @(negedge clk_core);
    alarm = 4'b0100;
    repeat (50) @(negedge clk_core);
    alarm = 4'b0110;
    wait_state(DONE, 2000);
    check_registers("source 4");
    read_capture();
    alarm = 4'b0000;
    repeat (3) @(negedge clk_core);

    // source 4 on ALARM bit 3
    core_write(TRACE_TRIGGER, 32'h0008_0000);
    arm(0, 0, 4, 10);
    repeat (37) @(negedge clk_core);
    alarm = 4'b1000;
    wait_state(DONE, 2000);
    check_registers("source 4 bit 3");
    read_capture();
    alarm = 4'b0000;

    // source 5, manual trigger
    arm(3, 1, 5, 90);
    repeat (333) @(negedge clk_core);
    core_write(TRACE_CONTROL, control_word(3, 1, 5, 0) | 32'h4);
    wait_state(DONE, 2000);
    check_registers("source 5");
    read_capture();

    // a manual trigger with source 6 does nothing, so only a stop ends the capture
    for (int source = 6; source <= 7; source++) begin
      arm(0, 3, source, 5);
      repeat (200) @(negedge clk_core);
      core_write(TRACE_CONTROL, control_word(0, 3, source, 0) | 32'h4);
      repeat (300) @(negedge clk_core);
      core_read(TRACE_STATUS, value);
      expect_equal($sformatf("source %0d state before the stop", source), value[2:0], ARMED);
      core_write(TRACE_CONTROL, control_word(0, 3, source, 0) | 32'h2);
      wait_state(STOPPED, 2000);
      if (trigger_cycle >= 0) fail("model triggered with source 6 or 7");
      check_registers($sformatf("source %0d", source));
      read_capture();
    end
  endtask

  // Post depths 0 to 9 write part-bursts. Every capture fills a longer run first, so the
  // masked words of each part-burst must keep the longer capture's words.
  task automatic case_depths();
    for (int depth = 0; depth <= 9; depth++) begin
      capture_and_check("long", 0, 4, 40);
      capture_and_check($sformatf("post depth %0d", depth), 2, 5, depth);
      expect_equal("post depth words", model_words, depth + 1);
      read_and_compare(0, 48);
    end
  endtask

  task automatic case_stop();
    logic [31:0] value;
    // before the trigger, so the oldest word comes from TRACE_WRITE_ADDRESS and TRACE_WORDS
    arm(0, 5, 5, 1000);
    repeat (777) @(negedge clk_core);
    core_write(TRACE_CONTROL, control_word(0, 5, 5, 0) | 32'h2);
    wait_state(STOPPED, 2000);
    check_registers("stop before the trigger");
    read_capture();

    // after the trigger, halfway through the post depth
    arm(3, 2, 2, 3000);
    do @(negedge clk_core); while (trigger_cycle < 0 || cycle < trigger_cycle + 1234);
    core_write(TRACE_CONTROL, control_word(3, 2, 2, 0) | 32'h2);
    wait_state(STOPPED, 2000);
    check_registers("stop after the trigger");
    read_capture();

    // a stop while idle does nothing
    core_write(TRACE_CONTROL, 32'h2);
    repeat (50) @(negedge clk_core);
    check_registers("stop while idle");
  endtask

  task automatic case_arm_restart();
    logic [31:0] value;
    // a second arm mid-capture starts again at address 0 with the new settings
    arm(0, 1, 6, 100);
    repeat (1500) @(negedge clk_core);
    arm(2, 4, 0, 600);
    wait_state(DONE, 4000);
    check_registers("arm during a capture");
    read_capture();
    // the first capture's words above the second one stay readable
    read_and_compare(601, 700);
  endtask

  // An arm while the last part-burst of a capture is still on its way
  task automatic case_arm_flush();
    arm(0, 6, 0, 3);
    repeat (6) @(negedge clk_core);
    arm(3, 0, 0, 200);
    wait_state(DONE, 4000);
    check_registers("arm during the final burst");
    read_capture();

    // a one-word capture behind the final burst, so two last bursts can go back to back
    for (int delay = 0; delay <= 8; delay += 2) begin
      arm(0, 1, 0, 5);
      repeat (delay) @(negedge clk_core);
      arm(2, 3, 0, 0);
      wait_state(DONE, 4000);
      check_registers($sformatf("one-word capture %0d cycles behind the final burst", delay));
      read_capture();
    end

    // a chain of one-word captures, each armed while the one before is still flushing
    for (int i = 0; i < 6; i++) arm(i % 4, i, 0, i % 2);
    wait_state(DONE, 4000);
    check_registers("chain of short captures");
    read_capture();
    if (flush_arms < 6) fail($sformatf("only %0d arms fell into a flush", flush_arms));
    $display("arm_flush: %0d arms during a flush", flush_arms);
  endtask

  task automatic case_read_busy();
    logic [31:0] words [$];
    int          status;
    bit          aborted;
    arm(0, 0, 6, 10);
    repeat (300) @(negedge clk_core);
    for (int i = 0; i < 3; i++) begin
      trace_read(8 * i, 64, status, words, aborted);
      expect_equal("trace read status during a capture", status, 4);
      expect_equal("trace read words during a capture", words.size(), 0);
    end
    repeat (500) @(negedge clk_core);
    core_write(TRACE_CONTROL, 32'h2);
    wait_state(STOPPED, 2000);
    check_registers("read during a capture");
    read_capture();
  endtask

  task automatic case_unaligned();
    logic [31:0] words [$];
    int          status;
    bit          aborted;
    int          start, count;
    capture_and_check("unaligned source", 0, 2, 3000);
    // words at the end of the ring, through the model's backdoor
    for (int a = RING - 40; a < RING; a++) begin
      image[a] = $urandom;
      image_known[a] = 1;
      sdram.poke(a, image[a]);
    end
    for (int i = 0; i < 40; i++) begin
      start = $urandom_range(2900);
      count = $urandom_range(1, 256);
      if (start % 8 == 0) start++;
      if (count % 8 == 0) count--;
      trace_read(start, count, status, words, aborted);
      expect_equal("unaligned read status", status, 0);
      compare_words(start, words);
    end
    read_and_compare(3, 1);
    read_and_compare(7, 1);
    read_and_compare(8, 1);
    read_and_compare(5, 256);
    read_and_compare(RING - 35, 60);
    read_and_compare(RING - 8, 256);
    read_and_compare(RING - 1, 9);
  endtask

  task automatic case_reset_sdram_capture();
    logic [31:0] value;
    realtime     release_time;
    logic [31:0] words [$];
    int          status;
    bit          aborted;
    arm(0, 3, 6, 10);
    repeat (900) @(negedge clk_core);
    forget_capture();
    capture_offers = 0;
    reset_sdram(5);
    release_time = $realtime;
    // a trace read in the first mgmt cycle after the release
    trace_read(0, 16, status, words, aborted);
    expect_equal("trace read after an sdram reset", status, 5);
    core_read(TRACE_STATUS, value);
    expect_equal("TRACE_STATUS after an sdram reset mid-capture", value[3:0], {1'b0, 3'(ABORTED)});
    model_state = ABORTED;
    final_state = ABORTED;
    capture_window = 0;
    offer_pending = 0;
    core_read(TRACE_OVERFLOW, value);
    expect_equal("TRACE_OVERFLOW after an sdram reset mid-capture", value, 0);
    // status 5 until the initialization is done, then 0
    status = 5;
    while (status == 5 && $realtime - release_time < 150.0e3)
      trace_read(0, 16, status, words, aborted);
    expect_equal("trace read after the initialization", status, 0);
    if ($realtime - release_time < 100.0e3)
      fail($sformatf("trace read taken %0.3f us after the sdram reset, within the 100 us power-up",
                     ($realtime - release_time) / 1.0e3));
    expect_equal("words after the initialization", words.size(), 16);
    for (longint a = 0; a < RING; a++) image_known[a] = 0;
    capture_offers = 1;
    wait_initialized();
    capture_and_check("after an sdram reset", 2, 7, 800);
  endtask

  task automatic case_reset_sdram_read();
    logic [31:0] words [$];
    int          status;
    bit          aborted;
    capture_and_check("before the sdram reset", 0, 1, 600);
    pop_percent = 10;
    fork
      trace_read(8, 256, status, words, aborted);
      begin
        repeat (600) @(negedge clk_mgmt);
        reset_sdram(3);
      end
    join
    pop_percent = 70;
    if (!aborted) fail("no trace_read_abort after an sdram reset mid-read");
    if (words.size() == 0 || words.size() >= 256)
      fail($sformatf("%0d words before the abort", words.size()));
    compare_words(8, words);
    $display("sdram reset mid-read: %0d words before the abort", words.size());
    repeat (20) @(negedge clk_mgmt) if (trace_read_valid) fail("trace read word after the abort");
    for (longint a = 0; a < RING; a++) image_known[a] = 0;
    wait_initialized();
    capture_and_check("after the sdram reset mid-read", 3, 3, 500);
  endtask

  task automatic case_reset_mgmt_read();
    logic [31:0] words [$];
    int          status;
    bit          aborted;
    capture_and_check("before the mgmt reset", 0, 6, 900);
    pop_percent = 10;
    fork
      trace_read(16, 256, status, words, aborted);
      begin
        repeat (500) @(negedge clk_mgmt);
        read_cancel = 1;
        reset_mgmt(4);
      end
    join
    read_cancel = 0;
    compare_words(16, words);
    $display("mgmt reset mid-read: %0d words before the reset", words.size());
    if (words.size() == 0 || words.size() >= 256) fail("the mgmt reset did not fall mid-read");
    pop_percent = 70;
    // a request from the first mgmt cycle after the release, repeated while refused
    status = 5;
    for (int tries = 0; tries < 10 && status == 5; tries++) begin
      trace_read(100, 200, status, words, aborted);
      if (status == 5) expect_equal("words of a refused read", words.size(), 0);
    end
    expect_equal("trace read after a mgmt reset", status, 0);
    compare_words(100, words);
    read_capture();
  endtask

  task automatic case_reset_core();
    logic [31:0] value;
    core_write(TRACE_TRIGGER, 32'h0003_1234);
    arm(0, 2, 6, 77);
    repeat (1000) @(negedge clk_core);
    forget_capture();
    reset_core(3);
    // accesses in the first core cycles after the release
    core_write(TRACE_POST_DEPTH, 32'd300);
    core_read(TRACE_STATUS, value);
    expect_equal("TRACE_STATUS state after a core reset", value[2:0], IDLE);
    expect_equal("TRACE_STATUS wrap after a core reset", value[4], 0);
    core_read(TRACE_POST_DEPTH, value);
    expect_equal("TRACE_POST_DEPTH written after a core reset", value, 300);
    core_read(TRACE_TRIGGER, value);
    expect_equal("TRACE_TRIGGER after a core reset", value, 0);
    core_read(TRACE_CONTROL, value);
    expect_equal("TRACE_CONTROL after a core reset", value, 0);
    core_read(TRACE_WORDS, value);
    expect_equal("TRACE_WORDS after a core reset", value, 0);
    core_read(TRACE_WRITE_ADDRESS, value);
    expect_equal("TRACE_WRITE_ADDRESS after a core reset", value, 0);
    core_read(TRACE_TRIGGER_ADDRESS, value);
    expect_equal("TRACE_TRIGGER_ADDRESS after a core reset", value, 0);
    core_read(TRACE_OVERFLOW, value);
    expect_equal("TRACE_OVERFLOW after a core reset", value, 0);
    core_read(TRACE_FIFO_HIGH, value);
    expect_equal("TRACE_FIFO_HIGH after a core reset", value, 0);
    wait_initialized();
    capture_and_check("after a core reset", 1, 2, 900);
  endtask

  task automatic case_arm_early();
    logic [31:0] value;
    repeat (200) @(negedge clk_core);
    core_read(TRACE_STATUS, value);
    expect_equal("TRACE_STATUS before the initialization", value, 0);
    core_write(TRACE_POST_DEPTH, 32'd20);
    core_write(TRACE_CONTROL, control_word(0, 0, 0, 1));
    repeat (2000) @(negedge clk_core);
    core_read(TRACE_STATUS, value);
    expect_equal("TRACE_STATUS after an arm before the initialization", value, 0);
    core_read(TRACE_WORDS, value);
    expect_equal("TRACE_WORDS after an arm before the initialization", value, 0);
    core_read(TRACE_OVERFLOW, value);
    expect_equal("TRACE_OVERFLOW after an arm before the initialization", value, 0);
  endtask

  // A slowed controller falls behind. The words the FIFO refused are dropped and counted,
  // and every other word must still be read back in order.
  task automatic case_stall();
    logic [31:0] value;
    arm(0, 3, 0, 70000);
    wait_state(DONE, 90000);
    check_registers("stalled controller");
    core_read(TRACE_FIFO_HIGH, value);
    expect_equal("TRACE_FIFO_HIGH of the stalled capture", value, 512);
    if (refused_words < 100) fail($sformatf("only %0d words refused with a stalled controller", refused_words));
    $display("stalled controller: %0d words refused, TRACE_OVERFLOW %0d", refused_words, model_overflow);
    read_capture();
  endtask

  // A ring that wraps before a manual trigger. The oldest words, those around the trigger
  // and the newest are read back.
  task automatic case_wrap();
    logic [31:0] value;
    longint      oldest;
    gaps = 0;
    arm(3, 4, 5, 3000);
    repeat (RING + 5000) @(negedge clk_core);
    core_read(TRACE_STATUS, value);
    expect_equal("TRACE_STATUS before the trigger", value, 32'h19);
    core_write(TRACE_CONTROL, control_word(3, 4, 5, 0) | 32'h4);
    wait_state(DONE, 10000);
    check_registers("wrap");
    core_read(TRACE_WRITE_ADDRESS, value);
    oldest = value;
    core_read(TRACE_WORDS, value);
    expect_equal("TRACE_WORDS of a wrapped ring", value, RING);
    oldest = (oldest - value + RING) % RING;
    $display("wrap: oldest word at %0d, trigger at %0d", oldest, model_trigger_address);
    pop_percent = 100;
    read_and_compare(oldest, 4096);
    read_and_compare((model_trigger_address - 2048 + RING) % RING, 4096);
    read_and_compare((oldest - 4096 + RING) % RING, 4096);
  endtask

  // 8,388,608 words with refresh running, every word read back
  task automatic case_full();
    logic [31:0] value;
    longint      start_cycle;
    realtime     start_time;
    start_time = $realtime;
    start_cycle = cycle;
    gaps = 0;
    arm(0, 5, 0, RING - 1);
    wait_state(DONE, longint'(RING) + 100000);
    $display("full: capture of %0d cycles took %0.3f ms", cycle - start_cycle, ($realtime - start_time) / 1.0e6);
    check_registers("full depth");
    core_read(TRACE_FIFO_HIGH, value);
    $display("full: TRACE_FIFO_HIGH %0d, TRACE_OVERFLOW %0d", value, model_overflow);
    if (value > fifo_bound) fail($sformatf("TRACE_FIFO_HIGH %0d above the bound of %0d", value, fifo_bound));
    expect_equal("full depth TRACE_OVERFLOW", model_overflow, 0);
    pop_percent = 100;
    read_capture();
  endtask

  // Arms that find the previous capture flushing its last part-burst
  int flush_arms = 0;
  always @(posedge clk_core)
    if (access_valid && access_write && {access_address, 2'b00} == TRACE_CONTROL && access_wdata[0] &&
        dut.capture.flushing)
      flush_arms++;

  // RUN
  initial begin
    logic [31:0] value;
    int          seed;
    if (!$value$plusargs("case=%s", case_name)) case_name = "probes";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    image = new[RING];
    image_known = new[RING];

    #100;
    rst_mgmt_n = 1'b1;
    @(posedge clk_sdram);
    #0.1 rst_sdram_n = 1'b1;
    @(posedge clk_core);
    #0.1 rst_core_n = 1'b1;

    if (case_name == "arm_early") case_arm_early();
    wait_initialized();

    case (case_name)
      "probes":             case_probes();
      "triggers":           case_triggers();
      "depths":             case_depths();
      "stop":               case_stop();
      "arm_restart":        case_arm_restart();
      "arm_flush":          case_arm_flush();
      "wrap":               case_wrap();
      "read_busy":          case_read_busy();
      "unaligned":          case_unaligned();
      "arm_early":          capture_and_check("after the early arm", 0, 1, 300);
      "reset_sdram_capture": case_reset_sdram_capture();
      "reset_sdram_read":   case_reset_sdram_read();
      "reset_mgmt_read":    case_reset_mgmt_read();
      "reset_core":         case_reset_core();
      "stall":              case_stall();
      "full":               case_full();
      default:              fail({"unknown case ", case_name});
    endcase

    sdram.report();
    $display("%0d words compared, %0d not known, %0d refused by the FIFO, %0d ring words dropped",
             words_compared, words_unknown, refused_words, segment_drops);
    if (words_compared == 0 && case_name != "arm_early") fail("no word compared");
    if (errors == 0) $display("PASS tb_trace %s", case_name);
    else $display("FAIL tb_trace %s (%0d errors)", case_name, errors);
    $finish;
  end

  // Stop a hung case; the full-depth run gets 0.5 s of simulated time.
  initial begin
    realtime limit;
    limit = 30.0e6;
    #1;
    if (case_name == "full" || case_name == "wrap") limit = 600.0e6;
    #(limit);
    $display("FAIL tb_trace %s: time-out at %0.3f ms", case_name, $realtime / 1.0e6);
    $finish;
  end

endmodule
