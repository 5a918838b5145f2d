// Request and acknowledge crossing for one outstanding access, such as the register bus.
//
// Reset: source_rst_n or destination_rst_n resets both halves of the handshake, each
// released through its own synchronizer and held until the other half is released. The
// access tracker belongs to the source domain and is cleared only by source_rst_n, so an
// access caught by a far-side reset ends exactly once with source_error, an access
// requested while the handshake is held ends at once with source_error, and an
// acknowledge that arrives for no outstanding access is dropped.
module fhc_handshake #(
  parameter int REQUEST_WIDTH  = 45,
  parameter int RESPONSE_WIDTH = 32
) (
  input  logic                      source_clk,
  input  logic                      source_rst_n,
  input  logic                      source_request,       // held until source_ack
  input  logic [REQUEST_WIDTH-1:0]  source_request_data,
  output logic                      source_ack,           // one-cycle pulse
  output logic                      source_error,         // with source_ack
  output logic [RESPONSE_WIDTH-1:0] source_response_data, // with source_ack

  input  logic                      destination_clk,
  input  logic                      destination_rst_n,
  output logic                      destination_valid,    // one-cycle pulse
  output logic [REQUEST_WIDTH-1:0]  destination_request_data,
  input  logic                      destination_done,     // one-cycle pulse
  input  logic [RESPONSE_WIDTH-1:0] destination_response_data
);

  // CROSSING RESET
  logic joint_rst_n;
  // The released state of each half crosses to the other half as a level.
  /* verilator lint_off SYNCASYNCNET */
  logic source_reset_n;
  logic destination_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic source_run;
  logic destination_run;

  assign joint_rst_n = source_rst_n & destination_rst_n;

  fhc_reset_sync source_reset_sync (
    .clk(source_clk), .rst_req_n(joint_rst_n), .rst_n(source_reset_n)
  );
  fhc_reset_sync destination_reset_sync (
    .clk(destination_clk), .rst_req_n(joint_rst_n), .rst_n(destination_reset_n)
  );

  fhc_sync_2ff destination_up_sync (
    .clk(source_clk), .rst_n(source_reset_n), .d(destination_reset_n), .q(source_run)
  );
  fhc_sync_2ff source_up_sync (
    .clk(destination_clk), .rst_n(destination_reset_n), .d(source_reset_n), .q(destination_run)
  );

  // SOURCE HALF
  logic                     request_toggle;
  logic                     ack_toggle;
  logic                     ack_sync;
  logic                     ack_seen;
  logic                     ack_arrived;
  logic [REQUEST_WIDTH-1:0]  request_hold;
  logic [RESPONSE_WIDTH-1:0] response_hold;
  logic                     outstanding;
  logic                     launch;

  fhc_sync_2ff ack_toggle_sync (
    .clk(source_clk), .rst_n(source_reset_n), .d(ack_toggle), .q(ack_sync)
  );

  // The response is copied every cycle, so that it crosses flop to flop. It changes with
  // the acknowledge toggle, and the copy taken one cycle after the first synchronizer
  // flop can see that toggle is settled when ack_arrived selects it.
  logic [RESPONSE_WIDTH-1:0] response_copy;

  always_ff @(posedge source_clk)
    response_copy <= response_hold;

  assign ack_arrived = ack_sync ^ ack_seen;

  always_ff @(posedge source_clk or negedge source_reset_n) begin
    if (!source_reset_n) begin
      request_toggle <= 1'b0;
      ack_seen       <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      if (launch && source_run)
        request_toggle <= ~request_toggle;
    end
  end

  // Request data is captured at launch and stays stable until the access ends, so the
  // destination reads it without a synchronizer.
  always_ff @(posedge source_clk) begin
    if (launch)
      request_hold <= source_request_data;
  end

  // ACCESS TRACKER
  assign launch = source_request && !outstanding && !source_ack;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      outstanding          <= 1'b0;
      source_ack           <= 1'b0;
      source_error         <= 1'b0;
      source_response_data <= '0;
    end else begin
      source_ack   <= 1'b0;
      source_error <= 1'b0;
      if (launch) begin
        if (source_run) begin
          outstanding <= 1'b1;
        end else begin
          source_ack           <= 1'b1;
          source_error         <= 1'b1;
          source_response_data <= '0;
        end
      end else if (outstanding) begin
        if (!source_run) begin
          outstanding          <= 1'b0;
          source_ack           <= 1'b1;
          source_error         <= 1'b1;
          source_response_data <= '0;
        end else if (ack_arrived) begin
          outstanding          <= 1'b0;
          source_ack           <= 1'b1;
          source_response_data <= response_copy;
        end
      end
    end
  end

  // DESTINATION HALF
  logic request_sync;
  logic request_seen;
  logic busy;

  fhc_sync_2ff request_toggle_sync (
    .clk(destination_clk), .rst_n(destination_reset_n), .d(request_toggle), .q(request_sync)
  );

  // The request is copied every cycle for the same reason. The copy taken with the second
  // synchronizer flop already holds the settled request when destination_valid rises.
  logic [REQUEST_WIDTH-1:0] request_copy;

  always_ff @(posedge destination_clk)
    request_copy <= request_hold;

  assign destination_valid        = destination_run && !busy && (request_sync ^ request_seen);
  assign destination_request_data = request_copy;

  always_ff @(posedge destination_clk or negedge destination_reset_n) begin
    if (!destination_reset_n) begin
      request_seen <= 1'b0;
      busy         <= 1'b0;
      ack_toggle   <= 1'b0;
    end else begin
      if (destination_valid) begin
        request_seen <= request_sync;
        busy         <= 1'b1;
      end
      if (busy && destination_done) begin
        busy       <= 1'b0;
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  always_ff @(posedge destination_clk) begin
    if (busy && destination_done)
      response_hold <= destination_response_data;
  end

endmodule
