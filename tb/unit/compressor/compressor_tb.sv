// Unit testbench of eight compressor engines against the model's uplink vectors.
`timescale 1ns / 1ps
module compressor_tb;
  import fhc_pkg::*;

  localparam int ENGINES = NUM_ENGINES;
  localparam int DRAIN_CYCLES = 200;

  string vector_dir;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gate_enable = 1'b1;

  always #10 clk = ~clk;

  // CLOCK GATE PATTERN
  // With +gate_percent=P the gate closes on about P percent of the cycles. The whole
  // uplink stalls with it: stimulus holds its item until a cycle with the gate open.
  int gate_percent = 0;
  int gate_seed = 1;

  int gated_cycles = 0;

  always @(posedge clk)
    if (!gate_enable) gated_cycles++;

  always @(posedge clk)
    if (rst_n && gate_percent > 0)
      gate_enable <= ($unsigned($random(gate_seed)) % 100) >= gate_percent;

  // STIMULUS SIGNALS
  logic        eng_in_valid = 1'b0;
  logic [6:0]  eng_in_cycle = '0;
  logic [14:0] eng_in_sample [ENGINES];
  logic [15:0] eng_in_bf_number = '0;
  logic        eng_in_symbol_start = 1'b0;
  logic        eng_in_slot_start = 1'b0;
  logic        eng_in_discard = 1'b0;
  logic        ratio_select = 1'b0;
  logic [23:0] axc_step_offset [ENGINES];

  // ENGINE OUTPUTS
  logic        win_done [ENGINES];
  logic [1:0]  win_slot [ENGINES];
  logic [11:0] win_length [ENGINES];
  logic        win_capped [ENGINES];
  logic [15:0] win_bf_number [ENGINES];
  logic        win_ratio [ENGINES];
  logic        smooth_overflow [ENGINES];
  logic        smooth_rd_en = 1'b0;
  logic [7:0]  smooth_rd_addr = '0;
  logic [71:0] smooth_rd_data [ENGINES];
  logic [7:0]  smooth_fill [ENGINES];
  logic        recon_valid [ENGINES];
  logic [14:0] recon_sample [ENGINES];
  logic        bf_report_valid [ENGINES];
  logic [4:0]  bf_report_step [ENGINES];
  logic [11:0] bf_report_used [ENGINES];
  logic signed [13:0] bf_report_bucket [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    fhc_compressor engine (
      .clk                 (clk),
      .rst_n               (rst_n),
      .gate_enable         (gate_enable),
      .eng_in_valid        (eng_in_valid),
      .eng_in_cycle        (eng_in_cycle),
      .eng_in_sample       (eng_in_sample[e]),
      .eng_in_bf_number    (eng_in_bf_number),
      .eng_in_symbol_start (eng_in_symbol_start),
      .eng_in_slot_start   (eng_in_slot_start),
      .eng_in_discard      (eng_in_discard),
      .ratio_select        (ratio_select),
      .axc_step_offset     (axc_step_offset[e]),
      .win_done            (win_done[e]),
      .win_slot            (win_slot[e]),
      .win_length          (win_length[e]),
      .win_capped          (win_capped[e]),
      .win_bf_number       (win_bf_number[e]),
      .win_ratio           (win_ratio[e]),
      .smooth_overflow     (smooth_overflow[e]),
      .smooth_rd_en        (smooth_rd_en),
      .smooth_rd_addr      (smooth_rd_addr),
      .smooth_rd_data      (smooth_rd_data[e]),
      .smooth_fill         (smooth_fill[e]),
      .recon_valid         (recon_valid[e]),
      .recon_sample        (recon_sample[e]),
      .bf_report_valid     (bf_report_valid[e]),
      .bf_report_step      (bf_report_step[e]),
      .bf_report_used      (bf_report_used[e]),
      .bf_report_bucket    (bf_report_bucket[e])
    );
  end

  // FAILURE HANDLING
  int errors = 0;

  task automatic fail(string message);
    $display("FAIL at %0t: %s", $time, message);
    errors++;
    $fatal(1, "compressor_tb: first mismatch");
  endtask

  function automatic int open_vector(string name);
    int fd;
    fd = $fopen({vector_dir, "/", name}, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s/%s", vector_dir, name);
      $fatal(1, "compressor_tb: missing vector file");
    end
    return fd;
  endfunction

  // RECONSTRUCTION CHECK
  int recon_fd, recon_lines = 0;

  always @(posedge clk) begin
    if (rst_n && recon_valid[0]) begin : recon_check
      int bf, cycle, value, code;
      code = $fscanf(recon_fd, "%h %h", bf, cycle);
      if (code != 2)
        fail("ul_recon.txt ended early");
      for (int e = 0; e < ENGINES; e++) begin
        code = $fscanf(recon_fd, "%h", value);
        if (!recon_valid[e])
          fail($sformatf("engine %0d recon_valid out of step", e));
        if (recon_sample[e] !== 15'(value))
          fail($sformatf("recon BF %0d cycle %0d engine %0d: got %h expected %h",
                         bf, cycle, e, recon_sample[e], value));
      end
      recon_lines++;
    end
  end

  // RATE CONTROL CHECK
  int steps_fd, steps_lines = 0;
  int ratio_of_bf [int];

  always @(posedge clk) begin
    if (rst_n && bf_report_valid[0]) begin : steps_check
      int bf, ratio_bit, discard_bit, code;
      int step [ENGINES], used [ENGINES], bucket [ENGINES];
      code = $fscanf(steps_fd, "%h %h %h", bf, ratio_bit, discard_bit);
      if (code != 3)
        fail("ul_steps.txt ended early");
      for (int e = 0; e < ENGINES; e++) code = $fscanf(steps_fd, "%h", step[e]);
      for (int e = 0; e < ENGINES; e++) code = $fscanf(steps_fd, "%h", used[e]);
      for (int e = 0; e < ENGINES; e++) code = $fscanf(steps_fd, "%h", bucket[e]);
      ratio_of_bf[bf] = ratio_bit;
      for (int e = 0; e < ENGINES; e++) begin
        if (bf_report_used[e] !== 12'(used[e]))
          fail($sformatf("used bits BF %0d engine %0d: got %0d expected %0d",
                         bf, e, bf_report_used[e], used[e]));
        if (discard_bit == 0 && bf_report_step[e] !== 5'(step[e]))
          fail($sformatf("step BF %0d engine %0d: got %0d expected %0d",
                         bf, e, bf_report_step[e], step[e]));
        if (discard_bit == 0 && bf_report_bucket[e] !== 14'(bucket[e]))
          fail($sformatf("bucket BF %0d engine %0d: got %0d expected %0d",
                         bf, e, bf_report_bucket[e], $signed(14'(bucket[e]))));
      end
      steps_lines++;
    end
  end

  // SEGMENT CHECK
  // The testbench reads each window back through the framer port, all engines at once.
  int segments_fd, windows = 0;
  int overflow_count [ENGINES];

  initial begin
    for (int e = 0; e < ENGINES; e++) overflow_count[e] = 0;
  end

  int done_count [ENGINES];

  // win_done follows engine cycle 127 of the window's second BF by a fixed latency,
  // checked when the gate stays open.
  localparam int WIN_DONE_LATENCY = 16;
  int since_window_end = -1;

  always @(posedge clk) begin
    if (eng_in_valid && eng_in_cycle == 7'd127 && eng_in_bf_number[0])
      since_window_end <= 1;
    else if (since_window_end >= 0)
      since_window_end <= since_window_end + 1;
    if (rst_n && win_done[0] && gate_percent == 0 && since_window_end != WIN_DONE_LATENCY)
      fail($sformatf("win_done %0d cycles after the window end, expected %0d",
                     since_window_end, WIN_DONE_LATENCY));
  end

  initial
    for (int e = 0; e < ENGINES; e++) done_count[e] = 0;

  // The reader takes every word of a slot at win_done and is done long before the next
  // one, so at win_done the ring holds exactly the words with bits of the new segment.
  int fill_checks = 0;

  always @(negedge clk)
    if (rst_n && win_done[0] && gate_percent == 0)
      for (int e = 0; e < ENGINES; e++) begin
        fill_checks++;
        if (smooth_fill[e] != 8'((win_length[e] + 71) / 72))
          fail($sformatf("engine %0d: ring fill %0d at win_done for a segment of %0d bits", e,
                         smooth_fill[e], win_length[e]));
      end

  always @(posedge clk)
    for (int e = 0; e < ENGINES; e++) if (rst_n) begin
      if (smooth_overflow[e]) overflow_count[e]++;
      if (win_done[e]) done_count[e]++;
    end

  initial begin : segment_reader
    logic [71:0] words [ENGINES][32];
    int bf, engine, length, capped, value, code;
    logic [1:0] slot;
    wait (rst_n);
    forever begin
      @(posedge clk);
      if (win_done[0]) begin
        slot = win_slot[0];
        for (int e = 0; e < ENGINES; e++)
          if (!win_done[e] || win_slot[e] != slot)
            fail($sformatf("engine %0d win_done out of step", e));
        // Read data is taken at the falling edge, away from the RAM's own update.
        for (int w = 0; w < 32; w++) begin
          smooth_rd_en   <= 1'b1;
          smooth_rd_addr <= {slot, 6'(w)};
          @(posedge clk);
          @(negedge clk);
          for (int e = 0; e < ENGINES; e++) words[e][w] = smooth_rd_data[e];
        end
        smooth_rd_en <= 1'b0;
        for (int e = 0; e < ENGINES; e++) begin
          code = $fscanf(segments_fd, "%h %h %h %h", bf, engine, length, capped);
          if (code != 4)
            fail("ul_segments.txt ended early");
          if (engine != e || win_bf_number[e] !== 16'(bf) || win_slot[e] !== 2'(bf >> 1))
            fail($sformatf("window BF %0d engine %0d: got BF %0d slot %0d", bf, e,
                           win_bf_number[e], win_slot[e]));
          if (!ratio_of_bf.exists(bf) || win_ratio[e] !== 1'(ratio_of_bf[bf]))
            fail($sformatf("window BF %0d engine %0d: win_ratio %0d", bf, e, win_ratio[e]));
          if (win_length[e] !== 12'(length) || win_capped[e] !== 1'(capped))
            fail($sformatf("window BF %0d engine %0d: got length %0d capped %0d, expected %0d %0d",
                           bf, e, win_length[e], win_capped[e], length, capped));
          for (int i = 0; i < (length + 7) / 8; i++) begin
            logic [7:0] got;
            code = $fscanf(segments_fd, "%h", value);
            got = words[e][i / 9][71 - 8 * (i % 9) -: 8];
            if (i == (length + 7) / 8 - 1 && length % 8 != 0)
              got = got & (8'hff << (8 - length % 8));
            if (got !== 8'(value))
              fail($sformatf("segment BF %0d engine %0d byte %0d: got %h expected %h",
                             bf, e, i, got, value));
          end
        end
        windows++;
      end
    end
  end

  // STIMULUS
  initial begin : stimulus
    int config_fd, input_fd, code;
    int ratio_bit, launch, playout, num_bf, num_frames, offset_value;
    int bf, cycle, symbol, slot, discard, ratio_now, value;
    int overflow_fd, expected_overflow;

    if ($value$plusargs("gate_percent=%d", gate_percent))
      gate_seed = gate_percent;
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $display("FAIL: +vectors=<dir> not given");
      $fatal(1, "compressor_tb: no vectors");
    end

    config_fd   = open_vector("config.txt");
    input_fd    = open_vector("ul_engine_in.txt");
    recon_fd    = open_vector("ul_recon.txt");
    steps_fd    = open_vector("ul_steps.txt");
    segments_fd = open_vector("ul_segments.txt");
    overflow_fd = open_vector("ul_overflow.txt");

    code = $fscanf(config_fd, "%h", ratio_bit);
    for (int e = 0; e < ENGINES; e++) begin
      code = $fscanf(config_fd, "%h", offset_value);
      axc_step_offset[e] = 24'(offset_value);
    end
    code = $fscanf(config_fd, "%h %h %h %h", launch, playout, num_bf, num_frames);
    if (code != 4)
      fail("config.txt malformed");
    ratio_select = 1'(ratio_bit);
    for (int e = 0; e < ENGINES; e++) eng_in_sample[e] = '0;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    for (int line = 0; line < num_bf * 128; line++) begin
      code = $fscanf(input_fd, "%h %h %h %h %h %h", bf, cycle, symbol, slot, discard, ratio_now);
      if (code != 6)
        fail("ul_engine_in.txt ended early");
      eng_in_valid        <= 1'b1;
      eng_in_cycle        <= 7'(cycle);
      eng_in_bf_number    <= 16'(bf);
      eng_in_symbol_start <= 1'(symbol);
      eng_in_slot_start   <= 1'(slot);
      eng_in_discard      <= 1'(discard);
      ratio_select        <= 1'(ratio_now);
      for (int e = 0; e < ENGINES; e++) begin
        code = $fscanf(input_fd, "%h", value);
        eng_in_sample[e] <= 15'(value);
      end
      do @(posedge clk); while (!gate_enable);
    end
    eng_in_valid <= 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);

    if (recon_lines != num_bf * 128)
      fail($sformatf("%0d reconstruction lines checked, expected %0d", recon_lines, num_bf * 128));
    if (steps_lines != num_bf)
      fail($sformatf("%0d BF reports checked, expected %0d", steps_lines, num_bf));
    if (windows != num_bf / 2)
      fail($sformatf("%0d windows checked, expected %0d", windows, num_bf / 2));
    for (int e = 0; e < ENGINES; e++) begin
      if (done_count[e] != num_bf / 2)
        fail($sformatf("engine %0d: %0d win_done pulses, expected %0d", e, done_count[e],
                       num_bf / 2));
      code = $fscanf(overflow_fd, "%h", expected_overflow);
      if (overflow_count[e] != expected_overflow)
        fail($sformatf("engine %0d: %0d overflow pulses, expected %0d", e, overflow_count[e],
                       expected_overflow));
    end
    if (gate_percent == 0 && fill_checks != ENGINES * (num_bf / 2))
      fail($sformatf("%0d ring fill checks, expected %0d", fill_checks, ENGINES * (num_bf / 2)));
    $display("PASS compressor: %0d BFs, %0d windows, %0d engines, %0d gated cycles", num_bf,
             windows, ENGINES, gated_cycles);
    $finish;
  end

endmodule
