// Radio TX bridge from downlink beats in the core domain to the radio_tx link word.
//
// Reset: rst_radio_tx_n resets the link half, which retrains. Either domain reset holds
// the FIFO on both sides until both are released, and the core half drops BFs meanwhile.
// A core reset alone leaves the link half running, which drops its head entry and pads a
// BF that it is sending.
module fhc_radio_tx_bridge
  import fhc_pkg::*;
#(
  localparam int WORD  = RADIO_WORD_BITS,
  localparam int ENTRY = 4 * WORD + 4,
  localparam int BEAT  = 8 * SAMPLE_BITS
) (
  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic            dl_beat_valid,
  input  logic            dl_beat_first,
  input  logic [BEAT-1:0] dl_beat_data,
  input  logic [15:0]     dl_bf_number,
  input  logic            dl_bf_symbol_start,
  input  logic            dl_bf_slot_start,
  input  logic            dl_bf_mute,
  output logic            dl_marker,
  output logic            count_drop,
  output logic            count_underrun,
  output logic [4:0]      fifo_level,       // entries the core half sees queued

  input  logic            clk_radio_tx,
  input  logic            rst_radio_tx_n,
  output logic [WORD-1:0] radio_tx_word
);

  // CORE HALF
  logic             write_valid;
  logic [ENTRY-1:0] write_data;
  logic             write_ready;
  logic             write_held;
  logic [4:0]       write_level;
  logic             trained_sync;
  logic             busy_sync;

  fhc_radio_tx_core core (
    .clk(clk_core), .rst_n(rst_core_n),
    .dl_beat_valid(dl_beat_valid), .dl_beat_first(dl_beat_first), .dl_beat_data(dl_beat_data),
    .dl_bf_number(dl_bf_number), .dl_bf_symbol_start(dl_bf_symbol_start),
    .dl_bf_slot_start(dl_bf_slot_start), .dl_bf_mute(dl_bf_mute), .dl_marker(dl_marker),
    .fifo_valid(write_valid), .fifo_data(write_data), .fifo_ready(write_ready),
    .fifo_held(write_held), .fifo_level(write_level), .link_trained(trained_sync),
    .link_busy(busy_sync), .count_drop(count_drop)
  );

  // CROSSING
  logic             read_valid;
  logic [ENTRY-1:0] read_data;
  logic             read_enable;
  logic [4:0]       read_level;
  logic             write_reset_n;
  logic             read_reset_n;
  logic             link_trained;
  logic             link_busy;
  logic             link_underrun;

  /* verilator lint_off PINCONNECTEMPTY */
  fhc_async_fifo #(.WIDTH(ENTRY), .DEPTH(16)) fifo (
    .write_clk(clk_core), .write_rst_n(rst_core_n),
    .write_valid(write_valid), .write_data(write_data), .write_ready(write_ready),
    .write_held(write_held), .write_level(write_level), .write_address(),
    .write_reset_n(write_reset_n),
    .read_clk(clk_radio_tx), .read_rst_n(rst_radio_tx_n),
    .read_valid(read_valid), .read_data(read_data), .read_enable(read_enable),
    .read_held(), .read_level(read_level), .read_address(), .read_reset_n(read_reset_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign fifo_level = write_level;

  fhc_sync_2ff trained_level_sync (
    .clk(clk_core), .rst_n(write_reset_n), .d(link_trained), .q(trained_sync)
  );

  fhc_sync_2ff busy_level_sync (
    .clk(clk_core), .rst_n(write_reset_n), .d(link_busy), .q(busy_sync)
  );

  fhc_event_sync underrun_sync (
    .source_clk(clk_radio_tx), .source_rst_n(read_reset_n), .source_event(link_underrun),
    .destination_clk(clk_core), .destination_rst_n(write_reset_n),
    .destination_event(count_underrun)
  );

  // LINK HALF
  fhc_radio_tx_link link (
    .clk(clk_radio_tx), .rst_n(rst_radio_tx_n),
    .fifo_valid(read_valid), .fifo_data(read_data), .fifo_read(read_enable),
    .fifo_level(read_level), .fifo_reset_n(read_reset_n), .link_word(radio_tx_word),
    .trained(link_trained), .busy(link_busy), .underrun(link_underrun)
  );

endmodule
