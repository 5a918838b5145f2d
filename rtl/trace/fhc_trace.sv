// Trace capture unit: probes and trigger in core, SDRAM controller in sdram, readout to mgmt.
module fhc_trace #(
  parameter int POWER_UP_CYCLES  = 9831,
  parameter int REFRESH_INTERVAL = 1500,
  parameter int READ_LATENCY     = 6,
  parameter int STALL_CYCLES     = 0
) (
  // CORE
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [9:0]   access_address,
  input  logic [31:0]  access_wdata,
  output logic [31:0]  access_rdata,
  input  logic         eng_in_valid,
  input  logic [6:0]   eng_in_cycle,
  input  logic [119:0] eng_in_sample,
  input  logic [15:0]  eng_in_bf_number,
  input  logic         eng_in_symbol_start,
  input  logic         eng_in_slot_start,
  input  logic [7:0]   ring_write,
  input  logic [575:0] ring_data,
  input  logic [7:0]   ring_first,
  input  logic         eng_out_valid,
  input  logic [6:0]   eng_out_cycle,
  input  logic [119:0] eng_out_sample,
  input  logic         eng_out_symbol_start,
  input  logic         fh_rx_valid,
  input  logic         fh_rx_start,
  input  logic [2:0]   fh_rx_count,
  input  logic [95:0]  fh_rx_words,
  input  logic [3:0]   alarm,

  // SDRAM
  input  logic         clk_sdram,
  input  logic         rst_sdram_n,
  output logic         sdram_cke,
  output logic         sdram_cs_n,
  output logic         sdram_ras_n,
  output logic         sdram_cas_n,
  output logic         sdram_we_n,
  output logic [1:0]   sdram_ba,
  output logic [11:0]  sdram_addr,
  output logic [3:0]   sdram_dqm,
  output logic [31:0]  sdram_dq_out,
  output logic         sdram_dq_oe,
  input  logic [31:0]  sdram_dq_in,

  // MGMT
  input  logic         clk_mgmt,
  input  logic         rst_mgmt_n,
  input  logic         trace_read_request,
  input  logic [22:0]  trace_read_address,
  input  logic [8:0]   trace_read_count,
  output logic         trace_read_ack,
  output logic [2:0]   trace_read_status,
  output logic         trace_read_valid,
  output logic [31:0]  trace_read_data,
  input  logic         trace_read_pop,
  output logic         trace_read_abort
);

  // CORE TO SDRAM CROSSING RESET
  // The flags and the last-written event cross on a reset shared by both domains, so a
  // reset of either side never shows as an event.
  logic joint_core_n, joint_sdram_n;

  fhc_reset_sync joint_core_sync (
    .clk(clk_core), .rst_req_n(rst_core_n & rst_sdram_n), .rst_n(joint_core_n)
  );
  fhc_reset_sync joint_sdram_sync (
    .clk(clk_sdram), .rst_req_n(rst_core_n & rst_sdram_n), .rst_n(joint_sdram_n)
  );

  // CAPTURE
  logic        fifo_valid, fifo_ready, fifo_held;
  logic [33:0] fifo_data;
  logic [9:0]  fifo_level;
  logic        sdram_ready_core, last_written_core, capture_busy;
  logic        initialized, last_written;

  fhc_trace_capture capture (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .eng_in_valid        (eng_in_valid),
    .eng_in_cycle        (eng_in_cycle),
    .eng_in_sample       (eng_in_sample),
    .eng_in_bf_number    (eng_in_bf_number),
    .eng_in_symbol_start (eng_in_symbol_start),
    .eng_in_slot_start   (eng_in_slot_start),
    .ring_write          (ring_write),
    .ring_data           (ring_data),
    .ring_first          (ring_first),
    .eng_out_valid       (eng_out_valid),
    .eng_out_cycle       (eng_out_cycle),
    .eng_out_sample      (eng_out_sample),
    .eng_out_symbol_start(eng_out_symbol_start),
    .fh_rx_valid         (fh_rx_valid),
    .fh_rx_start         (fh_rx_start),
    .fh_rx_count         (fh_rx_count),
    .fh_rx_words         (fh_rx_words),
    .alarm               (alarm),
    .fifo_valid          (fifo_valid),
    .fifo_data           (fifo_data),
    .fifo_ready          (fifo_ready),
    .fifo_held           (fifo_held),
    .fifo_level          (fifo_level),
    .sdram_ready         (sdram_ready_core),
    .last_written        (last_written_core),
    .capture_busy        (capture_busy)
  );

  fhc_sync_2ff ready_sync (
    .clk(clk_core), .rst_n(joint_core_n), .d(initialized), .q(sdram_ready_core)
  );

  fhc_event_sync last_written_sync (
    .source_clk       (clk_sdram),
    .source_rst_n     (joint_sdram_n),
    .source_event     (last_written),
    .destination_clk  (clk_core),
    .destination_rst_n(joint_core_n),
    .destination_event(last_written_core)
  );

  // TRACE FIFO
  logic        word_valid, word_take;
  logic [33:0] word_data;
  logic        unused_word_held;
  logic [9:0]  unused_word_level;

  fhc_trace_fifo #(.WIDTH(34), .DEPTH(512)) trace_fifo (
    .write_clk  (clk_core),
    .write_rst_n(rst_core_n),
    .write_valid(fifo_valid),
    .write_data (fifo_data),
    .write_ready(fifo_ready),
    .write_held (fifo_held),
    .write_level(fifo_level),
    .read_clk   (clk_sdram),
    .read_rst_n (rst_sdram_n),
    .read_valid (word_valid),
    .read_data  (word_data),
    .read_take  (word_take),
    .read_held  (unused_word_held),
    .read_level (unused_word_level)
  );

  // SDRAM CONTROLLER
  logic        capture_busy_launch;
  logic        capture_busy_sdram;
  logic        request_valid, request_done;
  logic [31:0] request_data;
  logic [2:0]  request_status;
  logic        read_word_valid, read_held, read_space;
  logic [31:0] read_word;
  logic [9:0]  read_fifo_level;

  // The busy flag is a decode of the capture state, so it is registered in core before it
  // crosses.
  always_ff @(posedge clk_core or negedge joint_core_n) begin
    if (!joint_core_n)
      capture_busy_launch <= 1'b0;
    else
      capture_busy_launch <= capture_busy;
  end

  fhc_sync_2ff busy_sync (
    .clk(clk_sdram), .rst_n(joint_sdram_n), .d(capture_busy_launch), .q(capture_busy_sdram)
  );

  fhc_sdram_ctrl #(
    .POWER_UP_CYCLES (POWER_UP_CYCLES),
    .REFRESH_INTERVAL(REFRESH_INTERVAL),
    .READ_LATENCY    (READ_LATENCY),
    .STALL_CYCLES    (STALL_CYCLES)
  ) controller (
    .clk             (clk_sdram),
    .rst_n           (rst_sdram_n),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_addr      (sdram_addr),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq_out    (sdram_dq_out),
    .sdram_dq_oe     (sdram_dq_oe),
    .sdram_dq_in     (sdram_dq_in),
    .initialized     (initialized),
    .capture_busy    (capture_busy_sdram),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_take       (word_take),
    .last_written    (last_written),
    .request_valid   (request_valid),
    .request_address (request_data[31:9]),
    .request_count   (request_data[8:0]),
    .request_done    (request_done),
    .request_status  (request_status),
    .read_word_valid (read_word_valid),
    .read_word       (read_word),
    .read_space      (read_space),
    .read_held       (read_held)
  );

  // READOUT REQUEST
  logic       source_ack, source_error;
  logic [2:0] source_status;

  fhc_handshake #(.REQUEST_WIDTH(32), .RESPONSE_WIDTH(3)) read_request (
    .source_clk               (clk_mgmt),
    .source_rst_n             (rst_mgmt_n),
    .source_request           (trace_read_request),
    .source_request_data      ({trace_read_address, trace_read_count}),
    .source_ack               (source_ack),
    .source_error             (source_error),
    .source_response_data     (source_status),
    .destination_clk          (clk_sdram),
    .destination_rst_n        (rst_sdram_n),
    .destination_valid        (request_valid),
    .destination_request_data (request_data),
    .destination_done         (request_done),
    .destination_response_data(request_status)
  );

  assign trace_read_ack    = source_ack;
  assign trace_read_status = source_error ? 3'd5 : source_status;

  // READOUT FIFO
  // Two bursts can be in flight behind the space check, which the controller sees two
  // cycles late, so it leaves 32 words free.
  logic       fifo_out_valid, fifo_out_held;
  logic [9:0] unused_out_level;
  logic       stream_take;
  logic       read_fifo_ready;

  assign read_space = read_fifo_level <= 10'd480;

