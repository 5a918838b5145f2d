// Clause 22 MDIO master with MDC at a 32nd of the management clock.
module fhc_mdio_master (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        command_valid,     // write of MDIO_COMMAND
  input  logic [26:0] command,
  input  logic        status_clear,      // write of MDIO_STATUS
  output logic [31:0] status,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  logic        busy;
  logic        write;
  logic [4:0]  phase;
  logic [5:0]  bit_index;
  logic [63:0] frame;
  logic [15:0] read_data;
  logic [7:0]  ignored;
  logic        mdio_sync;

  fhc_sync_2ff mdio_synchronizer (.clk(clk), .rst_n(rst_n), .d(mdio_in), .q(mdio_sync));

  assign status = {busy, 7'd0, ignored, read_data};

  // Phase 0 is the rising MDC edge, where MDIO is sampled, and phase 16 the falling edge,
  // where the next bit goes out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      write     <= 1'b0;
      phase     <= '0;
      bit_index <= '0;
      frame     <= '0;
      read_data <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
    end else if (!busy) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      if (command_valid) begin
        busy      <= 1'b1;
        write     <= command[26];
        phase     <= 5'd17;
        bit_index <= '0;
        frame     <= {32'hFFFF_FFFF, 2'b01, command[26] ? 2'b01 : 2'b10, command[25:21],
                      command[20:16], command[26] ? 2'b10 : 2'b11, command[15:0]};
        mdio_out  <= 1'b1;
        mdio_oe   <= 1'b1;
      end
    end else begin
      phase <= phase + 1'b1;
      if (phase == 5'd31) begin
        mdc <= 1'b1;
        if (!write && bit_index >= 6'd48)
          read_data <= {read_data[14:0], mdio_sync};
      end
      if (phase == 5'd15) begin
        mdc <= 1'b0;
        if (bit_index == 6'd63) begin
          busy    <= 1'b0;
          mdio_oe <= 1'b0;
        end else begin
          bit_index <= bit_index + 1'b1;
          mdio_out  <= frame[62 - bit_index];
          mdio_oe   <= write || bit_index < 6'd45;
        end
      end
    end
  end

  // IGNORED COMMANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ignored <= '0;
    else if (status_clear)
      ignored <= '0;
    else if (command_valid && busy && ignored != 8'hFF)
      ignored <= ignored + 1'b1;
  end

endmodule
