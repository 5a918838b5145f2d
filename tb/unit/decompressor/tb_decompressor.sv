module tb_decompressor;

  localparam int ENGINE     = 3;
  localparam int MAX_BF     = 4096;
  localparam int SLOT_WORDS = 32;
  localparam int BF_CYCLES  = 128;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        gate_enable = 1'b1;

  logic        dfr_wr_en = 1'b0;
  logic [2:0]  dfr_wr_engine = '0;
  logic [7:0]  dfr_wr_addr = '0;
  logic [71:0] dfr_wr_data = '0;
  logic        dfr_commit = 1'b0;
  logic [1:0]  dfr_commit_slot = '0;
  logic [15:0] dfr_commit_bf_number = '0;
  logic [95:0] dfr_commit_length = '0;

  logic        dl_bf_start = 1'b0;
  logic [15:0] dl_bf_number = '0;
  logic        dl_bf_symbol_start = 1'b0;
  logic        dl_bf_slot_start = 1'b0;

  logic        eng_out_valid;
  logic [6:0]  eng_out_cycle;
  logic [14:0] eng_out_sample;
  logic [15:0] eng_out_bf_number;
  logic        eng_out_symbol_start;
  logic        eng_out_slot_start;
  logic        eng_out_mute;
  logic        missing_window;
  logic        decode_error;

  always #10 clk = !clk;

  fhc_decompressor #(.ENGINE(ENGINE)) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .gate_enable         (gate_enable),
    .test_enable         (1'b0),
    .dfr_wr_en           (dfr_wr_en),
    .dfr_wr_engine       (dfr_wr_engine),
    .dfr_wr_addr         (dfr_wr_addr),
    .dfr_wr_data         (dfr_wr_data),
    .dfr_wr2_en          (1'b0),
    .dfr_wr2_engine      (3'd0),
    .dfr_wr2_slot        (2'd0),
    .dfr_wr2_data        (72'd0),
    .dfr_commit          (dfr_commit),
    .dfr_commit_slot     (dfr_commit_slot),
    .dfr_commit_bf_number(dfr_commit_bf_number),
    .dfr_commit_length   (dfr_commit_length),
    .dfr_clear           (1'b0),
    .dfr_clear_slot      (2'd0),
    .dfr_slip            (1'b0),
    .dl_bf_start         (dl_bf_start),
    .dl_bf_number        (dl_bf_number),
    .dl_bf_symbol_start  (dl_bf_symbol_start),
    .dl_bf_slot_start    (dl_bf_slot_start),
    .eng_out_valid       (eng_out_valid),
    .eng_out_cycle       (eng_out_cycle),
    .eng_out_sample      (eng_out_sample),
    .eng_out_bf_number   (eng_out_bf_number),
    .eng_out_symbol_start(eng_out_symbol_start),
    .eng_out_slot_start  (eng_out_slot_start),
    .eng_out_mute        (eng_out_mute),
    .missing_window      (missing_window),
    .decode_error        (decode_error)
  );

  // VECTORS
  int          num_bf;
  int          bf_number   [MAX_BF];
  bit          bf_symbol   [MAX_BF];
  bit          bf_slot     [MAX_BF];
  bit          win_present [MAX_BF];
  int          win_commit  [MAX_BF];      // 0 none, 1 own BF number, 2 stale BF number
  int          win_length  [MAX_BF];
  logic [71:0] win_words   [MAX_BF][SLOT_WORDS];
  int          expected_missing;
  int          gate_bf = -1;               // gate_enable low from this BF start
  int          gate_resume = -1;           // symbol start where output is exact again
  int          reset_bf = -1;              // rst_n pulsed in this BF, two BFs before a symbol start
  int          slip_bf = -1;               // this BF starts one cycle late
  int          slip_resume = -1;
  int          expected_file;
  string       vector_dir;

  initial begin
    int file, count, b, commit, length, first;
    logic [71:0] word;
    if (!$value$plusargs("vectors=%s", vector_dir))
      $fatal(1, "FAIL: no +vectors=<dir>");

    file = $fopen({vector_dir, "/schedule.txt"}, "r");
    if (file == 0)
      $fatal(1, "FAIL: cannot open %s/schedule.txt", vector_dir);
    num_bf = 0;
    while ($fscanf(file, "%d %d %d", b, commit, length) == 3) begin
      bf_number[num_bf] = b;
      bf_symbol[num_bf] = commit[0];
      bf_slot[num_bf]   = length[0];
      num_bf++;
    end
    $fclose(file);
    if (num_bf == 0)
      $fatal(1, "FAIL: empty schedule");
    first = bf_number[0];

    file = $fopen({vector_dir, "/windows.txt"}, "r");
    if (file == 0)
      $fatal(1, "FAIL: cannot open %s/windows.txt", vector_dir);
    while ($fscanf(file, "%d %d %d", b, commit, length) == 3) begin
      win_present[b - first] = 1'b1;
      win_commit[b - first]  = commit;
      win_length[b - first]  = length;
      for (int w = 0; w < SLOT_WORDS; w++) begin
        count = $fscanf(file, "%h", word);
        if (count != 1)
          $fatal(1, "FAIL: short window %0d", b);
        win_words[b - first][w] = word;
      end
    end
    $fclose(file);

    file = $fopen({vector_dir, "/gate.txt"}, "r");
    if (file != 0) begin
      if ($fscanf(file, "%d %d", gate_bf, gate_resume) != 2)
        $fatal(1, "FAIL: bad gate.txt");
      $fclose(file);
    end

    file = $fopen({vector_dir, "/slip.txt"}, "r");
    if (file != 0) begin
      if ($fscanf(file, "%d %d", slip_bf, slip_resume) != 2)
        $fatal(1, "FAIL: bad slip.txt");
      $fclose(file);
    end

    file = $fopen({vector_dir, "/reset.txt"}, "r");
    if (file != 0) begin
      if ($fscanf(file, "%d", reset_bf) != 1)
        $fatal(1, "FAIL: bad reset.txt");
      $fclose(file);
    end

    expected_file = $fopen({vector_dir, "/expected.txt"}, "r");
    if (expected_file == 0)
      $fatal(1, "FAIL: cannot open %s/expected.txt", vector_dir);
    if ($fscanf(expected_file, "%d %d %d", count, first, expected_missing) != 3 || count != num_bf)
      $fatal(1, "FAIL: expected.txt header does not match the schedule");
  end

  // DEFRAMER
  task automatic write_window(input int index, input int first_word = 0);
    int b;
    b = bf_number[index];
    for (int w = first_word; w < SLOT_WORDS; w++) begin
      @(posedge clk);
      dfr_wr_en     <= 1'b1;
      dfr_wr_engine <= 3'(ENGINE);
      dfr_wr_addr   <= {2'((b >> 1) % 4), 6'(w)};
      dfr_wr_data   <= win_words[index][w];
      // Another engine's word on the same address must not land here
      @(posedge clk);
      dfr_wr_engine <= 3'(ENGINE + 1);
      dfr_wr_data   <= ~win_words[index][w];
    end
    @(posedge clk);
    dfr_wr_en <= 1'b0;
    if (win_commit[index] != 0) begin
      @(posedge clk);
      dfr_commit           <= 1'b1;
      dfr_commit_slot      <= 2'((b >> 1) % 4);
      dfr_commit_bf_number <= 16'(win_commit[index] == 2 ? b - 8 : b);
      dfr_commit_length    <= {8{12'hABC}};
      dfr_commit_length[12 * ENGINE +: 12] <= 12'(win_length[index]);
      @(posedge clk);
      dfr_commit <= 1'b0;
    end
  endtask

  // Output cycle 0 comes a fixed 12 cycles after dl_bf_start, so a slipped BF shifts the output with it
  localparam int OUTPUT_DELAY = 12;
  logic [OUTPUT_DELAY-1:0] start_history = '0;

  always @(posedge clk) begin
    start_history <= {start_history[OUTPUT_DELAY-2:0], dl_bf_start};
    if (rst_n && eng_out_valid && eng_out_cycle == 7'd0 && !start_history[OUTPUT_DELAY-1])
      $fatal(1, "FAIL: output BF %0d does not start %0d cycles after dl_bf_start", eng_out_bf_number, OUTPUT_DELAY);
  end

  // The deframer never writes the word the engine reads in the same cycle
  always @(posedge clk)
    if (dut.buffer_write && dut.buffer_read_enable && dut.buffer_write_address == dut.buffer_read_address)
      $fatal(1, "FAIL: window buffer write and read on address %h in one cycle", dut.buffer_read_address);

  // PLAYOUT AND COMPARISON
  int checked = 0;
  int muted_seen = 0;
  int missing_seen = 0;
  int errors_seen = 0;
  int skipped = 0;
  bit relaxed_muted = 1'b0;
  bit done = 1'b0;

  always @(posedge clk) begin
    if (missing_window)
      missing_seen++;
    if (decode_error)
      errors_seen++;
  end

  // Around a gated clock, a reset or a BF start out of step the engine may mute early, must mute from must_mute,
  // and is exact again from the resume BF, which is a symbol start.
  function automatic bit relaxed(input int b, output int must_mute);
    must_mute = 0;
    if (gate_bf >= 0 && b >= gate_bf - 1 && b < gate_resume) begin
      must_mute = gate_bf;
      return 1'b1;
    end
    if (slip_bf >= 0 && b >= slip_bf - 1 && b < slip_resume) begin
      must_mute = slip_bf;
      return 1'b1;
    end
    if (reset_bf >= 0 && b >= reset_bf && b < reset_bf + 2) begin
      must_mute = reset_bf + 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk)
    if (rst_n && eng_out_valid) begin
      int b, t, mute, must_mute;
      logic [14:0] sample;
      if ($fscanf(expected_file, "%d %d %h %d", b, t, sample, mute) != 4)
        $fatal(1, "FAIL: output beyond the expected vectors at BF %0d cycle %0d", eng_out_bf_number, eng_out_cycle);
      // The reset cuts the BF it falls in short
      while (relaxed(b, must_mute) && b == reset_bf && eng_out_bf_number != 16'(b)) begin
        skipped++;
        if ($fscanf(expected_file, "%d %d %h %d", b, t, sample, mute) != 4)
          $fatal(1, "FAIL: output beyond the expected vectors at BF %0d", eng_out_bf_number);
      end
      if (eng_out_bf_number != 16'(b) || eng_out_cycle != 7'(t))
        $fatal(1, "FAIL: output at BF %0d cycle %0d, expected BF %0d cycle %0d",
               eng_out_bf_number, eng_out_cycle, b, t);
      if (relaxed(b, must_mute)) begin
        if (eng_out_mute)
          relaxed_muted = 1'b1;
        if ((b >= must_mute || relaxed_muted) && !(eng_out_mute === 1'b1 && eng_out_sample === '0))
          $fatal(1, "FAIL: BF %0d cycle %0d: engine not muted after a gated clock, reset or slip", b, t);
        if (!eng_out_mute && (eng_out_sample !== sample || mute[0]))
          $fatal(1, "FAIL: BF %0d cycle %0d: sample %h, expected %h mute %0d", b, t, eng_out_sample, sample, mute);
      end else begin
        relaxed_muted = 1'b0;
        if (eng_out_sample !== sample || eng_out_mute !== mute[0])
          $fatal(1, "FAIL: BF %0d cycle %0d: sample %h mute %b, expected %h mute %0d",
                 b, t, eng_out_sample, eng_out_mute, sample, mute);
      end
      checked++;
      muted_seen += int'(eng_out_mute);
    end

  // Mid-traffic reset, then the deframer writes and commits again from the first cycle after it
  initial begin
    wait (reset_bf >= 0 && rst_n);
    wait (dl_bf_start && dl_bf_number == 16'(reset_bf));
    repeat (100) @(posedge clk);
    rst_n <= 1'b0;

    // A write while held must not land, so word 0 keeps what was written before the reset
    @(posedge clk);
    dfr_wr_en     <= 1'b1;
    dfr_wr_engine <= 3'(ENGINE);
    dfr_wr_addr   <= {2'(((reset_bf + 2) >> 1) % 4), 6'd0};
    dfr_wr_data   <= ~win_words[reset_bf + 2 - bf_number[0]][0];
    @(posedge clk);
    dfr_wr_en <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    write_window(reset_bf + 2 - bf_number[0], 1);
  end

  initial begin
    int start_cycle;
    #1;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // The first window is in place before playout starts
    if (win_present[0])
      write_window(0);

    for (int k = 0; k < num_bf; k++) begin
      if (bf_number[k] == slip_bf)
        @(posedge clk);
      @(posedge clk);
      dl_bf_start        <= 1'b1;
      dl_bf_number       <= 16'(bf_number[k]);
      dl_bf_symbol_start <= bf_symbol[k];
      dl_bf_slot_start   <= bf_slot[k];
      @(posedge clk);
      dl_bf_start <= 1'b0;
      if (bf_number[k] == gate_bf)
        gate_enable <= 1'b0;
      if (bf_number[k] == gate_bf + 1)
        gate_enable <= 1'b1;
      fork
        begin
          repeat (8) @(posedge clk);
          if (k + 2 < num_bf && win_present[k + 2])
            write_window(k + 2);
        end
        repeat (BF_CYCLES - 2) @(posedge clk);
      join
    end
    repeat (3 * BF_CYCLES) @(posedge clk);

    if (checked + skipped != num_bf * BF_CYCLES || skipped > BF_CYCLES)
      $fatal(1, "FAIL: %0d outputs checked and %0d cut by the reset, expected %0d in all",
             checked, skipped, num_bf * BF_CYCLES);
    if (missing_seen != expected_missing)
      $fatal(1, "FAIL: %0d missing-window pulses, expected %0d", missing_seen, expected_missing);
    $display("PASS: %0d BFs, %0d samples checked, %0d muted, %0d cut by reset, %0d missing windows, %0d decode errors",
             num_bf, checked, muted_seen, skipped, missing_seen, errors_seen);
    $finish;
  end

endmodule
