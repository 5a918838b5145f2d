// Framer against the model's frames, byte for byte, from its segment vectors.
`timescale 1ps/1ps
module tb_framer_vectors;
  import fhc_pkg::*;

  // The core runs 50 ppm slow and the fronthaul TX clock 100 ppm fast, so the paced link
  // drains a little faster than its 100 ppm limit.
  localparam int CORE_HALF = 10173;
  localparam int LINK_HALF = 3333;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(CORE_HALF) clk = ~clk;

  localparam int MAX_WINDOWS = 4096;

  // VECTORS
  string       vectors;
  int          num_windows;
  logic [15:0] window_bf [MAX_WINDOWS];
  logic [11:0] window_length [MAX_WINDOWS][8];
  logic [7:0]  window_byte [MAX_WINDOWS][8][288];
  logic        bf_ratio [int];

  task automatic load_vectors();
    int file, code, bf, engine, length, capped, value, ratio, discard;
    string line;
    file = $fopen({vectors, "/ul_segments.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/ul_segments.txt", vectors);
    num_windows = 0;
    while (!$feof(file)) begin
      code = $fscanf(file, "%h %h %h %h", bf, engine, length, capped);
      if (code != 4) break;
      if (engine == 0) begin
        num_windows++;
        window_bf[num_windows - 1] = 16'(bf);
      end
      window_length[num_windows - 1][engine] = 12'(length);
      for (int i = 0; i < (length + 7) / 8; i++) begin
        code = $fscanf(file, "%h", value);
        window_byte[num_windows - 1][engine][i] = 8'(value);
      end
    end
    $fclose(file);
    file = $fopen({vectors, "/ul_steps.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/ul_steps.txt", vectors);
    while ($fgets(line, file) != 0) begin
      code = $sscanf(line, "%h %h %h", bf, ratio, discard);
      if (code == 3)
        bf_ratio[bf] = 1'(ratio);
    end
    $fclose(file);
  endtask

  // SMOOTHING RINGS
  logic         win_done;
  logic [1:0]   win_slot;
  logic [95:0]  win_length;
  logic [15:0]  win_bf_number;
  logic         win_ratio;
  logic [7:0]   smooth_rd_en;
  logic [63:0]  smooth_rd_addr;
  logic [575:0] smooth_rd_data;
  logic [71:0]  ring [8][4][32];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++)
      if (smooth_rd_en[e])
        smooth_rd_data[72*e +: 72] <= ring[e][smooth_rd_addr[8*e+7 -: 2]][smooth_rd_addr[8*e +: 5]];
  end

  int cycle = 0;
  int window_index = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    win_done <= 1'b0;
    if (rst_n && cycle % 256 == 200 && window_index < num_windows) begin
      int w;
      w = window_index;
      for (int e = 0; e < 8; e++)
        for (int word = 0; word < 32; word++)
          for (int b = 0; b < 9; b++)
            ring[e][(window_bf[w] >> 1) % 4][word][71-8*b -: 8] =
              (9 * word + b < (int'(window_length[w][e]) + 7) / 8) ? window_byte[w][e][9*word + b] : 8'h5A;
      win_done <= 1'b1;
      win_slot <= 2'((window_bf[w] >> 1) % 4);
      win_bf_number <= window_bf[w];
      win_ratio <= bf_ratio.exists(int'(window_bf[w])) ? bf_ratio[int'(window_bf[w])] : 1'b0;
      for (int e = 0; e < 8; e++)
        win_length[12*e +: 12] <= window_length[w][e];
      window_index <= window_index + 1;
    end
  end

  // DUT
  logic        fh_tx_valid, fh_tx_ready, fh_tx_frame_start, fh_tx_frame_end;
  logic        random_ready;
  logic [2:0]  fh_tx_count;
  logic [95:0] fh_tx_words;
  logic        frame_launched, frame_dropped;
  int          launch_offset = 32;

  // REGISTER BLOCK
  // With +lowest_offset the framer runs at the value that LAUNCH_OFFSET stores for a write
  // of 0, so the case follows the register's lower limit.
  bit          lowest_offset = 0;
  logic        access_valid = 1'b0;
  logic [9:0]  register_offset;
  logic [1:0]  no_counts [30] = '{default: 2'd0};

  /* verilator lint_off PINCONNECTEMPTY */
  fhc_core_regs registers (
    .clk, .rst_n,
    .access_valid, .access_write(1'b1), .access_address(10'h002), .access_wdata(32'd0),
    .access_done(), .access_rdata(),
    .ratio_select(), .launch_offset(register_offset), .playout_offset(), .axc_step_offset(),
    .mac_dst(), .mac_src(),
    .link_status(5'd0), .radio_rx_clock_lost(1'b0), .fh_rx_clock_lost(1'b0), .alarm(),
    .ul_latency_valid(1'b0), .ul_latency(32'd0), .dl_latency_valid(1'b0), .dl_latency(32'd0),
    .win_done(1'b0), .win_length(96'd0), .fifo_level(20'd0), .smooth_fill(64'd0),
    .count_increment(no_counts)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  fhc_framer framer (
    .clk, .rst_n,
    .win_done, .win_slot, .win_length, .win_bf_number, .win_ratio,
    .smooth_rd_en, .smooth_rd_addr, .smooth_rd_data,
    .launch_offset(10'(launch_offset)),
    .mac_dst(48'h020000000002), .mac_src(48'h020000000001),
    .fh_tx_valid, .fh_tx_ready, .fh_tx_count, .fh_tx_words, .fh_tx_frame_start, .fh_tx_frame_end,
    .frame_launched, .frame_dropped
  );

  // The link takes four entries in five cycles, and from window slow_from for slow_windows
  // windows only one in slow_period cycles, which puts it windows behind the framer.
  int slow_from = -1;
  int slow_windows = 0;
  int slow_period = 2;

  always @(posedge clk) begin
    if (slow_from >= 0 && window_index > slow_from && window_index <= slow_from + slow_windows)
      random_ready <= ($urandom % slow_period) == 0;
    else
      random_ready <= ($urandom % 5) != 0;
  end

  // PACED LINK
  // With +paced the TX bridge takes the entries and its link half drains them at the link
  // rate. A frame whose entries run out on the link is padded and counts an underrun.
  bit          paced = 0;
  logic        clk_fh_tx = 1'b0;
  logic        rst_fh_tx_n = 1'b0;
  logic        bridge_ready, bridge_drop, bridge_underrun, bridge_sent;
  logic [23:0] fh_tx_word;
  int          underruns = 0;
  int          link_drops = 0;
  int          link_frames = 0;

  always #(LINK_HALF) clk_fh_tx = ~clk_fh_tx;
  always @(negedge clk_fh_tx) rst_fh_tx_n <= rst_n;

  /* verilator lint_off PINCONNECTEMPTY */
  fhc_fh_tx_bridge bridge (
    .clk_core(clk), .rst_core_n(rst_n),
    .fh_tx_valid(paced && fh_tx_valid), .fh_tx_ready(bridge_ready), .fh_tx_count, .fh_tx_words,
    .fh_tx_frame_start, .fh_tx_frame_end,
    .count_drop(bridge_drop), .count_underrun(bridge_underrun), .fifo_level(),
    .frame_sent(bridge_sent), .frame_sent_bf_number(),
    .clk_fh_tx, .rst_fh_tx_n, .fh_tx_word
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign fh_tx_ready = paced ? bridge_ready : random_ready;

  always @(posedge clk) begin
    if (rst_n && bridge_underrun) begin
      if (underruns < 10)
        $display("[cycle %0d] underrun on the link, window %0d closed last", cycle, window_index - 1);
      underruns++;
    end
    if (rst_n && bridge_drop)
      link_drops++;
    if (rst_n && bridge_sent)
      link_frames++;
  end

  // COMPARE
  // A frame is compared with the model frame of its BF number, and the model frames that
  // it passes over are counted as missing.
  int   frames_checked = 0;
  int   mismatches = 0;
  int   missing = 0;
  int   last_missing = -1;
  int   dropped = 0;
  int   expected_file;
  int   next_expected = 0;
  logic [7:0] frame [$];
  logic [7:0] expected [MAX_WINDOWS][$];

  task automatic load_expected();
    int length, code, value;
    for (int w = 0; w < num_windows; w++) begin
      code = $fscanf(expected_file, "%h", length);
      if (code != 1) $fatal(1, "ul_frames.txt has %0d frames for %0d windows", w, num_windows);
      for (int i = 0; i < length; i++) begin
        code = $fscanf(expected_file, "%h", value);
        expected[w].push_back(8'(value));
      end
    end
  endtask

  always @(posedge clk)
    if (rst_n && frame_dropped)
      dropped++;

  always @(posedge clk) begin
    if (rst_n && fh_tx_valid && fh_tx_ready) begin
      if (fh_tx_frame_start)
        frame = {};
      for (int i = 0; i < int'(fh_tx_count); i++)
        for (int b = 0; b < 3; b++)
          frame.push_back(fh_tx_words[95-24*i-8*b -: 8]);
      if (fh_tx_frame_end) begin
        int length, w;
        w = next_expected;
        while (w < num_windows && frame.size() > 25 && {expected[w][24], expected[w][25]} != {frame[24], frame[25]})
          w++;
        if (w == num_windows) begin
          $display("frame %0d: no model frame left for it", frames_checked);
          mismatches++;
        end else begin
          if (w > next_expected) begin
            $display("frames %0d to %0d missing", next_expected, w - 1);
            missing += w - next_expected;
            last_missing = w - 1;
          end
          next_expected = w + 1;
          length = expected[w].size();
          for (int i = 0; i < length; i++) begin
            if (i >= frame.size() || frame[i] !== expected[w][i]) begin
              if (mismatches < 10)
                $display("frame %0d byte %0d: %h, model %h", w, i,
                         i < frame.size() ? frame[i] : 8'hxx, expected[w][i]);
              mismatches++;
            end
          end
          // padding of the last word only
          if (frame.size() != 3 * ((length + 2) / 3)) begin
            $display("frame %0d: %0d bytes on the link, model %0d", w, frame.size(), length);
            mismatches++;
          end
        end
        frames_checked++;
      end
    end
  end

  initial begin
    bit passed;
    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "no +vectors= directory");
    void'($value$plusargs("launch_offset=%d", launch_offset));
    void'($value$plusargs("slow_from=%d", slow_from));
    void'($value$plusargs("slow_windows=%d", slow_windows));
    void'($value$plusargs("slow_period=%d", slow_period));
    paced = $test$plusargs("paced");
    lowest_offset = $test$plusargs("lowest_offset");
    load_vectors();
    expected_file = $fopen({vectors, "/ul_frames.txt"}, "r");
    if (expected_file == 0) $fatal(1, "cannot open %s/ul_frames.txt", vectors);
    load_expected();
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    if (lowest_offset) begin
      @(negedge clk) access_valid = 1'b1;
      @(negedge clk) access_valid = 1'b0;
      repeat (4) @(negedge clk);
      launch_offset = int'(register_offset);
    end
    repeat (256 * (num_windows + 4)) @(posedge clk);
    $display("%s: %0d windows at LAUNCH_OFFSET %0d, %0d frames compared, %0d missing, %0d dropped, %0d mismatches",
             vectors, num_windows, launch_offset, frames_checked, missing, dropped, mismatches);
    if (paced)
      $display("paced link: %0d frames sent, %0d underruns, %0d dropped by the bridge", link_frames, underruns,
               link_drops);
    // Frames may be missing only when the link was slowed, each must be counted as dropped,
    // and every window from two after the slow ones on must have its frame.
    passed = num_windows != 0 && frames_checked + missing == num_windows && mismatches == 0 && dropped == missing;
    if (paced)
      passed &= underruns == 0 && link_drops == 0 && link_frames == frames_checked;
    if (slow_from < 0)
      passed &= missing == 0;
    else
      passed &= missing > 0 && last_missing < slow_from + slow_windows + 2;
    if (passed)
      $display("PASS tb_framer_vectors");
    else
      $display("FAIL tb_framer_vectors");
    $finish;
  end

endmodule
