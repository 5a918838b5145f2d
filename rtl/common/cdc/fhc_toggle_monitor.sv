// Received-clock monitor: a toggle from the link domain watched from the core domain.
//
// Reset: link_rst_n stops the toggle, core_rst_n clears the monitor (clock_lost low). A
// link reset longer than LIMIT core cycles therefore reads as a lost clock.
module fhc_toggle_monitor #(
  parameter int LIMIT          = 16,  // core cycles without a toggle edge
  parameter int CLEAR_EDGES    = 4,   // edges needed to end a loss
  parameter int REQUEST_CYCLES = 4    // core cycles of link reset request
) (
  input  logic link_clk,
  input  logic link_rst_n,

  input  logic core_clk,
  input  logic core_rst_n,
  output logic clock_lost,
  output logic lost_event,
  output logic link_reset_request
);

  // LINK SIDE
  // The toggle flips every eight link cycles, so each level lasts more than two core
  // cycles and no edge can alias away.
  logic [2:0] divider;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      divider <= '0;
    else
      divider <= divider + 1'b1;
  end

  // CORE SIDE
  logic       toggle_sync;
  logic       toggle_seen;
  logic       edge_seen;
  logic [4:0] silent;
  logic [2:0] recover_edges;
  logic [2:0] request_count;

  fhc_sync_2ff sync (.clk(core_clk), .rst_n(core_rst_n), .d(divider[2]), .q(toggle_sync));

  assign edge_seen = toggle_sync ^ toggle_seen;

  // A stopped clock can leave one last edge when its domain reset clears the toggle, so a
  // loss ends only after several edges.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_seen   <= 1'b0;
      silent        <= '0;
      clock_lost    <= 1'b0;
      lost_event    <= 1'b0;
      recover_edges <= '0;
      request_count <= '0;
    end else begin
      toggle_seen <= toggle_sync;
      lost_event  <= 1'b0;
      if (request_count != 0)
        request_count <= request_count - 1'b1;

      if (edge_seen)
        silent <= '0;
      else if (silent != 5'(LIMIT))
        silent <= silent + 1'b1;

      if (!clock_lost) begin
        recover_edges <= '0;
        if (!edge_seen && silent == 5'(LIMIT - 1)) begin
          clock_lost    <= 1'b1;
          lost_event    <= 1'b1;
          request_count <= 3'(REQUEST_CYCLES);
        end
      end else if (edge_seen) begin
        if (recover_edges == 3'(CLEAR_EDGES - 1))
          clock_lost <= 1'b0;
        recover_edges <= recover_edges + 1'b1;
      end
    end
  end

  assign link_reset_request = request_count != 0;

endmodule
