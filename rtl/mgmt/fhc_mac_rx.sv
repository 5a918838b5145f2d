// Management MAC receiver: frame checks, request queue writes and slot claims.
module fhc_mac_rx
  import fhc_mgmt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,             // eth_rx reset, the receiver
  input  logic        queue_rst_n,       // queue crossing reset, from mgmt
  input  logic        event_rst_n,       // counter crossing reset, eth_rx or mgmt

  // GMII-LIKE INPUT
  input  logic [7:0]  eth_rxd,
  input  logic [1:0]  eth_rx_ctl,

  // FROM MGMT
  input  logic [47:0] port_mac,          // static while port_mac_valid is high
  input  logic        port_mac_valid,
  input  logic        clock_lost,        // RXC monitor, asynchronous
  input  logic [1:0]  release_toggle,    // per slot, flipped by the engine to free it

  // QUEUE
  output logic        queue_write,
  output logic [9:0]  queue_address,
  output logic [31:0] queue_data,
  output logic [1:0]  commit_toggle,     // per slot, flipped here to hand it over
  output logic [10:0] slot_length [2],   // bytes from the destination MAC to the FCS

  // COUNTER EVENTS
  output logic [3*RX_EVENTS-1:0] event_gray
);

  // INPUT REGISTERS
  // The preamble and SFD bytes are decoded before the register, because the SFD enables
  // most of the receiver's flops. The registers run through the reset, so that WAIT_IDLE
  // sees whether RX_DV was already high when the reset ended, and the rest of a frame cut
  // by the reset is not taken for a new one.
  logic [7:0] rx_byte;
  logic       rx_valid;
  logic       rx_error;
  logic       rx_preamble_byte;
  logic       rx_sfd_byte;

  always_ff @(posedge clk) begin
    rx_byte          <= eth_rxd;
    rx_valid         <= eth_rx_ctl[0];
    rx_error         <= eth_rx_ctl[0] ^ eth_rx_ctl[1];
    rx_preamble_byte <= eth_rxd == 8'h55;
    rx_sfd_byte      <= eth_rxd == 8'hD5;
  end

  // CROSSING INPUTS
  // A mgmt reset reaches the port MAC copy through the queue reset, so the receiver
  // filters on the default address from the moment the mgmt registers return to it.
  logic mac_valid_sync;
  logic lost_sync;
  logic [1:0] release_sync;
  logic [1:0] slot_free;
  logic [47:0] rx_mac;
  logic claim_rst_n;

  assign claim_rst_n = rst_n & queue_rst_n;

  fhc_sync_2ff mac_valid_synchronizer (.clk(clk), .rst_n(claim_rst_n), .d(port_mac_valid), .q(mac_valid_sync));
  fhc_sync_2ff lost_synchronizer (.clk(clk), .rst_n(rst_n), .d(clock_lost), .q(lost_sync));
  fhc_sync_2ff #(.WIDTH(2)) release_synchronizer (
    .clk(clk), .rst_n(queue_rst_n), .d(release_toggle), .q(release_sync)
  );

  always_ff @(posedge clk or negedge claim_rst_n) begin
    if (!claim_rst_n)
      rx_mac <= MGMT_MAC_DEFAULT;
    else if (mac_valid_sync)
      rx_mac <= port_mac;
  end

  // RECEIVE STATE
  typedef enum logic [2:0] {WAIT_IDLE, IDLE, PREAMBLE, FRAME} state_t;

  state_t      state;
  logic [2:0]  preamble_count;
  logic [10:0] length;
  logic        length_full;       // length at 1,518, kept as a flop for the byte enables
  logic [13:0] header_byte;       // one-hot position of the next byte, up to the EtherType
  logic [47:0] mac_window;        // port MAC from the SFD on, one byte out per byte in
  logic [31:0] crc;
  logic        dest_match;
  logic        type_high_match;
  logic        type_match;
  logic [23:0] word_shift;
  logic [RX_EVENTS-1:0] rx_event;

  logic       claimed;
  logic       claimed_slot;
  logic       sfd;
  logic       frame_end;
  logic       frame_byte;
  logic [10:0] position;

  assign position = length + 11'd2;

  assign sfd = rx_valid && !rx_error && !lost_sync && rx_sfd_byte
               && (state == IDLE || (state == PREAMBLE));
  assign frame_end  = state == FRAME && (!rx_valid || lost_sync);
  assign frame_byte = state == FRAME && rx_valid && !lost_sync && !rx_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= WAIT_IDLE;
      preamble_count  <= '0;
      length          <= '0;
      length_full     <= 1'b0;
      header_byte     <= '0;
      mac_window      <= '0;
      crc             <= '1;
      dest_match      <= 1'b0;
      type_high_match <= 1'b0;
      type_match      <= 1'b0;
      word_shift      <= '0;
      rx_event        <= '0;
    end else begin
      rx_event <= '0;
      case (state)
        WAIT_IDLE:
          if (!rx_valid && !lost_sync)
            state <= IDLE;

        IDLE, PREAMBLE:
          if (lost_sync) begin
            state <= WAIT_IDLE;
          end else if (state == PREAMBLE && !rx_valid) begin
            rx_event[EVENT_SYMBOL_ERROR] <= 1'b1;
            state <= IDLE;
          end else if (rx_valid) begin
            if (sfd) begin
              state           <= FRAME;
              length          <= '0;
              length_full     <= 1'b0;
              header_byte     <= 14'd1;
              mac_window      <= rx_mac;
              crc             <= '1;
              dest_match      <= 1'b1;
              type_high_match <= 1'b0;
              type_match      <= 1'b0;
            end else if (!rx_error && rx_preamble_byte && (state == IDLE || preamble_count != 3'd7)) begin
              state          <= PREAMBLE;
              preamble_count <= state == IDLE ? 3'd1 : preamble_count + 1'b1;
            end else begin
              rx_event[EVENT_SYMBOL_ERROR] <= 1'b1;
              state <= WAIT_IDLE;
            end
          end

        FRAME:
          if (frame_end) begin
            // Checks in the order of the drop table, the first that applies counts.
            if (crc != CRC_RESIDUE || length < 11'd4)
              rx_event[EVENT_FCS_ERROR] <= 1'b1;
            else if (length < 11'd64)
              rx_event[EVENT_RUNT] <= 1'b1;
            else if (!dest_match)
              ;
            else if (!type_match)
              rx_event[EVENT_UNKNOWN_TYPE] <= 1'b1;
            else if (!claimed)
              rx_event[EVENT_DROP] <= 1'b1;
            else
              rx_event[EVENT_FRAMES] <= 1'b1;
            if (lost_sync)
              state <= WAIT_IDLE;
            else
              state <= IDLE;
          end else if (rx_error) begin
            rx_event[EVENT_SYMBOL_ERROR] <= 1'b1;
            state <= WAIT_IDLE;
          end else if (length_full) begin
            rx_event[EVENT_OVERSIZE] <= 1'b1;
            state <= WAIT_IDLE;
          end else begin
            length      <= length + 1'b1;
            length_full <= length == 11'd1517;
            header_byte <= header_byte << 1;
            mac_window  <= mac_window << 8;
            crc         <= crc32_byte(crc, rx_byte);
            word_shift  <= {word_shift[15:0], rx_byte};
            if (|header_byte[5:0] && rx_byte != mac_window[47:40])
              dest_match <= 1'b0;
            if (header_byte[12])
              type_high_match <= rx_byte == MGMT_ETHERTYPE[15:8];
            if (header_byte[13])
              type_match <= type_high_match && rx_byte == MGMT_ETHERTYPE[7:0];
          end

        default:
          state <= WAIT_IDLE;
      endcase
    end
  end

  // QUEUE WRITES
  // Byte n of the frame goes to byte n + 2 of its slot, so the payload starts on a word.
  assign queue_write   = frame_byte && claimed && !length_full && position[1:0] == 2'd3;
  assign queue_address = {claimed_slot, position[10:2]};
  assign queue_data    = {word_shift, rx_byte};

  // SLOT CLAIM AND COMMIT
  // A slot belongs to the receiver while its two toggles are equal. The commit toggles
  // belong to the queue crossing, so an eth_rx reset keeps them and the engine gives back
  // the slots of the frames it had queued.
  logic commit;

  assign commit = frame_end && claimed && crc == CRC_RESIDUE && length >= 11'd64
                  && dest_match && type_match;

  always_ff @(posedge clk or negedge claim_rst_n) begin
    if (!claim_rst_n) begin
      claimed      <= 1'b0;
      claimed_slot <= 1'b0;
    end else if (sfd) begin
      claimed      <= |slot_free;
      claimed_slot <= !slot_free[0];
    end else if (state != FRAME || frame_end || rx_error || length_full) begin
      claimed <= 1'b0;
    end
  end

  assign slot_free = ~(commit_toggle ^ release_sync);

  always_ff @(posedge clk or negedge queue_rst_n) begin
    if (!queue_rst_n)
      commit_toggle <= '0;
    else if (commit)
      commit_toggle[claimed_slot] <= !commit_toggle[claimed_slot];
  end

  always_ff @(posedge clk) begin
    if (commit)
      slot_length[claimed_slot] <= length;
  end

  // COUNTER EVENTS
  // Each count is kept in Gray code, because the mgmt side can see two events of one
  // kind between its samples.
  for (genvar i = 0; i < RX_EVENTS; i++) begin : g_event
    always_ff @(posedge clk or negedge event_rst_n) begin
      if (!event_rst_n)
        event_gray[3*i +: 3] <= '0;
      else if (rx_event[i])
        event_gray[3*i +: 3] <= gray3(binary3(event_gray[3*i +: 3]) + 3'd1);
    end
  end

endmodule
