// Fronthaul compression subsystem as it will tape out.
module fhc_chip_top
  import fhc_pkg::*;
(
  // CLOCKS
  input  logic        clk_core,
  input  logic        clk_sdram,
  input  logic        clk_radio_rx,
  input  logic        clk_radio_tx,
  input  logic        clk_fh_rx,
  input  logic        clk_fh_tx,
  input  logic        clk_eth_tx,
  input  logic        clk_eth_rx,
  input  logic        clk_mgmt_fpga,

  // RESETS
  input  logic        por_n,
  input  logic        rst_core_req_n,
  input  logic        rst_sdram_req_n,
  input  logic        rst_radio_rx_req_n,
  input  logic        rst_radio_tx_req_n,
  input  logic        rst_fh_rx_req_n,
  input  logic        rst_fh_tx_req_n,
  input  logic        rst_eth_tx_req_n,
  input  logic        rst_eth_rx_req_n,
  input  logic        rst_mgmt_req_n,
  input  logic        core_pll_locked,

  // LINKS
  input  logic [43:0] radio_rx_word,
  output logic [43:0] radio_tx_word,
  input  logic [23:0] fh_rx_word,
  output logic [23:0] fh_tx_word,

  // SDRAM
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_addr,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in,
  // MANAGEMENT PORT
  input  logic [7:0]  eth_rxd,
  input  logic [1:0]  eth_rx_ctl,
  output logic [7:0]  eth_txd,
  output logic [1:0]  eth_tx_ctl,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,

  // REGISTER BUS
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,
  output logic [3:0]  alarm,
  output logic        clk_mgmt_out
);

  // Crossing delays in core cycles, added to the internal latency counts. The uplink count
  // runs from ul_marker to frame_sent, which comes 1.7 to 2.7 cycles after the SFD word
  // leaves, and radio RX pins to ul_marker take 6.0 to 7.0, so 3.3 to 5.3. The downlink
  // count runs from the fh_rx_valid of the SFD word to dl_marker. The SFD word at the RX
  // pins to its fh_rx_valid takes 6.3 to 8.3, and dl_marker to the marker word at the radio
  // TX pins 18.0 to 18.3, so 24.3 to 26.6.
  localparam int UL_CROSSING_DELAY = 4;
  localparam int DL_CROSSING_DELAY = 25;

  // MANAGEMENT CLOCK
  logic clk_mgmt;

  fhc_clock_div2 mgmt_divider (
    .clk        (clk_eth_tx),
    .por_n      (por_n),
    .fpga_clk   (clk_mgmt_fpga),
    .divided_clk(clk_mgmt)
  );

  assign clk_mgmt_out = clk_mgmt;

  // RESET SYNCHRONIZERS
  // Loss of the core PLL lock holds the core and sdram domains in reset.
  logic rst_core_n, rst_sdram_n, rst_radio_rx_n, rst_radio_tx_n;
  logic rst_fh_rx_n, rst_fh_tx_n, rst_eth_tx_n, rst_eth_rx_n, rst_mgmt_n;

  fhc_reset_sync core_reset_sync (
    .clk(clk_core), .rst_req_n(por_n & rst_core_req_n & core_pll_locked), .rst_n(rst_core_n)
  );
  fhc_reset_sync sdram_reset_sync (
    .clk(clk_sdram), .rst_req_n(por_n & rst_sdram_req_n & core_pll_locked), .rst_n(rst_sdram_n)
  );
  fhc_reset_sync radio_rx_reset_sync (
    .clk(clk_radio_rx), .rst_req_n(por_n & rst_radio_rx_req_n), .rst_n(rst_radio_rx_n)
  );
  fhc_reset_sync radio_tx_reset_sync (
    .clk(clk_radio_tx), .rst_req_n(por_n & rst_radio_tx_req_n), .rst_n(rst_radio_tx_n)
  );
  fhc_reset_sync fh_rx_reset_sync (
    .clk(clk_fh_rx), .rst_req_n(por_n & rst_fh_rx_req_n), .rst_n(rst_fh_rx_n)
  );
  fhc_reset_sync fh_tx_reset_sync (
    .clk(clk_fh_tx), .rst_req_n(por_n & rst_fh_tx_req_n), .rst_n(rst_fh_tx_n)
  );
  fhc_reset_sync eth_tx_reset_sync (
    .clk(clk_eth_tx), .rst_req_n(por_n & rst_eth_tx_req_n), .rst_n(rst_eth_tx_n)
  );
  fhc_reset_sync eth_rx_reset_sync (
    .clk(clk_eth_rx), .rst_req_n(por_n & rst_eth_rx_req_n), .rst_n(rst_eth_rx_n)
  );
  fhc_reset_sync mgmt_reset_sync (
    .clk(clk_mgmt), .rst_req_n(por_n & rst_mgmt_req_n), .rst_n(rst_mgmt_n)
  );

  // RADIO RX BRIDGE
  logic         ul_marker, ul_beat_valid, ul_beat_first;
  logic [119:0] ul_beat_data;
  logic [15:0]  ul_bf_number;
  logic         ul_bf_symbol_start, ul_bf_slot_start, ul_link_up, ul_bf_drop;
  logic         radio_rx_clock_lost;
  logic         ul_acquired;
  logic         rrx_overflow, rrx_error_word, rrx_align_error, rrx_lost_clock, rrx_bf_drop;
  logic [19:0]  fifo_level;         // radio RX, radio TX, fronthaul RX, fronthaul TX

  fhc_radio_rx_bridge radio_rx_bridge (
    .clk_radio_rx      (clk_radio_rx),
    .rst_radio_rx_n    (rst_radio_rx_n),
    .radio_rx_word     (radio_rx_word),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .ul_acquired       (ul_acquired),
    .ul_marker         (ul_marker),
    .ul_beat_valid     (ul_beat_valid),
    .ul_beat_first     (ul_beat_first),
    .ul_beat_data      (ul_beat_data),
    .ul_bf_number      (ul_bf_number),
    .ul_bf_symbol_start(ul_bf_symbol_start),
    .ul_bf_slot_start  (ul_bf_slot_start),
    .ul_link_up        (ul_link_up),
    .ul_bf_drop        (ul_bf_drop),
    .clock_lost        (radio_rx_clock_lost),
    .fifo_level        (fifo_level[4:0]),
    .count_overflow    (rrx_overflow),
    .count_error_word  (rrx_error_word),
    .count_align_error (rrx_align_error),
    .count_lost_clock  (rrx_lost_clock),
    .count_bf_drop     (rrx_bf_drop)
  );

  // The symbol and slot flags come from the BF number inside the core.
  logic unused_marker_flags;
  assign unused_marker_flags = ul_bf_symbol_start ^ ul_bf_slot_start;

  // TIMING AND CONTROL
  logic [15:0] core_time;
  logic        read_valid;
  logic [6:0]  read_cycle;
  logic [15:0] read_bf_number;
  logic        read_symbol_start, read_slot_start, read_discard;
  logic        ul_slip;
  logic        ul_write_hold;
  logic        frame_sent;
  logic [15:0] frame_sent_bf_number;
  logic        good_frame;
  logic [15:0] good_frame_sfd_time, good_frame_bf_number;
  logic        dfr_commit;
  logic [1:0]  dfr_commit_slot;
  logic [15:0] dfr_commit_bf_number;
  logic [95:0] dfr_commit_length;
  logic        dfr_clear, dfr_slip;
  logic [1:0]  dfr_clear_slot;
  logic [11:0] playout_offset;
  logic        dl_acquired, dl_playing, dl_slip;
  logic        dl_acquire;
  logic [15:0] dl_acquire_window;
  logic [8:0]  dl_acquire_bf_number;
  logic        fh_rx_link_up;
  logic [15:0] dl_next_bf_number, dl_cycles_to_next;
  logic        dl_bf_start;
  logic [15:0] dl_play_bf_number;
  logic        dl_play_symbol_start, dl_play_slot_start;
  logic        dl_marker;
  logic [15:0] dl_bf_number;
  logic [7:0]  compressor_gate_enable, decompressor_gate_enable;
  logic        ul_latency_valid, dl_latency_valid;
  logic [31:0] ul_latency, dl_latency;

  fhc_core_timing #(
    .UL_CROSSING_DELAY(UL_CROSSING_DELAY),
    .DL_CROSSING_DELAY(DL_CROSSING_DELAY)
  ) timing (
    .clk                     (clk_core),
    .rst_n                   (rst_core_n),
    .core_time               (core_time),
    .ul_marker               (ul_marker),
    .ul_beat_valid           (ul_beat_valid),
    .ul_beat_first           (ul_beat_first),
    .ul_bf_number            (ul_bf_number),
    .ul_link_up              (ul_link_up),
    .ul_bf_drop              (ul_bf_drop),
    .read_valid              (read_valid),
    .read_cycle              (read_cycle),
    .read_bf_number          (read_bf_number),
    .read_symbol_start       (read_symbol_start),
    .read_slot_start         (read_slot_start),
    .read_discard            (read_discard),
    .ul_acquired             (ul_acquired),
    .ul_slip                 (ul_slip),
    .write_hold              (ul_write_hold),
    .frame_sent              (frame_sent),
    .frame_sent_bf_number    (frame_sent_bf_number),
    .good_frame              (good_frame),
    .good_frame_sfd_time     (good_frame_sfd_time),
    .good_frame_bf_number    (good_frame_bf_number),
    .dfr_commit              (dfr_commit),
    .dfr_commit_bf_number    (dfr_commit_bf_number),
    .dfr_slip                (dfr_slip),
    .playout_offset          (playout_offset),
    .dl_link_up              (fh_rx_link_up),
    .dl_acquire              (dl_acquire),
    .dl_acquire_window       (dl_acquire_window),
    .dl_acquire_bf_number    (dl_acquire_bf_number),
    .dl_acquired             (dl_acquired),
    .dl_playing              (dl_playing),
    .dl_next_bf_number       (dl_next_bf_number),
    .dl_cycles_to_next       (dl_cycles_to_next),
    .dl_slip                 (dl_slip),
    .dl_bf_start             (dl_bf_start),
    .dl_bf_number            (dl_play_bf_number),
    .dl_bf_symbol_start      (dl_play_symbol_start),
    .dl_bf_slot_start        (dl_play_slot_start),
    .dl_marker               (dl_marker),
    .dl_marker_bf_number     (dl_bf_number),
    .compressor_gate_enable  (compressor_gate_enable),
    .decompressor_gate_enable(decompressor_gate_enable),
    .ul_latency_valid        (ul_latency_valid),
    .ul_latency              (ul_latency),
    .dl_latency_valid        (dl_latency_valid),
    .dl_latency              (dl_latency)
  );

  // UPLINK SAMPLE BUFFER
  logic         eng_in_valid;
  logic [6:0]   eng_in_cycle;
  logic [119:0] eng_in_sample;
  logic [15:0]  eng_in_bf_number;
  logic         eng_in_symbol_start, eng_in_slot_start, eng_in_discard;

  fhc_ul_sample_buffer ul_sample_buffer (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .ul_beat_valid      (ul_beat_valid),
    .ul_beat_first      (ul_beat_first),
    .ul_beat_data       (ul_beat_data),
    .ul_bf_parity       (ul_bf_number[0]),
    .write_hold         (ul_write_hold),
    .read_valid         (read_valid),
    .read_cycle         (read_cycle),
    .read_bf_number     (read_bf_number),
    .read_symbol_start  (read_symbol_start),
    .read_slot_start    (read_slot_start),
    .read_discard       (read_discard),
    .eng_in_valid       (eng_in_valid),
    .eng_in_cycle       (eng_in_cycle),
    .eng_in_sample      (eng_in_sample),
    .eng_in_bf_number   (eng_in_bf_number),
    .eng_in_symbol_start(eng_in_symbol_start),
    .eng_in_slot_start  (eng_in_slot_start),
    .eng_in_discard     (eng_in_discard)
  );

  // REGISTERS
  logic         ratio_select;
  logic [9:0]   launch_offset;
  logic [191:0] axc_step_offset;
  logic [47:0]  mac_dst, mac_src;
  logic [3:0]   core_alarm;
  logic [1:0]   count_increment [30];

  // COMPRESSORS
  logic [7:0]   win_done, win_capped, win_ratio, smooth_overflow;
  logic [1:0]   win_slot [8];
  logic [95:0]  win_length;
  logic [15:0]  win_bf_number [8];
  logic [7:0]   smooth_rd_en;
  logic [63:0]  smooth_rd_addr;
  logic [575:0] smooth_rd_data;
  logic [7:0]   ring_write, ring_first;
  logic [575:0] ring_data;
  logic [63:0]  smooth_fill;

  for (genvar e = 0; e < 8; e++) begin : g_compressor
    logic        recon_valid, bf_report_valid;
    logic [14:0] recon_sample;
    logic [4:0]  bf_report_step;
    logic [11:0] bf_report_used;
    logic signed [13:0] bf_report_bucket;

    fhc_compressor compressor (
      .clk                (clk_core),
      .rst_n              (rst_core_n),
      .gate_enable        (compressor_gate_enable[e]),
      .eng_in_valid       (eng_in_valid),
      .eng_in_cycle       (eng_in_cycle),
      .eng_in_sample      (eng_in_sample[15*e +: 15]),
      .eng_in_bf_number   (eng_in_bf_number),
      .eng_in_symbol_start(eng_in_symbol_start),
      .eng_in_slot_start  (eng_in_slot_start),
      .eng_in_discard     (eng_in_discard),
      .ratio_select       (ratio_select),
      .axc_step_offset    (axc_step_offset[24*e +: 24]),
      .win_done           (win_done[e]),
      .win_slot           (win_slot[e]),
      .win_length         (win_length[12*e +: 12]),
      .win_capped         (win_capped[e]),
      .win_bf_number      (win_bf_number[e]),
      .win_ratio          (win_ratio[e]),
      .smooth_overflow    (smooth_overflow[e]),
      .smooth_rd_en       (smooth_rd_en[e]),
      .smooth_rd_addr     (smooth_rd_addr[8*e +: 8]),
      .smooth_rd_data     (smooth_rd_data[72*e +: 72]),
      .ring_write         (ring_write[e]),
      .ring_data          (ring_data[72*e +: 72]),
      .ring_first         (ring_first[e]),
      .smooth_fill        (smooth_fill[8*e +: 8]),
      .recon_valid        (recon_valid),
      .recon_sample       (recon_sample),
      .bf_report_valid    (bf_report_valid),
      .bf_report_step     (bf_report_step),
      .bf_report_used     (bf_report_used),
      .bf_report_bucket   (bf_report_bucket)
    );

    // reconstruction and rate reports are for trace capture, not built yet
    logic unused_reports;
    assign unused_reports = ^{recon_valid, recon_sample, bf_report_valid, bf_report_step,
                              bf_report_used, bf_report_bucket};
  end

  // Every engine reports a window in the same cycle, so engine 0 speaks for all.
  logic unused_window;
  assign unused_window = ^{win_done[7:1], win_capped, win_ratio[7:1], win_slot[1], win_slot[2],
                           win_slot[3], win_slot[4], win_slot[5], win_slot[6], win_slot[7],
                           win_bf_number[1], win_bf_number[2], win_bf_number[3],
                           win_bf_number[4], win_bf_number[5], win_bf_number[6],
                           win_bf_number[7]};

  // FRAMER
  logic        fh_tx_valid, fh_tx_ready, fh_tx_frame_start, fh_tx_frame_end;
  logic [2:0]  fh_tx_count;
  logic [95:0] fh_tx_words;
  logic        frame_launched, frame_dropped;

  fhc_framer framer (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .win_done            (win_done[0]),
    .win_slot            (win_slot[0]),
    .win_length          (win_length),
    .win_bf_number       (win_bf_number[0]),
    .win_ratio           (win_ratio[0]),
    .smooth_rd_en        (smooth_rd_en),
    .smooth_rd_addr      (smooth_rd_addr),
    .smooth_rd_data      (smooth_rd_data),
    .launch_offset       (launch_offset),
    .mac_dst             (mac_dst),
    .mac_src             (mac_src),
    .fh_tx_valid         (fh_tx_valid),
    .fh_tx_ready         (fh_tx_ready),
    .fh_tx_count         (fh_tx_count),
    .fh_tx_words         (fh_tx_words),
    .fh_tx_frame_start   (fh_tx_frame_start),
    .fh_tx_frame_end     (fh_tx_frame_end),
    .frame_launched      (frame_launched),
    .frame_dropped       (frame_dropped)
  );

  // FRONTHAUL TX BRIDGE
  logic ftx_drop, ftx_underrun;

  fhc_fh_tx_bridge fh_tx_bridge (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .fh_tx_valid      (fh_tx_valid),
    .fh_tx_ready      (fh_tx_ready),
    .fh_tx_count      (fh_tx_count),
    .fh_tx_words      (fh_tx_words),
    .fh_tx_frame_start(fh_tx_frame_start),
    .fh_tx_frame_end  (fh_tx_frame_end),
    .count_drop       (ftx_drop),
    .count_underrun   (ftx_underrun),
    .fifo_level       (fifo_level[19:15]),
    .frame_sent       (frame_sent),
    .frame_sent_bf_number(frame_sent_bf_number),
    .clk_fh_tx        (clk_fh_tx),
    .rst_fh_tx_n      (rst_fh_tx_n),
    .fh_tx_word       (fh_tx_word)
  );

  // FRONTHAUL RX BRIDGE
  logic        fh_rx_valid, fh_rx_start;
  logic [2:0]  fh_rx_count;
  logic [95:0] fh_rx_words;
  logic        fh_rx_clock_lost;
  logic        frx_overflow, frx_align_error, frx_lost_clock;
  logic [1:0]  frx_start_error;

  fhc_fh_rx_bridge fh_rx_bridge (
    .clk_fh_rx        (clk_fh_rx),
    .rst_fh_rx_n      (rst_fh_rx_n),
    .fh_rx_word       (fh_rx_word),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .fh_rx_valid      (fh_rx_valid),
    .fh_rx_count      (fh_rx_count),
    .fh_rx_words      (fh_rx_words),
    .fh_rx_start      (fh_rx_start),
    .fh_rx_link_up    (fh_rx_link_up),
    .clock_lost       (fh_rx_clock_lost),
    .fifo_level       (fifo_level[14:10]),
    .count_overflow   (frx_overflow),
    .count_align_error(frx_align_error),
    .count_start_error(frx_start_error),
    .count_lost_clock (frx_lost_clock)
  );

  // DEFRAMER
  logic        dfr_wr_en;
  logic [2:0]  dfr_wr_engine;
  logic [7:0]  dfr_wr_addr;
  logic [71:0] dfr_wr_data;
  logic        dfr_wr2_en;
  logic [2:0]  dfr_wr2_engine;
  logic [1:0]  dfr_wr2_slot;
  logic [71:0] dfr_wr2_data;
  logic        fcs_error, header_error, sequence_gap, late_frame, frame_received;
  logic        deframer_overflow;

  fhc_deframer deframer (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .core_time           (core_time),
    .fh_rx_valid         (fh_rx_valid),
    .fh_rx_count         (fh_rx_count),
    .fh_rx_words         (fh_rx_words),
    .fh_rx_start         (fh_rx_start),
    .fh_rx_link_up       (fh_rx_link_up),
    .dfr_wr_en           (dfr_wr_en),
    .dfr_wr_engine       (dfr_wr_engine),
    .dfr_wr_addr         (dfr_wr_addr),
    .dfr_wr_data         (dfr_wr_data),
    .dfr_wr2_en          (dfr_wr2_en),
    .dfr_wr2_engine      (dfr_wr2_engine),
    .dfr_wr2_slot        (dfr_wr2_slot),
    .dfr_wr2_data        (dfr_wr2_data),
    .dfr_commit          (dfr_commit),
    .dfr_commit_slot     (dfr_commit_slot),
    .dfr_commit_bf_number(dfr_commit_bf_number),
    .dfr_commit_length   (dfr_commit_length),
    .dfr_clear           (dfr_clear),
    .dfr_clear_slot      (dfr_clear_slot),
    .dfr_slip            (dfr_slip),
    .dl_acquire          (dl_acquire),
    .dl_acquire_window   (dl_acquire_window),
    .dl_acquire_bf_number(dl_acquire_bf_number),
    .dl_acquired         (dl_acquired),
    .dl_next_bf_number   (dl_next_bf_number),
    .dl_cycles_to_next   (dl_cycles_to_next),
    .good_frame          (good_frame),
    .good_frame_sfd_time (good_frame_sfd_time),
    .good_frame_bf_number(good_frame_bf_number),
    .fcs_error           (fcs_error),
    .header_error        (header_error),
    .sequence_gap        (sequence_gap),
    .late_frame          (late_frame),
    .frame_received      (frame_received),
    .buffer_overflow     (deframer_overflow)
  );

  // DECOMPRESSORS
  logic [7:0]   eng_out_valid_all, eng_out_mute, missing_window, decode_error;
  logic [6:0]   eng_out_cycle [8];
  logic [119:0] eng_out_sample;
  logic [15:0]  eng_out_bf_number [8];
  logic [7:0]   eng_out_symbol_start, eng_out_slot_start;

  for (genvar e = 0; e < 8; e++) begin : g_decompressor
    fhc_decompressor #(.ENGINE(e)) decompressor (
      .clk                 (clk_core),
      .rst_n               (rst_core_n),
      .gate_enable         (decompressor_gate_enable[e]),
      .test_enable         (1'b0),
      .dfr_wr_en           (dfr_wr_en),
      .dfr_wr_engine       (dfr_wr_engine),
      .dfr_wr_addr         (dfr_wr_addr),
      .dfr_wr_data         (dfr_wr_data),
      .dfr_wr2_en          (dfr_wr2_en),
      .dfr_wr2_engine      (dfr_wr2_engine),
      .dfr_wr2_slot        (dfr_wr2_slot),
      .dfr_wr2_data        (dfr_wr2_data),
      .dfr_commit          (dfr_commit),
      .dfr_commit_slot     (dfr_commit_slot),
      .dfr_commit_bf_number(dfr_commit_bf_number),
      .dfr_commit_length   (dfr_commit_length),
      .dfr_clear           (dfr_clear),
      .dfr_clear_slot      (dfr_clear_slot),
      .dfr_slip            (dfr_slip),
      .dl_bf_start         (dl_bf_start),
      .dl_bf_number        (dl_play_bf_number),
      .dl_bf_symbol_start  (dl_play_symbol_start),
      .dl_bf_slot_start    (dl_play_slot_start),
      .eng_out_valid       (eng_out_valid_all[e]),
      .eng_out_cycle       (eng_out_cycle[e]),
      .eng_out_sample      (eng_out_sample[15*e +: 15]),
      .eng_out_bf_number   (eng_out_bf_number[e]),
      .eng_out_symbol_start(eng_out_symbol_start[e]),
      .eng_out_slot_start  (eng_out_slot_start[e]),
      .eng_out_mute        (eng_out_mute[e]),
      .missing_window      (missing_window[e]),
      .decode_error        (decode_error[e])
    );
  end

  logic unused_engine_outputs;
  assign unused_engine_outputs = ^{eng_out_valid_all[7:1], eng_out_cycle[1], eng_out_cycle[2],
                                   eng_out_cycle[3], eng_out_cycle[4], eng_out_cycle[5],
                                   eng_out_cycle[6], eng_out_cycle[7], eng_out_bf_number[1],
                                   eng_out_bf_number[2], eng_out_bf_number[3],
                                   eng_out_bf_number[4], eng_out_bf_number[5],
                                   eng_out_bf_number[6], eng_out_bf_number[7],
                                   eng_out_symbol_start[7:1], eng_out_slot_start[7:1],
                                   missing_window[7:1], decode_error, dfr_commit_slot};

  // DOWNLINK SAMPLE BUFFER
  logic         dl_beat_valid, dl_beat_first;
  logic [119:0] dl_beat_data;
  logic         dl_bf_symbol_start, dl_bf_slot_start, dl_bf_mute;

  fhc_dl_sample_buffer dl_sample_buffer (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .eng_out_valid       (eng_out_valid_all[0]),
    .eng_out_cycle       (eng_out_cycle[0]),
    .eng_out_sample      (eng_out_sample),
    .eng_out_bf_number   (eng_out_bf_number[0]),
    .eng_out_symbol_start(eng_out_symbol_start[0]),
    .eng_out_slot_start  (eng_out_slot_start[0]),
    .eng_out_mute        (eng_out_mute),
    .dl_beat_valid       (dl_beat_valid),
    .dl_beat_first       (dl_beat_first),
    .dl_beat_data        (dl_beat_data),
    .dl_bf_number        (dl_bf_number),
    .dl_bf_symbol_start  (dl_bf_symbol_start),
    .dl_bf_slot_start    (dl_bf_slot_start),
    .dl_bf_mute          (dl_bf_mute)
  );

  // RADIO TX BRIDGE
  logic rtx_drop, rtx_underrun;

  fhc_radio_tx_bridge radio_tx_bridge (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .dl_beat_valid     (dl_beat_valid),
    .dl_beat_first     (dl_beat_first),
    .dl_beat_data      (dl_beat_data),
    .dl_bf_number      (dl_bf_number),
    .dl_bf_symbol_start(dl_bf_symbol_start),
    .dl_bf_slot_start  (dl_bf_slot_start),
    .dl_bf_mute        (dl_bf_mute),
    .dl_marker         (dl_marker),
    .count_drop        (rtx_drop),
    .count_underrun    (rtx_underrun),
    .fifo_level        (fifo_level[9:5]),
    .clk_radio_tx      (clk_radio_tx),
    .rst_radio_tx_n    (rst_radio_tx_n),
    .radio_tx_word     (radio_tx_word)
  );

  // COUNTER EVENTS
  always_comb begin
    for (int e = 0; e < 8; e++)
      count_increment[e] = {1'b0, smooth_overflow[e]};
    count_increment[8]  = {1'b0, rrx_overflow};
    count_increment[9]  = {1'b0, ul_slip};
    count_increment[10] = {1'b0, rrx_error_word};
    count_increment[11] = {1'b0, rrx_align_error};
    count_increment[12] = {1'b0, rrx_lost_clock};
    count_increment[13] = {1'b0, rtx_underrun};
    count_increment[14] = {1'b0, rtx_drop};
    count_increment[15] = 2'(frx_overflow) + 2'(deframer_overflow);
    count_increment[16] = {1'b0, frx_align_error};
    count_increment[17] = {1'b0, frx_lost_clock};
    count_increment[18] = {1'b0, ftx_underrun};
    count_increment[19] = 2'(ftx_drop) + 2'(frame_dropped);
    count_increment[20] = {1'b0, fcs_error};
    count_increment[21] = {1'b0, header_error};
    count_increment[22] = {1'b0, sequence_gap};
    count_increment[23] = {1'b0, late_frame};
    count_increment[24] = {1'b0, dl_slip};
    count_increment[25] = {1'b0, missing_window[0] && dl_playing};
    count_increment[26] = {1'b0, frame_received};
    count_increment[27] = {1'b0, frame_launched};
    count_increment[28] = {1'b0, rrx_bf_drop};
    count_increment[29] = frx_start_error;
  end

  // REGISTER BLOCK
  logic        access_valid, access_done;
  logic [44:0] access_request;
  logic [31:0] access_rdata, core_rdata, trace_rdata, trace_rdata_held;

  // The trace unit answers one cycle after access_valid and the register block raises
  // access_done a cycle later, so the trace answer is held for that cycle.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      trace_rdata_held <= '0;
    else
      trace_rdata_held <= trace_rdata;
  end

  assign access_rdata = core_rdata | trace_rdata_held;

  // the register block decodes word addresses
  logic unused_byte_address;
  assign unused_byte_address = ^access_request[33:32];

  fhc_core_regs registers (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .access_valid       (access_valid),
    .access_write       (access_request[44]),
    .access_address     (access_request[43:34]),
    .access_wdata       (access_request[31:0]),
    .access_done        (access_done),
    .access_rdata       (core_rdata),
    .ratio_select       (ratio_select),
    .launch_offset      (launch_offset),
    .playout_offset     (playout_offset),
    .axc_step_offset    (axc_step_offset),
    .mac_dst            (mac_dst),
    .mac_src            (mac_src),
    .link_status        ({1'b1, dl_acquired, ul_acquired, fh_rx_link_up, ul_link_up}),
    .radio_rx_clock_lost(radio_rx_clock_lost),
    .fh_rx_clock_lost   (fh_rx_clock_lost),
    .alarm              (core_alarm),
    .ul_latency_valid   (ul_latency_valid),
    .ul_latency         (ul_latency),
    .dl_latency_valid   (dl_latency_valid),
    .dl_latency         (dl_latency),
    .win_done           (win_done[0]),
    .win_length         (win_length),
    .fifo_level         (fifo_level),
    .smooth_fill        (smooth_fill),
    .count_increment    (count_increment)
  );

  // TRACE CAPTURE
  logic        trace_read_request, trace_read_ack, trace_read_valid, trace_read_pop;
  logic        trace_read_abort;
  logic [22:0] trace_read_address;
  logic [8:0]  trace_read_count;
  logic [2:0]  trace_read_status;
  logic [31:0] trace_read_data;

  fhc_trace trace (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .access_valid        (access_valid),
    .access_write        (access_request[44]),
    .access_address      (access_request[43:34]),
    .access_wdata        (access_request[31:0]),
    .access_rdata        (trace_rdata),
    .eng_in_valid        (eng_in_valid),
    .eng_in_cycle        (eng_in_cycle),
    .eng_in_sample       (eng_in_sample),
    .eng_in_bf_number    (eng_in_bf_number),
    .eng_in_symbol_start (eng_in_symbol_start),
    .eng_in_slot_start   (eng_in_slot_start),
    .ring_write          (ring_write),
    .ring_data           (ring_data),
    .ring_first          (ring_first),
    .eng_out_valid       (eng_out_valid_all[0]),
    .eng_out_cycle       (eng_out_cycle[0]),
    .eng_out_sample      (eng_out_sample),
    .eng_out_symbol_start(eng_out_symbol_start[0]),
    .fh_rx_valid         (fh_rx_valid),
    .fh_rx_start         (fh_rx_start),
    .fh_rx_count         (fh_rx_count),
    .fh_rx_words         (fh_rx_words),
    .alarm               (core_alarm),
    .clk_sdram           (clk_sdram),
    .rst_sdram_n         (rst_sdram_n),
    .sdram_cke           (sdram_cke),
    .sdram_cs_n          (sdram_cs_n),
    .sdram_ras_n         (sdram_ras_n),
    .sdram_cas_n         (sdram_cas_n),
    .sdram_we_n          (sdram_we_n),
    .sdram_ba            (sdram_ba),
    .sdram_addr          (sdram_addr),
    .sdram_dqm           (sdram_dqm),
    .sdram_dq_out        (sdram_dq_out),
    .sdram_dq_oe         (sdram_dq_oe),
    .sdram_dq_in         (sdram_dq_in),
    .clk_mgmt            (clk_mgmt),
    .rst_mgmt_n          (rst_mgmt_n),
    .trace_read_request  (trace_read_request),
    .trace_read_address  (trace_read_address),
    .trace_read_count    (trace_read_count),
    .trace_read_ack      (trace_read_ack),
    .trace_read_status   (trace_read_status),
    .trace_read_valid    (trace_read_valid),
    .trace_read_data     (trace_read_data),
    .trace_read_pop      (trace_read_pop),
    .trace_read_abort    (trace_read_abort)
  );

  // REGISTER BUS CROSSING
  // The handshake tracks the access in mgmt and ends it with an error when the core
  // domain is held, which includes a PLL that lost lock.
  logic        bus_ack, bus_error;
  logic [31:0] bus_rdata;
  logic        core_up_mgmt;
  logic [3:0]  bus_settle;
  logic        bus_request;
  logic        mgmt_core_req, mgmt_core_write;
  logic [11:0] mgmt_core_addr;
  logic [31:0] mgmt_core_wdata;

  fhc_sync_2ff core_up_sync (
    .clk(clk_mgmt), .rst_n(rst_mgmt_n), .d(rst_core_n), .q(core_up_mgmt)
  );

  // The handshake leaves its joint reset about six mgmt cycles after a mgmt reset ends
  // (two mgmt, two core and two mgmt flops). A request waits out fifteen cycles unless the
  // core is seen held, so the first access after a mgmt reset is served and not refused.
  always_ff @(posedge clk_mgmt or negedge rst_mgmt_n) begin
    if (!rst_mgmt_n)
      bus_settle <= '0;
    else if (bus_settle != 4'hF)
      bus_settle <= bus_settle + 1'b1;
  end

  assign bus_request = mgmt_core_req && (bus_settle == 4'hF || (bus_settle >= 4'd2 && !core_up_mgmt));

  fhc_handshake #(.REQUEST_WIDTH(45), .RESPONSE_WIDTH(32)) register_handshake (
    .source_clk               (clk_mgmt),
    .source_rst_n             (rst_mgmt_n),
    .source_request           (bus_request),
    .source_request_data      ({mgmt_core_write, mgmt_core_addr, mgmt_core_wdata}),
    .source_ack               (bus_ack),
    .source_error             (bus_error),
    .source_response_data     (bus_rdata),
    .destination_clk          (clk_core),
    .destination_rst_n        (rst_core_n),
    .destination_valid        (access_valid),
    .destination_request_data (access_request),
    .destination_done         (access_done),
    .destination_response_data(access_rdata)
  );

  // PLL LOCK AND ALARMS IN MGMT
  logic       pll_locked_mgmt;
  logic       pll_alarm;
  logic [3:0] core_alarm_mgmt;

  fhc_sync_2ff pll_lock_sync (
    .clk(clk_mgmt), .rst_n(rst_mgmt_n), .d(core_pll_locked), .q(pll_locked_mgmt)
  );

  fhc_sync_2ff #(.WIDTH(4)) alarm_sync (
    .clk(clk_mgmt), .rst_n(rst_mgmt_n), .d(core_alarm), .q(core_alarm_mgmt)
  );

  assign alarm = {core_alarm_mgmt[3], core_alarm_mgmt[2] | pll_alarm, core_alarm_mgmt[1:0]};

  // MANAGEMENT UNIT
  // The test access port and the access engine share the register bus through the
  // unit's arbiter, which also serves the mgmt-domain registers at 0x300 to 0x3FF.
  fhc_mgmt management (
    .clk_mgmt          (clk_mgmt),
    .rst_mgmt_n        (rst_mgmt_n),
    .clk_eth_rx        (clk_eth_rx),
    .rst_eth_rx_n      (rst_eth_rx_n),
    .clk_eth_tx        (clk_eth_tx),
    .rst_eth_tx_n      (rst_eth_tx_n),
    .por_n             (por_n),
    .eth_rxd           (eth_rxd),
    .eth_rx_ctl        (eth_rx_ctl),
    .eth_txd           (eth_txd),
    .eth_tx_ctl        (eth_tx_ctl),
    .mdc               (mdc),
    .mdio_out          (mdio_out),
    .mdio_oe           (mdio_oe),
    .mdio_in           (mdio_in),
    .test_req          (reg_req),
    .test_write        (reg_write),
    .test_addr         (reg_addr),
    .test_wdata        (reg_wdata),
    .test_ack          (reg_ack),
    .test_error        (reg_error),
    .test_rdata        (reg_rdata),
    .core_req          (mgmt_core_req),
    .core_write        (mgmt_core_write),
    .core_addr         (mgmt_core_addr),
    .core_wdata        (mgmt_core_wdata),
    .core_ack          (bus_ack),
    .core_error        (bus_error),
    .core_rdata        (bus_rdata),
    .pll_locked        (pll_locked_mgmt),
    .core_held         (!core_up_mgmt),
    .rst_sdram_n       (rst_sdram_n),
    .pll_alarm         (pll_alarm),
    .trace_read_request(trace_read_request),
    .trace_read_address(trace_read_address),
    .trace_read_count  (trace_read_count),
    .trace_read_ack    (trace_read_ack),
    .trace_read_status (trace_read_status),
    .trace_read_valid  (trace_read_valid),
    .trace_read_data   (trace_read_data),
    .trace_read_pop    (trace_read_pop),
    .trace_read_abort  (trace_read_abort)
  );

endmodule
