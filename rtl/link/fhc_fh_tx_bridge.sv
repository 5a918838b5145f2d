// Fronthaul TX bridge from framer entries in the core domain to the fh_tx link word.
//
// Reset: rst_fh_tx_n resets the link half, which retrains. Either domain reset holds the
// FIFO on both sides until both are released, and the core half drops frames meanwhile.
module fhc_fh_tx_bridge
  import fhc_pkg::*;
#(
  localparam int WORD  = FH_WORD_BITS,
  localparam int ENTRY = 4 * WORD + 4
) (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              fh_tx_valid,
  output logic              fh_tx_ready,
  input  logic [2:0]        fh_tx_count,
  input  logic [4*WORD-1:0] fh_tx_words,
  input  logic              fh_tx_frame_start,
  input  logic              fh_tx_frame_end,
  output logic              count_drop,
  output logic              count_underrun,
  output logic [4:0]        fifo_level,       // entries the core half sees queued
  output logic              frame_sent,       // a start word left the link half
  output logic [15:0]       frame_sent_bf_number,

  input  logic              clk_fh_tx,
  input  logic              rst_fh_tx_n,
  output logic [WORD-1:0]   fh_tx_word
);

  // CORE HALF
  logic             write_valid;
  logic [ENTRY-1:0] write_data;
  logic             write_ready;
  logic             write_held;
  logic             trained_sync;
  logic [3:0]       ends_binary;
  logic [3:0]       ends_gray;
  logic [3:0]       ends_sync;
  logic [3:0]       ends_late;
  logic [3:0]       ends_sent;
  logic             end_sent;
  logic             end_queued;
  logic             start_write;
  logic [WORD-1:0]  start_word;
  logic [15:0]      start_bf_number;

  fhc_fh_tx_core core (
    .clk(clk_core), .rst_n(rst_core_n),
    .fh_tx_valid(fh_tx_valid), .fh_tx_ready(fh_tx_ready), .fh_tx_count(fh_tx_count),
    .fh_tx_words(fh_tx_words), .fh_tx_frame_start(fh_tx_frame_start),
    .fh_tx_frame_end(fh_tx_frame_end),
    .fifo_valid(write_valid), .fifo_data(write_data), .fifo_ready(write_ready),
    .fifo_held(write_held), .link_trained(trained_sync),
    .start_valid(start_write), .start_word(start_word), .start_bf_number(start_bf_number),
    .count_drop(count_drop)
  );

  // CROSSING
  logic             read_valid;
  logic [ENTRY-1:0] read_data;
  logic             read_enable;
  logic [4:0]       read_level;
  logic             read_held;
  logic             start_valid;
  logic [WORD-1:0]  start_data;
  logic             start_read;
  logic             write_reset_n;
  logic             read_reset_n;
  logic             link_trained;
  logic             link_underrun;
  logic             start_ready;
  logic [4:0]       start_level;
  logic             start_reset_n;

  /* verilator lint_off PINCONNECTEMPTY */
  fhc_async_fifo #(.WIDTH(ENTRY), .DEPTH(16)) fifo (
    .write_clk(clk_core), .write_rst_n(rst_core_n),
    .write_valid(write_valid), .write_data(write_data), .write_ready(write_ready),
    .write_held(write_held), .write_level(fifo_level), .write_address(),
    .write_reset_n(write_reset_n),
    .read_clk(clk_fh_tx), .read_rst_n(rst_fh_tx_n),
    .read_valid(read_valid), .read_data(read_data), .read_enable(read_enable),
    .read_held(read_held), .read_level(read_level), .read_address(),
    .read_reset_n(read_reset_n)
  );

  // Start words, one per frame written, on the same resets as the entry FIFO. Sixteen of
  // them outnumber the frames that sixteen entries can start, so a write never finds it full.
  fhc_async_fifo #(.WIDTH(WORD), .DEPTH(16)) start_fifo (
    .write_clk(clk_core), .write_rst_n(rst_core_n),
    .write_valid(start_write), .write_data(start_word), .write_ready(start_ready),
    .write_held(), .write_level(start_level), .write_address(), .write_reset_n(start_reset_n),
    .read_clk(clk_fh_tx), .read_rst_n(rst_fh_tx_n),
    .read_valid(start_valid), .read_data(start_data), .read_enable(start_read),
    .read_held(), .read_level(), .read_address(), .read_reset_n()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SENT FRAMES
  // The link half pops a start word in the cycle it sends it, so the start FIFO's read
  // pointer, as the write side sees it, counts the frames sent. Each BF number is kept at
  // the write address of its start word and read out when that pointer moves on.
  logic [4:0]  starts_written;
  logic [4:0]  starts_seen;
  logic [4:0]  starts_sent;
  logic [15:0] sent_bf_numbers [16];

  assign starts_seen = starts_written - start_level;

  always_ff @(posedge clk_core or negedge start_reset_n) begin
    if (!start_reset_n) begin
      starts_written <= '0;
      starts_sent    <= '0;
      frame_sent     <= 1'b0;
    end else begin
      if (start_write && start_ready)
        starts_written <= starts_written + 1'b1;
      frame_sent <= starts_seen != starts_sent;
      if (starts_seen != starts_sent)
        starts_sent <= starts_sent + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start_write && start_ready)
      sent_bf_numbers[starts_written[3:0]] <= start_bf_number;
    if (starts_seen != starts_sent)
      frame_sent_bf_number <= sent_bf_numbers[starts_sent[3:0]];
  end

  // Frame ends written, in Gray code, in the crossing reset of the FIFO
  always_ff @(posedge clk_core or negedge write_reset_n) begin
    if (!write_reset_n) begin
      ends_binary <= '0;
      ends_gray   <= '0;
    end else if (write_valid && write_ready && fh_tx_frame_end) begin
      ends_binary <= ends_binary + 1'b1;
      ends_gray   <= (ends_binary + 1'b1) ^ ((ends_binary + 1'b1) >> 1);
    end
  end

  // One flop more than the write pointer, so that a counted end is already visible.
  fhc_sync_2ff #(.WIDTH(4)) ends_count_sync (
    .clk(clk_fh_tx), .rst_n(read_reset_n), .d(ends_gray), .q(ends_sync)
  );

  always_ff @(posedge clk_fh_tx or negedge read_reset_n) begin
    if (!read_reset_n) begin
      ends_late <= '0;
      ends_sent <= '0;
    end else begin
      ends_late <= ends_sync;
      if (end_sent)
        ends_sent <= ends_sent + 1'b1;
    end
  end

  assign end_queued = {ends_late[3], ^ends_late[3:2], ^ends_late[3:1], ^ends_late[3:0]}
                   != ends_sent;

  fhc_sync_2ff trained_level_sync (
    .clk(clk_core), .rst_n(write_reset_n), .d(link_trained), .q(trained_sync)
  );

  fhc_event_sync underrun_sync (
    .source_clk(clk_fh_tx), .source_rst_n(read_reset_n), .source_event(link_underrun),
    .destination_clk(clk_core), .destination_rst_n(write_reset_n),
    .destination_event(count_underrun)
  );

  // LINK HALF
  fhc_fh_tx_link link (
    .clk(clk_fh_tx), .rst_n(rst_fh_tx_n),
    .fifo_valid(read_valid), .fifo_data(read_data), .fifo_read(read_enable),
    .fifo_level(read_level), .fifo_held(read_held), .end_queued(end_queued), .end_sent(end_sent),
    .start_valid(start_valid), .start_data(start_data), .start_read(start_read),
    .link_word(fh_tx_word), .trained(link_trained), .underrun(link_underrun)
  );

endmodule