`ifndef SYNTHESIS
  // The space check before each READ keeps the FIFO from refusing a word.
  always_ff @(posedge clk_sdram)
    if (read_word_valid && !read_held && !read_fifo_ready)
      $error("trace readout word refused by a full FIFO");
`endif

  fhc_trace_fifo #(.WIDTH(32), .DEPTH(512)) read_fifo (
    .write_clk  (clk_sdram),
    .write_rst_n(rst_sdram_n),
    .write_valid(read_word_valid),
    .write_data (read_word),
    .write_ready(read_fifo_ready),
    .write_held (read_held),
    .write_level(read_fifo_level),
    .read_clk   (clk_mgmt),
    .read_rst_n (rst_mgmt_n),
    .read_valid (fifo_out_valid),
    .read_data  (trace_read_data),
    .read_take  (stream_take),
    .read_held  (fifo_out_held),
    .read_level (unused_out_level)
  );

  // READOUT STREAM
  // After a taken request exactly count words follow, unless the sdram side is reset,
  // which holds the FIFO and ends the stream with an abort.
  logic [8:0] stream_left;

  assign trace_read_valid = stream_left != 0 && fifo_out_valid;
  assign stream_take      = trace_read_valid && trace_read_pop;

  always_ff @(posedge clk_mgmt or negedge rst_mgmt_n) begin
    if (!rst_mgmt_n) begin
      stream_left      <= '0;
      trace_read_abort <= 1'b0;
    end else begin
      trace_read_abort <= 1'b0;
      if (source_ack && !source_error && source_status == 3'd0)
        stream_left <= trace_read_count;
      else if (stream_left != 0 && fifo_out_held) begin
        stream_left      <= '0;
        trace_read_abort <= 1'b1;
      end else if (stream_take)
        stream_left <= stream_left - 9'd1;
    end
  end

  logic unused_signals;
  assign unused_signals = ^{unused_word_held, unused_word_level, unused_out_level};

endmodule
