// Two-clock block for the reset rule of the crossing check: a core reset released in fh_tx
// through the reset synchronizer, directly, or through a single flop.
module reset_pair #(
  parameter int MODE = 0
) (
  input  logic       clk_core,
  input  logic       clk_fh_tx,
  input  logic       por_n,
  input  logic [3:0] data,
  output logic [3:0] synced
);

  logic       core_rst_n;
  logic       tx_rst_n;
  logic [3:0] launch;
  logic [3:0] first;

  always_ff @(posedge clk_core or negedge por_n) begin
    if (!por_n)
      core_rst_n <= 1'b0;
    else
      core_rst_n <= 1'b1;
  end

  always_ff @(posedge clk_core) launch <= data;

  if (MODE == 0) begin : g_synchronizer
    fhc_reset_sync release_sync (.clk(clk_fh_tx), .rst_req_n(core_rst_n), .rst_n(tx_rst_n));
  end else if (MODE == 1) begin : g_direct
    assign tx_rst_n = core_rst_n;
  end else begin : g_single
    always_ff @(posedge clk_fh_tx or negedge core_rst_n) begin
      if (!core_rst_n)
        tx_rst_n <= 1'b0;
      else
        tx_rst_n <= 1'b1;
    end
  end

  always_ff @(posedge clk_fh_tx or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      first  <= '0;
      synced <= '0;
    end else begin
      first  <= launch;
      synced <= first;
    end
  end

endmodule
