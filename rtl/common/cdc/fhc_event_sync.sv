// Single event crossing by toggle, for events at least three destination cycles apart.
//
// Reset: the source toggle is cleared by source_rst_n and the destination flops by
// destination_rst_n. Both must belong to the same crossing reset, so that a reset never
// shows as an event.
module fhc_event_sync (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_event,
  input  logic destination_clk,
  input  logic destination_rst_n,
  output logic destination_event
);

  logic toggle;
  logic toggle_sync;
  logic toggle_seen;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n)
      toggle <= 1'b0;
    else if (source_event)
      toggle <= ~toggle;
  end

  fhc_sync_2ff sync (
    .clk(destination_clk), .rst_n(destination_rst_n), .d(toggle), .q(toggle_sync)
  );

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n)
      toggle_seen <= 1'b0;
    else
      toggle_seen <= toggle_sync;
  end

  assign destination_event = toggle_sync ^ toggle_seen;

endmodule
