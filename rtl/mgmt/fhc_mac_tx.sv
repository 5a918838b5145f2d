// Management MAC transmitter: sends the response buffer with preamble, padding and FCS.
module fhc_mac_tx
  import fhc_mgmt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,             // response crossing reset in eth_tx
  input  logic        mgmt_reset_n,      // response crossing reset in mgmt, asynchronous

  // RESPONSE HANDOFF
  input  logic        request_toggle,    // a response is in the buffer
  input  logic [10:0] request_length,    // static while the request is open
  output logic        ack_toggle,        // the response has been sent

  // RESPONSE BUFFER
  output logic        buffer_read,
  output logic [8:0]  buffer_address,
  input  logic [31:0] buffer_data,

  // GMII-LIKE OUTPUT
  output logic [7:0]  eth_txd,
  output logic [1:0]  eth_tx_ctl
);

  // HANDOFF
  logic request_sync;
  logic request_seen;
  logic mgmt_up;
  logic start;

  fhc_sync_2ff request_synchronizer (.clk(clk), .rst_n(rst_n), .d(request_toggle), .q(request_sync));
  fhc_sync_2ff mgmt_up_synchronizer (.clk(clk), .rst_n(rst_n), .d(mgmt_reset_n), .q(mgmt_up));

  // TRANSMIT STATE
  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, FCS, GAP} state_t;

  state_t      state;
  logic [3:0]  count;
  logic [10:0] length;
  logic [10:0] data_left;         // response bytes still to send
  logic [10:0] bytes_left;        // frame bytes still to send, padding included
  logic [1:0]  lane;              // byte of the word, frame byte n is at n + 2
  logic [8:0]  next_word;
  logic [31:0] word;
  logic [31:0] crc;
  logic [7:0]  data_byte;
  logic [31:0] fcs;

  assign start     = state == IDLE && mgmt_up && request_sync != request_seen;
  assign data_byte = data_left != 11'd0 ? word[{~lane, 3'b000} +: 8] : 8'h00;
  assign fcs       = ~crc;

  // The word holding the next bytes is read one cycle before it is needed.
  assign buffer_read    = (state == PREAMBLE && count == 4'd6) || (state == DATA && lane == 2'd2);
  assign buffer_address = state == PREAMBLE ? 9'd0 : next_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      count        <= '0;
      length       <= '0;
      data_left    <= '0;
      bytes_left   <= '0;
      lane         <= '0;
      next_word    <= '0;
      word         <= '0;
      crc          <= '1;
      request_seen <= 1'b0;
      ack_toggle   <= 1'b0;
      eth_txd      <= '0;
      eth_tx_ctl   <= '0;
    end else begin
      case (state)
        IDLE: begin
          eth_tx_ctl <= 2'b00;
          eth_txd    <= 8'h00;
          count      <= '0;
          if (start) begin
            request_seen <= request_sync;
            length       <= request_length;
            state        <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          eth_tx_ctl <= 2'b11;
          eth_txd    <= count == 4'd7 ? 8'hD5 : 8'h55;
          count      <= count + 1'b1;
          if (count == 4'd7) begin
            state      <= DATA;
            data_left  <= length;
            bytes_left <= length < 11'd60 ? 11'd60 : length;
            lane       <= 2'd2;
            next_word  <= 9'd1;
            crc        <= '1;
            word       <= buffer_data;
          end
        end

        DATA: begin
          eth_tx_ctl <= 2'b11;
          eth_txd    <= data_byte;
          crc        <= crc32_byte(crc, data_byte);
          lane       <= lane + 1'b1;
          bytes_left <= bytes_left - 1'b1;
          if (data_left != 11'd0)
            data_left <= data_left - 1'b1;
          if (lane == 2'd2)
            next_word <= next_word + 1'b1;
          if (lane == 2'd3)
            word <= buffer_data;
          if (bytes_left == 11'd1) begin
            state <= FCS;
            count <= '0;
          end
        end

        FCS: begin
          eth_tx_ctl <= 2'b11;
          eth_txd    <= fcs[8 * count[1:0] +: 8];
          count      <= count + 1'b1;
          if (count == 4'd3) begin
            state      <= GAP;
            count      <= '0;
            ack_toggle <= ~ack_toggle;
          end
        end

        GAP: begin
          eth_tx_ctl <= 2'b00;
          eth_txd    <= 8'h00;
          count      <= count + 1'b1;
          if (count == 4'd11)
            state <= IDLE;
        end

        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
