// Core-domain register block.
module fhc_core_regs
  import fhc_pkg::*;
#(
  parameter int COUNTER_WIDTH = 32       // 7 to 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // ACCESS FROM THE HANDSHAKE
  input  logic         access_valid,     // pulse
  input  logic         access_write,
  input  logic [9:0]   access_address,   // word address, byte address bits 11:2
  input  logic [31:0]  access_wdata,
  output logic         access_done,      // pulse, two cycles later
  output logic [31:0]  access_rdata,

  // CONTROL
  output logic         ratio_select,
  output logic [9:0]   launch_offset,
  output logic [11:0]  playout_offset,
  output logic [191:0] axc_step_offset,  // AxC a at [3a+2:3a]
  output logic [47:0]  mac_dst,
  output logic [47:0]  mac_src,

  // STATUS
  input  logic [4:0]   link_status,
  input  logic         radio_rx_clock_lost,
  input  logic         fh_rx_clock_lost,
  output logic [3:0]   alarm,

  // MEASUREMENTS
  input  logic         ul_latency_valid,
  input  logic [31:0]  ul_latency,
  input  logic         dl_latency_valid,
  input  logic [31:0]  dl_latency,
  input  logic         win_done,
  input  logic [95:0]  win_length,       // engine e at [12e+11:12e]
  input  logic [19:0]  fifo_level,       // radio RX, radio TX, fronthaul RX, fronthaul TX
  input  logic [63:0]  smooth_fill,      // engine e at [8e+7:8e], ring words

  // COUNTER INCREMENTS, see counter_index
  input  logic [1:0]   count_increment [30]
);

  localparam logic [31:0] ID_VALUE = 32'h46484301;
  localparam int NUM_COUNTERS = 30;
  localparam int LAUNCH_OFFSET_LOW = 30;
  localparam int LAUNCH_OFFSET_HIGH = 200;
  localparam int PLAYOUT_OFFSET_LOW = 288;
  localparam int PLAYOUT_OFFSET_HIGH = 704;

  // Counter 0-7 are SMOOTH_OVERFLOW0..7 at 0x080, 8 onward the link and frame counters.
  function automatic int counter_index(logic [9:0] word_address);
    logic [11:0] word;
    word = {word_address, 2'b00};
    if (word >= 12'h080 && word < 12'h0A0)
      return int'(word[4:2]);
    case (word)
      12'h100: return 8;    // RADIO_RX_OVERFLOW
      12'h104: return 9;    // RADIO_RX_BF_SLIP
      12'h108: return 10;   // RADIO_RX_ERROR_WORD
      12'h10C: return 11;   // RADIO_RX_ALIGN_ERROR
      12'h110: return 12;   // RADIO_RX_LOST_CLOCK
      12'h114: return 13;   // RADIO_TX_UNDERRUN
      12'h118: return 14;   // RADIO_TX_DROP
      12'h11C: return 28;   // RADIO_RX_BF_DROP
      12'h120: return 15;   // FH_RX_OVERFLOW
      12'h124: return 16;   // FH_RX_ALIGN_ERROR
      12'h128: return 17;   // FH_RX_LOST_CLOCK
      12'h12C: return 29;   // FH_RX_START_ERROR
      12'h130: return 18;   // FH_TX_UNDERRUN
      12'h134: return 19;   // FH_TX_DROP
      12'h140: return 20;   // FCS_ERROR
      12'h144: return 21;   // HEADER_ERROR
      12'h148: return 22;   // SEQUENCE_GAP
      12'h14C: return 23;   // LATE_FRAME
      12'h150: return 24;   // DL_BF_SLIP
      12'h154: return 25;   // MISSING_WINDOW
      12'h158: return 26;   // FRAMES_RX
      12'h15C: return 27;   // FRAMES_TX
      default: return -1;
    endcase
  endfunction

  logic        write_strobe;
  logic [11:0] write_word;
  assign write_strobe = access_valid && access_write;
  assign write_word = {access_address, 2'b00};

  // Below this range a frame can run dry on the link while the framer waits for a segment
  // copy, and above it the framer can lose a descriptor, so a write beyond a limit stores
  // the limit.
  function automatic logic [7:0] launch_clamp(logic [31:0] value);
    if (value < 32'(LAUNCH_OFFSET_LOW))
      return 8'(LAUNCH_OFFSET_LOW);
    if (value > 32'(LAUNCH_OFFSET_HIGH))
      return 8'(LAUNCH_OFFSET_HIGH);
    return value[7:0];
  endfunction

  // The deframer writes a frame only if its header comes 8 to 768 cycles before its playout
  // point, and a frame must commit 8 cycles before it. The limits keep every frame on
  // schedule written and committed in time, with the 64-cycle SFD tolerance at the top.
  function automatic logic [11:0] playout_clamp(logic [31:0] value);
    if (value < 32'(PLAYOUT_OFFSET_LOW))
      return 12'(PLAYOUT_OFFSET_LOW);
    if (value > 32'(PLAYOUT_OFFSET_HIGH))
      return 12'(PLAYOUT_OFFSET_HIGH);
    return value[11:0];
  endfunction

  // AXC_STEP_OFFSET register of byte address bits 5:2, 4 to 11 for 0x010 to 0x02C
  function automatic logic [2:0] axc_group(logic [3:0] word_bits);
    return 3'(word_bits - 4'd4);
  endfunction

  logic [7:0] launch_stored;
  assign launch_offset = {2'b00, launch_stored};

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_select <= 1'b0;
      launch_stored <= 8'(LAUNCH_OFFSET_DEFAULT);
      playout_offset <= 12'(PLAYOUT_OFFSET_DEFAULT);
      axc_step_offset <= '0;
      mac_dst <= 48'h020000000002;
      mac_src <= 48'h020000000001;
    end else if (write_strobe) begin
      case (write_word)
        12'h004: ratio_select <= access_wdata[0];
        12'h008: launch_stored <= launch_clamp(access_wdata);
        12'h00C: playout_offset <= playout_clamp(access_wdata);
        12'h030: mac_dst[47:32] <= access_wdata[15:0];
        12'h034: mac_dst[31:0] <= access_wdata;
        12'h038: mac_src[47:32] <= access_wdata[15:0];
        12'h03C: mac_src[31:0] <= access_wdata;
        default: begin
          if (write_word >= 12'h010 && write_word < 12'h030)
            for (int a = 0; a < 8; a++)
              if (axc_group(write_word[5:2]) == 3'(a))
                axc_step_offset[24*a +: 24] <= access_wdata[23:0];
        end
      endcase
    end
  end

  // COUNTERS
  // The totals are kept in a small RAM, and each counter gathers its increments in a pending
  // sum. One saturating adder visits the counters in turn and folds the pending sum into the
  // RAM word. A counter reads as the saturated sum of its word and its pending sum.
  // An increment in the cycle of a clearing write survives, and two increments both count.
  localparam int PENDING_WIDTH = $clog2(3 * NUM_COUNTERS + 1);  // one visit interval at 3 a cycle

  function automatic logic [COUNTER_WIDTH-1:0] saturate_add(logic [COUNTER_WIDTH-1:0] total,
                                                          logic [PENDING_WIDTH-1:0] pending);
    logic [COUNTER_WIDTH:0] sum;
    sum = {1'b0, total} + (COUNTER_WIDTH + 1)'(pending);
    return sum[COUNTER_WIDTH] ? '1 : sum[COUNTER_WIDTH-1:0];
  endfunction

  logic [PENDING_WIDTH-1:0] pending [NUM_COUNTERS];
  logic [NUM_COUNTERS-1:0]  cleared;       // RAM word stale, counts as zero
  logic [4:0]               visit;
  logic [COUNTER_WIDTH-1:0] visit_word, visit_total;
  int                       access_counter;
  logic [4:0]               access_slot;
  logic [COUNTER_WIDTH-1:0] read_word, read_total;

  assign access_counter = counter_index(access_address);
  assign access_slot = (access_counter >= 0) ? access_counter[4:0] : 5'd0;

  // A write only sets the cleared flag, because the RAM has one write port and the visit
  // owns it. Reset sets every flag, so the RAM needs no reset of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit <= '0;
      cleared <= '1;
      for (int i = 0; i < NUM_COUNTERS; i++)
        pending[i] <= '0;
    end else begin
      visit <= (visit == 5'(NUM_COUNTERS - 1)) ? '0 : visit + 5'd1;
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        logic clear;
        clear = write_strobe && access_counter == i;
        pending[i] <= (clear || visit == 5'(i)) ? PENDING_WIDTH'(count_increment[i]) :
                      pending[i] + PENDING_WIDTH'(count_increment[i]);
        cleared[i] <= clear || (cleared[i] && visit != 5'(i));
      end
    end
  end

  // Visit
  assign visit_total = saturate_add(cleared[visit] ? '0 : visit_word, pending[visit]);

  fhc_regfile_2clk #(.WIDTH(COUNTER_WIDTH), .DEPTH(NUM_COUNTERS)) visit_ram (
    .write_clk     (clk),
    .write_enable  (1'b1),
    .write_address (visit),
    .write_data    (visit_total),
    .read_address  (visit),
    .read_data     (visit_word)
  );

  // READ REQUEST
  // A read takes two cycles. The first registers the address and the decoded counter slot,
  // because the request copy of the handshake sits far from this block after placement,
  // and the second decodes the rest, reads the counter RAM and adds. Writes still act in
  // the cycle of access_valid.
  logic       read_valid;
  logic [9:0] read_address;
  logic       read_counter;
  logic [4:0] read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_address <= '0;
      read_counter <= 1'b0;
      read_slot <= '0;
    end else begin
      read_valid <= access_valid;
      if (access_valid) begin
        read_address <= access_address;
        read_counter <= access_counter >= 0;
        read_slot <= access_slot;
      end
    end
  end

  // Register read copy
  // The RAM is held twice, because the visit and a register read each need a read port.
  assign read_total = saturate_add(cleared[read_slot] ? '0 : read_word, pending[read_slot]);

  fhc_regfile_2clk #(.WIDTH(COUNTER_WIDTH), .DEPTH(NUM_COUNTERS)) access_ram (
    .write_clk     (clk),
    .write_enable  (1'b1),
    .write_address (visit),
    .write_data    (visit_total),
    .read_address  (read_slot),
    .read_data     (read_word)
  );

  // ALARMS
  // Bit 3 takes the bridge and deframer overflows and the BF slips only. Capped windows,
  // frame errors and missing windows have their own counters and leave it clear.
  logic [3:0] alarm_set;
  logic       overflow_or_slip;

  always_comb begin
    overflow_or_slip = count_increment[8] != 2'd0 || count_increment[9] != 2'd0 ||
                       count_increment[15] != 2'd0 || count_increment[24] != 2'd0;
    alarm_set = {overflow_or_slip, 1'b0, fh_rx_clock_lost, radio_rx_clock_lost};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      alarm <= '0;
    else
      alarm <= ((write_strobe && write_word == 12'h044) ? alarm & ~access_wdata[3:0] : alarm) |
               alarm_set;
  end

  // LATENCY
  logic [31:0] ul_min, ul_max, ul_last, dl_min, dl_max, dl_last;
  logic        latency_clear;
  assign latency_clear = write_strobe && write_word == 12'h048;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_min <= '1;
      ul_max <= '0;
      ul_last <= '0;
      dl_min <= '1;
      dl_max <= '0;
      dl_last <= '0;
    end else begin
      if (ul_latency_valid) begin
        ul_last <= ul_latency;
        ul_min <= (latency_clear || ul_latency < ul_min) ? ul_latency : ul_min;
        ul_max <= (latency_clear || ul_latency > ul_max) ? ul_latency : ul_max;
      end else if (latency_clear) begin
        ul_min <= '1;
        ul_max <= '0;
      end
      if (dl_latency_valid) begin
        dl_last <= dl_latency;
        dl_min <= (latency_clear || dl_latency < dl_min) ? dl_latency : dl_min;
        dl_max <= (latency_clear || dl_latency > dl_max) ? dl_latency : dl_max;
      end else if (latency_clear) begin
        dl_min <= '1;
        dl_max <= '0;
      end
    end
  end

  // SEGMENT BITS
  // Each register shows the total of the last complete block of 256 windows.
  logic [7:0]  window_count;
  logic [19:0] segment_sum [8];
  logic [19:0] segment_bits [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      for (int e = 0; e < 8; e++) begin
        segment_sum[e] <= '0;
        segment_bits[e] <= '0;
      end
    end else if (win_done) begin
      window_count <= window_count + 8'd1;
      for (int e = 0; e < 8; e++) begin
        if (window_count == 8'd255) begin
          segment_bits[e] <= segment_sum[e] + 20'(win_length[12*e +: 12]);
          segment_sum[e] <= '0;
        end else begin
          segment_sum[e] <= segment_sum[e] + 20'(win_length[12*e +: 12]);
        end
      end
    end
  end

  // HIGH-WATER MARKS
  // The FIFO levels are sampled first, because they come combinationally from the
  // pointers at the edges of the chip. A write restarts a mark from the fill of that
  // cycle, as a write restarts a counter from its increment.
  logic [4:0] fifo_sample [4];
  logic [4:0] fifo_high [4];
  logic [7:0] smooth_high [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        fifo_sample[i] <= '0;
        fifo_high[i] <= '0;
      end
      for (int e = 0; e < 8; e++)
        smooth_high[e] <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        fifo_sample[i] <= fifo_level[5*i +: 5];
        if ((write_strobe && write_word == 12'h160 + 12'(4 * i)) || fifo_sample[i] > fifo_high[i])
          fifo_high[i] <= fifo_sample[i];
      end
      for (int e = 0; e < 8; e++)
        if ((write_strobe && write_word == 12'h180 + 12'(4 * e)) || smooth_fill[8*e +: 8] > smooth_high[e])
          smooth_high[e] <= smooth_fill[8*e +: 8];
    end
  end

  // READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= read_valid;
      if (read_valid) begin
        logic [11:0] word;
        logic [31:0] value;
        word = {read_address, 2'b00};
        value = '0;
        case (word)
          12'h000: value = ID_VALUE;
          12'h004: value = {31'd0, ratio_select};
          12'h008: value = {24'd0, launch_stored};
          12'h00C: value = {20'd0, playout_offset};
          12'h030: value = {16'd0, mac_dst[47:32]};
          12'h034: value = mac_dst[31:0];
          12'h038: value = {16'd0, mac_src[47:32]};
          12'h03C: value = mac_src[31:0];
          12'h040: value = {27'd0, link_status};
          12'h044: value = {28'd0, alarm};
          12'h050: value = ul_min;
          12'h054: value = ul_max;
          12'h058: value = ul_last;
          12'h05C: value = dl_min;
          12'h060: value = dl_max;
          12'h064: value = dl_last;
          default: begin
            if (word >= 12'h010 && word < 12'h030) begin
              for (int a = 0; a < 8; a++)
                if (axc_group(word[5:2]) == 3'(a))
                  value = {8'd0, axc_step_offset[24*a +: 24]};
            end
            else if (word >= 12'h0A0 && word < 12'h0C0)
              value = {12'd0, segment_bits[word[4:2]]};
            else if (word >= 12'h160 && word < 12'h170)
              value = {27'd0, fifo_high[word[3:2]]};
            else if (word >= 12'h180 && word < 12'h1A0)
              value = {24'd0, smooth_high[word[4:2]]};
            else if (read_counter)
              value = 32'(read_total);
          end
        endcase
        access_rdata <= value;
      end
    end
  end

endmodule
