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

  input  logic              clk_fh_tx,
  input  logic              rst_fh_tx_n,
  output logic [WORD-1:0]   fh_tx_word
);

  // CORE HALF
  logic             write_valid;
  logic [ENTRY-1:0] write_data;
  logic             write_ready;
  logic             write_held;
  logic [3:0]       write_address;
  logic             trained_sync;
  logic [15:0]      frame_end_flags;

  fhc_fh_tx_core core (
    .clk(clk_core), .rst_n(rst_core_n),
    .fh_tx_valid(fh_tx_valid), .fh_tx_ready(fh_tx_ready), .fh_tx_count(fh_tx_count),
    .fh_tx_words(fh_tx_words), .fh_tx_frame_start(fh_tx_frame_start),
    .fh_tx_frame_end(fh_tx_frame_end),
    .fifo_valid(write_valid), .fifo_data(write_data), .fifo_ready(write_ready),
    .fifo_held(write_held), .link_trained(trained_sync), .count_drop(count_drop)
  );

  always_ff @(posedge clk_core) begin
    if (write_valid && write_ready)
      frame_end_flags[write_address] <= fh_tx_frame_end;
  end

  // CROSSING
  logic             read_valid;
  logic [ENTRY-1:0] read_data;
  logic             read_enable;
  logic [4:0]       read_level;
  logic [3:0]       read_address;
  logic             write_reset_n;
  logic             read_reset_n;
  logic             link_trained;
  logic             link_underrun;

  /* verilator lint_off PINCONNECTEMPTY */
  fhc_async_fifo #(.WIDTH(ENTRY), .DEPTH(16)) fifo (
    .write_clk(clk_core), .write_rst_n(rst_core_n),
    .write_valid(write_valid), .write_data(write_data), .write_ready(write_ready),
    .write_held(write_held), .write_level(), .write_address(write_address),
    .write_reset_n(write_reset_n),
    .read_clk(clk_fh_tx), .read_rst_n(rst_fh_tx_n),
    .read_valid(read_valid), .read_data(read_data), .read_enable(read_enable),
    .read_held(), .read_level(read_level), .read_address(read_address),
    .read_reset_n(read_reset_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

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
    .fifo_level(read_level), .fifo_address(read_address), .frame_end_flags(frame_end_flags),
    .link_word(fh_tx_word), .trained(link_trained), .underrun(link_underrun)
  );

endmodule
