// Radio RX bridge from the radio_rx link word to uplink beats in the core domain.
//
// Reset: rst_radio_rx_n resets the link half, and a lost clock holds it in reset until the
// clock is back. Either domain reset holds the FIFO on both sides until both are released.
module fhc_radio_rx_bridge
  import fhc_pkg::*;
#(
  localparam int WORD  = RADIO_WORD_BITS,
  localparam int ENTRY = 39,
  localparam int BEAT  = 8 * SAMPLE_BITS,
  localparam int LANES = BEAT / 4
) (
  input  logic            clk_radio_rx,
  input  logic            rst_radio_rx_n,
  input  logic [WORD-1:0] radio_rx_word,

  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic            ul_acquired,
  output logic            ul_marker,
  output logic            ul_beat_valid,
  output logic            ul_beat_first,
  output logic [BEAT-1:0] ul_beat_data,
  output logic [15:0]     ul_bf_number,
  output logic            ul_bf_symbol_start,
  output logic            ul_bf_slot_start,
  output logic            ul_link_up,
  output logic            ul_bf_drop,
  output logic            clock_lost,         // level, mutes the uplink and drives the alarm
  output logic [4:0]      fifo_level,         // entries the core half sees queued, 31 for 32

  output logic            count_overflow,
  output logic            count_error_word,
  output logic            count_align_error,
  output logic            count_lost_clock,
  output logic            count_bf_drop
);

  // LINK RESET
  logic link_reset_request;
  logic link_rst_n;

  fhc_reset_sync link_reset_sync (
    .clk(clk_radio_rx), .rst_req_n(rst_radio_rx_n && !link_reset_request), .rst_n(link_rst_n)
  );

  // LINK HALF
  logic             write_valid;
  logic [ENTRY-1:0] write_data;
  logic             write_ready;
  logic             write_held;
  logic             link_aligned;
  logic             link_align_error;
  logic [4*LANES-1:0] beat_write;
  logic [3:0]         beat_row_low;
  logic [3:0]         beat_row_high;
  logic [BEAT-1:0]    beat_write_data;

  fhc_radio_rx_link link (
    .clk(clk_radio_rx), .rst_n(link_rst_n), .link_word(radio_rx_word),
    .fifo_valid(write_valid), .fifo_data(write_data), .fifo_ready(write_ready),
    .fifo_held(write_held), .beat_write(beat_write), .beat_row_low(beat_row_low),
    .beat_row_high(beat_row_high), .beat_data(beat_write_data),
    .aligned(link_aligned), .align_error(link_align_error)
  );

  // CROSSING
  logic             read_valid;
  logic [ENTRY-1:0] read_data;
  logic             read_enable;
  logic             read_held;
  logic             write_reset_n;
  logic             read_reset_n;
  logic             aligned_sync;
  logic [5:0]       read_level;

  /* verilator lint_off PINCONNECTEMPTY */
  fhc_async_fifo #(.WIDTH(ENTRY), .DEPTH(32)) fifo (
    .write_clk(clk_radio_rx), .write_rst_n(link_rst_n),
    .write_valid(write_valid), .write_data(write_data), .write_ready(write_ready),
    .write_held(write_held), .write_level(), .write_address(), .write_reset_n(write_reset_n),
    .read_clk(clk_core), .read_rst_n(rst_core_n),
    .read_valid(read_valid), .read_data(read_data), .read_enable(read_enable),
    .read_held(read_held), .read_level(read_level), .read_address(), .read_reset_n(read_reset_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign fifo_level = read_level[5] ? 5'd31 : read_level[4:0];

  // The payload crosses in a beat RAM of one nibble lane per regfile, each lane with its
  // own write enable. Like the FIFO words, a row is written before the entries that
  // cover it cross, and is read only after.
  logic [3:0]        beat_row;
  logic [4*BEAT-1:0] beat_row_data;    // rows beat_row + 16b of banks b = 0 to 3

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0] address;

    assign address = l < 10 ? beat_row_low : beat_row_high;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      localparam int READ_BIT = BEAT * b + 4 * l;

      fhc_regfile_2clk #(.WIDTH(4), .DEPTH(16)) beat_ram (
        .write_clk(clk_radio_rx), .write_enable(beat_write[4*l + b]),
        .write_address(address), .write_data(beat_write_data[4*l +: 4]),
        .read_address(beat_row), .read_data(beat_row_data[READ_BIT +: 4])
      );
    end
  end

  fhc_sync_2ff aligned_level_sync (
    .clk(clk_core), .rst_n(read_reset_n), .d(link_aligned), .q(aligned_sync)
  );

  fhc_event_sync align_error_sync (
    .source_clk(clk_radio_rx), .source_rst_n(write_reset_n), .source_event(link_align_error),
    .destination_clk(clk_core), .destination_rst_n(read_reset_n),
    .destination_event(count_align_error)
  );

  // The toggle runs from the end of a core reset whatever the link reset does, so that a
  // long link reset is not a lost clock, and the loss reset can wait for its edges.
  logic toggle_rst_n;

  fhc_reset_sync toggle_reset_sync (.clk(clk_radio_rx), .rst_req_n(rst_core_n), .rst_n(toggle_rst_n));

  fhc_toggle_monitor monitor (
    .link_clk(clk_radio_rx), .link_rst_n(toggle_rst_n),
    .core_clk(clk_core), .core_rst_n(rst_core_n),
    .clock_lost(clock_lost), .lost_event(count_lost_clock),
    .link_reset_request(link_reset_request)
  );

  // CORE HALF
  fhc_radio_rx_core core (
    .clk(clk_core), .rst_n(rst_core_n),
    .fifo_valid(read_valid), .fifo_data(read_data), .fifo_read(read_enable),
    .fifo_held(read_held), .link_aligned(aligned_sync), .clock_lost(clock_lost),
    .fifo_level(read_level), .ul_acquired(ul_acquired),
    .beat_row(beat_row), .beat_row_data(beat_row_data),
    .ul_marker(ul_marker), .ul_beat_valid(ul_beat_valid), .ul_beat_first(ul_beat_first),
    .ul_beat_data(ul_beat_data), .ul_bf_number(ul_bf_number),
    .ul_bf_symbol_start(ul_bf_symbol_start), .ul_bf_slot_start(ul_bf_slot_start),
    .ul_link_up(ul_link_up), .ul_bf_drop(ul_bf_drop), .count_overflow(count_overflow),
    .count_error_word(count_error_word), .count_bf_drop(count_bf_drop)
  );

endmodule
