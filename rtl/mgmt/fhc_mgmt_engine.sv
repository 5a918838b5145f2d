// Register access engine: serves queued requests one at a time and writes their responses.
module fhc_mgmt_engine
  import fhc_mgmt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,             // mgmt reset
  input  logic        rx_queue_reset_n,  // queue crossing reset in eth_rx, asynchronous
  input  logic        rx_reset_n,        // eth_rx reset, asynchronous
  input  logic        response_rst_n,    // response crossing reset in mgmt
  input  logic        tx_reset_n,        // response crossing reset in eth_tx, asynchronous
  input  logic [47:0] port_mac,

  // REQUEST QUEUE
  input  logic [1:0]  commit_toggle,
  output logic [1:0]  release_toggle,
  input  logic [10:0] slot_length [2],
  output logic        queue_read,
  output logic [9:0]  queue_address,
  input  logic [31:0] queue_data,

  // RESPONSE BUFFER AND HANDOFF
  output logic        buffer_write,
  output logic [8:0]  buffer_address,
  output logic [31:0] buffer_data,
  output logic        response_toggle,
  output logic [10:0] response_length,
  input  logic        response_ack_toggle,
  output logic        response_sent,     // MAC_TX_FRAMES event
  output logic        response_dropped,  // MAC_TX_DROP event

  // REGISTER BUS MASTER
  output logic        bus_req,
  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata,

  // TRACE READOUT
  output logic        trace_read_request,
  output logic [22:0] trace_read_address,
  output logic [8:0]  trace_read_count,
  input  logic        trace_read_ack,
  input  logic [2:0]  trace_read_status,
  input  logic        trace_read_valid,
  input  logic [31:0] trace_read_data,
  output logic        trace_read_pop,
  input  logic        trace_read_abort
);

  // QUEUE OWNERSHIP
  // Commits are at least a minimum frame apart, so they arrive here one at a time and
  // their order is the order of arrival.
  logic [1:0] commit_sync;
  logic [1:0] commit_seen;
  logic       rx_queue_up;
  logic       rx_running;
  logic [1:0] queued;
  logic       older;              // the slot queued first while both are
  logic       head;
  logic       arrival;
  logic       arrival_slot;
  logic       take;
  logic       done;

  fhc_sync_2ff #(.WIDTH(2)) commit_synchronizer (
    .clk(clk), .rst_n(rst_n), .d(commit_toggle), .q(commit_sync)
  );
  fhc_sync_2ff rx_up_synchronizer (.clk(clk), .rst_n(rst_n), .d(rx_queue_reset_n), .q(rx_queue_up));
  fhc_reset_sync rx_reset_synchronizer (.clk(clk), .rst_req_n(rx_reset_n), .rst_n(rx_running));

  // The slot lengths are copied flop to flop every cycle, so the choice of slot is made on
  // mgmt flops. A length is written with its commit toggle, so the copy has settled before
  // the toggle has passed its two flops.
  logic [10:0] length_copy [2];

  always_ff @(posedge clk) begin
    length_copy[0] <= slot_length[0];
    length_copy[1] <= slot_length[1];
  end

  assign arrival      = commit_sync != commit_seen;
  assign arrival_slot = commit_sync[0] == commit_seen[0];
  assign head         = (queued[0] && queued[1]) ? older : queued[1];

  // ENGINE STATE
  typedef enum logic [3:0] {
    IDLE, HEAD, CHECK, FETCH, ACCESS, TRACE_REQUEST, TRACE_DATA, HEADER, SEND
  } state_t;

  state_t      state;
  logic        slot;
  logic [10:0] length;
  logic [2:0]  step;
  logic [47:0] host_mac;
  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [15:0] count;
  logic [31:0] address;
  logic [7:0]  status;
  logic [8:0]  index;
  logic [8:0]  words_done;
  logic        send_busy;

  logic        opcode_known;
  logic        register_opcode;
  logic        count_ok;
  logic [12:0] register_end;
  logic [12:0] write_bytes;
  logic        request_ok;
  logic        returns_data;

  assign take = state == IDLE && !send_busy && |queued && rx_queue_up && rx_running;
  assign done = state == SEND;

  assign opcode_known    = opcode == 8'h01 || opcode == 8'h02 || opcode == 8'h03;
  assign register_opcode = opcode == 8'h01 || opcode == 8'h02;
  assign count_ok        = count != 16'd0 && count <= 16'd256;
  assign register_end    = {1'b0, address[11:0]} + {count[10:0], 2'b00};
  assign write_bytes     = 13'd26 + {count[10:0], 2'b00};
  assign request_ok      = count_ok
                           && (!register_opcode || (address[1:0] == 2'b00 && register_end <= 13'h1000))
                           && (opcode != 8'h03 || address[31:23] == '0)
                           && (opcode != 8'h02 || {2'b00, length} >= write_bytes);
  assign returns_data    = opcode == 8'h01 || opcode == 8'h03;

  // An eth_rx reset loses the queued frames, so their slots go back at once. The frame in
  // service keeps its slot until its response is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_seen    <= '0;
      queued         <= '0;
      older          <= 1'b0;
      release_toggle <= '0;
    end else begin
      if (arrival) begin
        commit_seen[arrival_slot] <= commit_sync[arrival_slot];
        queued[arrival_slot]      <= 1'b1;
        older                     <= queued[!arrival_slot] ? !arrival_slot : arrival_slot;
      end

      if (!rx_running) begin
        for (int s = 0; s < 2; s++)
          if (queued[s]) begin
            queued[s]         <= 1'b0;
            release_toggle[s] <= !release_toggle[s];
          end
      end else if (take) begin
        queued[head] <= 1'b0;
      end

      if (done)
        release_toggle[slot] <= !release_toggle[slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      slot       <= 1'b0;
      length     <= '0;
      step       <= '0;
      host_mac   <= '0;
      opcode     <= '0;
      tag        <= '0;
      count      <= '0;
      address    <= '0;
      status     <= '0;
      index      <= '0;
      words_done <= '0;
    end else begin
      case (state)
        IDLE:
          if (take) begin
            state  <= HEAD;
            slot   <= head;
            length <= length_copy[head];
            step   <= '0;
          end

        // Words 2 to 5 of the slot hold the source MAC, the EtherType and the request header.
        HEAD: begin
          step <= step + 1'b1;
          case (step[1:0])
            2'd0: host_mac[47:16] <= queue_data;
            2'd1: host_mac[15:0]  <= queue_data[31:16];
            2'd2: {opcode, tag, count} <= queue_data;
            default: begin
              address <= queue_data;
              state   <= CHECK;
            end
          endcase
        end

        CHECK: begin
          index      <= '0;
          words_done <= '0;
          step       <= '0;
          if (!opcode_known) begin
            status <= 8'h02;
            state  <= HEADER;
          end else if (!request_ok) begin
            status <= 8'h03;
            state  <= HEADER;
          end else begin
            status <= 8'h00;
            if (opcode == 8'h03)
              state <= TRACE_REQUEST;
            else
              state <= FETCH;
          end
        end

        FETCH:
          state <= ACCESS;

        ACCESS:
          if (bus_ack) begin
            if (bus_error) begin
              status <= 8'h01;
              state  <= HEADER;
            end else begin
              words_done <= words_done + 1'b1;
              index      <= index + 1'b1;
              if (index + 1'b1 == count[8:0])
                state <= HEADER;
              else
                state <= FETCH;
            end
          end

        TRACE_REQUEST:
          if (trace_read_ack) begin
            status <= {5'd0, trace_read_status};
            if (trace_read_status == 3'd0)
              state <= TRACE_DATA;
            else
              state <= HEADER;
          end

        TRACE_DATA:
          if (trace_read_abort) begin
            status <= 8'h05;
            state  <= HEADER;
          end else if (trace_read_valid) begin
            words_done <= words_done + 1'b1;
            if (words_done + 1'b1 == count[8:0])
              state <= HEADER;
          end

        HEADER: begin
          step <= step + 1'b1;
          if (step == 3'd6)
            state <= SEND;
        end

        SEND:
          state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end
  end

  // QUEUE READS
  always_comb begin
    queue_read    = 1'b0;
    queue_address = {slot, 9'd0};
    if (take) begin
      queue_read    = 1'b1;
      queue_address = {head, 9'd2};
    end else if (state == HEAD && step[1:0] != 2'd3) begin
      queue_read    = 1'b1;
      queue_address = {slot, 9'(step) + 9'd3};
    end else if (state == FETCH) begin
      queue_read    = 1'b1;
      queue_address = {slot, index + 9'd6};
    end
  end

  // REGISTER BUS
  assign bus_req   = state == ACCESS;
  assign bus_write = opcode == 8'h02;
  assign bus_addr  = address[11:0] + {1'b0, index, 2'b00};
  assign bus_wdata = queue_data;

  // TRACE READOUT
  assign trace_read_request = state == TRACE_REQUEST;
  assign trace_read_address = address[22:0];
  assign trace_read_count   = count[8:0];
  assign trace_read_pop     = state == TRACE_DATA && trace_read_valid && !trace_read_abort;

  // RESPONSE WRITES
  // Read data goes to word 7 on as it arrives, and the header is written last, when the
  // status and the words done are known.
  always_comb begin
    buffer_write   = 1'b0;
    buffer_address = 9'd7 + words_done;
    buffer_data    = bus_rdata;
    if (state == ACCESS && bus_ack && !bus_error && opcode == 8'h01) begin
      buffer_write = 1'b1;
    end else if (trace_read_pop) begin
      buffer_write = 1'b1;
      buffer_data  = trace_read_data;
    end else if (state == HEADER) begin
      buffer_write   = 1'b1;
      buffer_address = {6'd0, step};
      case (step)
        3'd0:    buffer_data = {16'd0, host_mac[47:32]};
        3'd1:    buffer_data = host_mac[31:0];
        3'd2:    buffer_data = port_mac[47:16];
        3'd3:    buffer_data = {port_mac[15:0], MGMT_ETHERTYPE};
        3'd4:    buffer_data = {opcode | 8'h80, tag, count};
        3'd5:    buffer_data = address;
        default: buffer_data = {status, 8'd0, 7'd0, words_done};
      endcase
    end
  end

  // RESPONSE HANDOFF
  // A response that finds the buffer held by an eth_tx reset is dropped at once, and one
  // being sent when that reset comes ends without a count.
  logic tx_up;
  logic ack_sync;
  logic ack_seen;

  fhc_sync_2ff tx_up_synchronizer (.clk(clk), .rst_n(response_rst_n), .d(tx_reset_n), .q(tx_up));
  fhc_sync_2ff ack_synchronizer (.clk(clk), .rst_n(response_rst_n), .d(response_ack_toggle), .q(ack_sync));

  always_ff @(posedge clk or negedge response_rst_n) begin
    if (!response_rst_n) begin
      response_toggle <= 1'b0;
      ack_seen        <= 1'b0;
      send_busy       <= 1'b0;
      response_sent   <= 1'b0;
    end else begin
      ack_seen      <= ack_sync;
      response_sent <= 1'b0;
      if (done && tx_up) begin
        response_toggle <= ~response_toggle;
        send_busy       <= 1'b1;
      end else if (send_busy && !tx_up) begin
        send_busy <= 1'b0;
      end else if (send_busy && ack_sync != ack_seen) begin
        send_busy     <= 1'b0;
        response_sent <= 1'b1;
      end
    end
  end

  // The drop is counted outside the crossing reset, which is what holds the buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      response_dropped <= 1'b0;
    else
      response_dropped <= done && !tx_up;
  end

  always_ff @(posedge clk) begin
    if (done)
      response_length <= 11'd26 + (returns_data ? {words_done, 2'b00} : 11'd0);
  end

endmodule
