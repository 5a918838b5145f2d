// Uplink and downlink BF counters, playout schedule, gate enables and latency measurement.
module fhc_core_timing
  import fhc_pkg::*;
#(
  parameter int UL_CROSSING_DELAY = 0,  // radio RX pins to FIFO exit plus frame_sent to SFD at the pins
  parameter int DL_CROSSING_DELAY = 0   // fronthaul RX pins to FIFO exit plus TX to pins
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] core_time,

  // RADIO RX BRIDGE
  input  logic        ul_marker,
  input  logic        ul_beat_valid,
  input  logic        ul_beat_first,
  input  logic [15:0] ul_bf_number,
  input  logic        ul_link_up,
  input  logic        ul_bf_drop,

  // UPLINK READ SCHEDULE
  output logic        read_valid,
  output logic [6:0]  read_cycle,
  output logic [15:0] read_bf_number,
  output logic        read_symbol_start,
  output logic        read_slot_start,
  output logic        read_discard,
  output logic        ul_acquired,
  output logic        ul_slip,
  output logic        write_hold,         // the BF being written must not reach the sample buffer

  // FRONTHAUL TX BRIDGE
  input  logic        frame_sent,
  input  logic [15:0] frame_sent_bf_number,

  // DEFRAMER
  input  logic        good_frame,
  input  logic [15:0] good_frame_sfd_time,
  input  logic [15:0] good_frame_bf_number,
  input  logic        dfr_commit,
  input  logic [15:0] dfr_commit_bf_number,
  input  logic        dfr_slip,
  input  logic [11:0] playout_offset,
  input  logic        dl_link_up,
  output logic        dl_acquire,         // the frame decided this cycle acquires
  output logic [15:0] dl_acquire_window,  // its SFD time less the slip tolerance
  output logic [8:0]  dl_acquire_bf_number, // modulo 512
  output logic        dl_acquired,
  output logic        dl_playing,
  output logic [15:0] dl_next_bf_number,
  output logic [15:0] dl_cycles_to_next,
  output logic        dl_slip,

  // PLAYOUT
  output logic        dl_bf_start,
  output logic [15:0] dl_bf_number,
  output logic        dl_bf_symbol_start,
  output logic        dl_bf_slot_start,

  // RADIO TX BRIDGE
  input  logic        dl_marker,
  input  logic [15:0] dl_marker_bf_number,

  // GATES AND LATENCY
  output logic [7:0]  compressor_gate_enable,
  output logic [7:0]  decompressor_gate_enable,
  output logic        ul_latency_valid,
  output logic [31:0] ul_latency,
  output logic        dl_latency_valid,
  output logic [31:0] dl_latency
);

  localparam int SLIP_TOLERANCE = 8;
  localparam int DL_SLIP_TOLERANCE = 64;

  // BF NUMBER HELPERS
  function automatic logic [15:0] next_bf(logic [15:0] bf);
    return (bf >= 16'(BF_PER_RADIO_FRAME - 1)) ? 16'd0 : bf + 16'd1;
  endfunction

  // Position of a BF within its slot. A slot is 15 x 128 BFs, and 16 is 1 modulo 15, so the
  // BF number above bit 7 is reduced by summing its hexadecimal digits.
  function automatic logic [10:0] slot_offset(logic [15:0] bf);
    logic [5:0] digits;
    logic [3:0] rest;
    digits = 6'(bf[15]) + 6'(bf[14:11]) + 6'(bf[10:7]);
    if (digits >= 6'd45)
      rest = 4'(digits - 6'd45);
    else if (digits >= 6'd30)
      rest = 4'(digits - 6'd30);
    else if (digits >= 6'd15)
      rest = 4'(digits - 6'd15);
    else
      rest = 4'(digits);
    return {rest, bf[6:0]};
  endfunction

  function automatic logic symbol_start_at(logic [10:0] offset);
    int start;
    start = 0;
    symbol_start_at = 1'b0;
    for (int s = 0; s < 7; s++) begin
      if (offset == 11'(start))
        symbol_start_at = 1'b1;
      start += symbol_bf(3'(s));
    end
  endfunction

  function automatic logic [10:0] next_offset(logic [10:0] offset);
    return (offset == 11'(BF_PER_SLOT - 1)) ? 11'd0 : offset + 11'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_time <= '0;
    else
      core_time <= core_time + 16'd1;
  end

  // UPLINK COUNTER
  // The read of a BF starts UL_READ_PHASE cycles after its first beat reaches the sample
  // buffer RAM, one cycle after the beat. At acquisition the window being read is finished
  // and the schedule then pauses until the new phase.
  logic        ul_running;
  logic [10:0] ul_offset;
  logic        ul_pending;
  logic [7:0]  ul_timer;
  logic [15:0] ul_pending_bf;
  logic        ul_started;              // a symbol start was reached after acquisition
  logic        ul_drop_due;             // a dropped BF waits for its read start
  logic [6:0]  expect_phase;
  logic [15:0] expect_bf;
  logic        expect_seen;

  logic write_start;
  assign write_start = ul_beat_valid && ul_beat_first;

  // WRITE GUARD
  // A BF that starts writing before the read of the other BF in its half reaches cycle 112
  // would overwrite samples still to be read. Only a BF far off the read phase can do this,
  // so its write is held off, and it does not acquire because it was never written.
  logic write_hazard;
  assign write_hazard = ul_running && !read_discard && read_bf_number[0] == ul_bf_number[0]
                     && read_cycle < 7'd112;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_hold <= 1'b0;
    else if (write_start)
      write_hold <= write_hazard;
  end

  // A window is read as its even BF and then at once its odd BF, so the engines always see
  // whole windows. A launch is taken only after an odd BF and only on an even BF number.
  // Otherwise it waits one BF and takes the next number, and a BF still read from the old
  // phase meanwhile is a discard BF.
  logic ul_launch;
  logic ul_acquire;
  logic ul_boundary;
  logic ul_take_launch;
  logic ul_resume;
  assign ul_launch = ul_pending && ul_timer == 8'd0;
  assign ul_acquire = ul_link_up && !ul_acquired && write_start && !write_hazard;
  assign ul_boundary = ul_running && read_cycle == 7'd127;
  assign ul_take_launch = ul_launch && !ul_pending_bf[0] && (!ul_running || (ul_boundary && read_bf_number[0]));

  // A lost link gives up the launch that the schedule waits for. The schedule then starts
  // its next BF at once, so that no window goes without a frame.
  assign ul_resume = !ul_running && !ul_pending;

  logic [15:0] ul_start_bf;
  logic [10:0] ul_start_offset;
  assign ul_start_bf = ul_take_launch ? ul_pending_bf : next_bf(read_bf_number);
  assign ul_start_offset = ul_take_launch ? slot_offset(ul_pending_bf) : next_offset(ul_offset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_running <= 1'b1;
      read_cycle <= '0;
      read_bf_number <= '0;
      ul_offset <= '0;
      read_discard <= 1'b1;
      ul_pending <= 1'b0;
      ul_timer <= '0;
      ul_pending_bf <= '0;
      ul_acquired <= 1'b0;
      ul_started <= 1'b0;
      ul_drop_due <= 1'b0;
      ul_slip <= 1'b0;
      expect_phase <= '0;
      expect_bf <= '0;
      expect_seen <= 1'b0;
    end else begin
      ul_slip <= 1'b0;

      // acquisition and prediction
      if (ul_pending && ul_timer != 8'd0)
        ul_timer <= ul_timer - 8'd1;
      expect_phase <= expect_phase + 7'd1;
      if (expect_phase == 7'(SLIP_TOLERANCE + 1))
        expect_seen <= 1'b0;

      if (!ul_link_up) begin
        ul_acquired <= 1'b0;
        ul_started <= 1'b0;
        ul_pending <= 1'b0;
        ul_drop_due <= 1'b0;
      end else if (!ul_acquired) begin
        ul_drop_due <= 1'b0;
        if (ul_acquire) begin
          ul_acquired <= 1'b1;
          ul_started <= 1'b0;
          ul_pending <= 1'b1;
          ul_timer <= 8'(UL_READ_PHASE - 1);
          ul_pending_bf <= ul_bf_number;
          expect_phase <= 7'd1;
          expect_bf <= next_bf(ul_bf_number);
          expect_seen <= 1'b1;
        end
      end else begin
        logic signed [7:0] deviation;
        deviation = 8'({1'b0, expect_phase});
        if (expect_phase >= 7'd64)
          deviation = deviation - 8'sd128;
        if (write_start) begin
          if (deviation > 8'sd8 || deviation < -8'sd8 || ul_bf_number != expect_bf || expect_seen) begin
            ul_slip <= 1'b1;
            ul_acquired <= 1'b0;
            ul_started <= 1'b0;
          end else begin
            expect_bf <= next_bf(expect_bf);
            expect_seen <= 1'b1;
          end
        end else if (expect_phase == 7'(SLIP_TOLERANCE + 1) && !expect_seen) begin
          // the BF due in this window never started
          ul_slip <= 1'b1;
          ul_acquired <= 1'b0;
          ul_started <= 1'b0;
        end

        // A BF that the bridge drops after its first beat is read as a discard BF, and the
        // engines start again at the next symbol start. The counter keeps its phase.
        if (ul_bf_drop) begin
          ul_started <= 1'b0;
          ul_drop_due <= 1'b1;
        end
      end

      // read schedule
      if (ul_take_launch || ul_resume || (ul_boundary && (!read_bf_number[0] || !ul_pending))) begin
        logic discard;
        ul_running <= 1'b1;
        if (ul_take_launch && !ul_acquire)
          ul_pending <= 1'b0;
        read_cycle <= '0;
        read_bf_number <= ul_start_bf;
        ul_offset <= ul_start_offset;
        discard = ul_drop_due || (ul_bf_drop && ul_acquired) || (ul_pending && !ul_take_launch)
               || !(ul_acquired && (ul_started || symbol_start_at(ul_start_offset)));
        read_discard <= discard;
        ul_drop_due <= 1'b0;
        if (!discard)
          ul_started <= 1'b1;
      end else if (ul_boundary) begin
        ul_running <= 1'b0;
      end else if (ul_running) begin
        read_cycle <= read_cycle + 7'd1;
      end

      if (ul_launch && !ul_take_launch && !ul_acquire) begin
        ul_timer <= 8'd127;
        ul_pending_bf <= next_bf(ul_pending_bf);
      end
    end
  end

  assign read_valid = ul_running;
  assign read_symbol_start = symbol_start_at(ul_offset);
  assign read_slot_start = ul_offset == 11'd0;

  // DOWNLINK COUNTER
  logic        dl_running;
  logic [6:0]  dl_cycle;
  logic [10:0] dl_offset;
  logic        dl_pending;
  logic [15:0] dl_timer;
  logic [15:0] dl_pending_bf;
  logic [10:0] dl_pending_offset;
  logic        dl_launch;

  // ACQUISITION CHECK PIPELINE
  // A good frame is sampled with the counter state in the cycle it arrives and decided three
  // cycles later. The SFD error does not change while the counter runs on, so the sampled
  // state stays valid until an acquisition reloads the counter. A frame still in the
  // pipeline at an acquisition is dropped from the check because its sample is stale.
  localparam int CHECK_DELAY = 3;

  // A slip at the deframer clears every slot tag. Frames still in the check pipeline then
  // belong to the old schedule and are dropped.
  logic tag_clear;

  assign tag_clear = dfr_slip;

  logic        sample_valid;
  logic [15:0] sample_bf;
  logic [15:0] sample_window;
  logic [15:0] sample_age;              // SFD age in the arrival cycle
  logic [15:0] sample_next_bf;
  logic [15:0] sample_to_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= good_frame && !dl_acquire && !tag_clear;
  end

  always_ff @(posedge clk) begin
    sample_bf <= good_frame_bf_number;
    sample_window <= good_frame_sfd_time - 16'(DL_SLIP_TOLERANCE);
    sample_age <= core_time - good_frame_sfd_time;
    sample_next_bf <= dl_next_bf_number;
    sample_to_next <= dl_cycles_to_next;
  end

  // bf_delta and the SFD error terms
  logic               error_valid;
  logic [15:0]        error_bf;
  logic [15:0]        error_window;
  logic signed [17:0] bf_delta;
  logic signed [24:0] error_base;       // SFD error without the BF term
  logic signed [17:0] acquire_start;    // cycles from the decision cycle to the frame's playout point
  logic signed [17:0] step_bias;
  logic [10:0]        error_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      error_valid <= 1'b0;
    else
      error_valid <= sample_valid && !dl_acquire && !tag_clear;
  end

  always_ff @(posedge clk) begin
    logic signed [17:0] delta;
    logic signed [17:0] start;
    delta = 18'(signed'({2'b00, sample_bf})) - 18'(signed'({2'b00, sample_next_bf}));
    if (delta > 18'sd19200)
      delta = delta - 18'sd38400;
    else if (delta < -18'sd19200)
      delta = delta + 18'sd38400;
    bf_delta <= delta;
    error_base <= 25'(signed'({13'd0, playout_offset})) - 25'(signed'({9'd0, sample_age})) -
                  25'(signed'({9'd0, sample_to_next}));
    start = 18'(signed'({6'd0, playout_offset})) - 18'(signed'({2'b00, sample_age})) - 18'(CHECK_DELAY);
    acquire_start <= start;
    step_bias <= 18'sd129 - start;
    error_bf <= sample_bf;
    error_window <= sample_window;
    error_offset <= slot_offset(sample_bf);
  end

  // Cycles left in the BF being played in the decision cycle. A valid frame there means no
  // acquisition in the cycle before, so the counter simply runs on.
  logic signed [17:0] playing_left;

  always_comb begin
    playing_left = 18'sd0;
    if (dl_launch || (dl_running && dl_cycle == 7'd127 && !dl_pending))
      playing_left = 18'sd128;
    else if (dl_running && dl_cycle != 7'd127)
      playing_left = 18'sd127 - 18'(dl_cycle);
  end

  // First playout point after the end of the BF being played, in 128-cycle steps of at
  // most 8.
  logic               decide_valid;
  logic               decide_far;
  logic [15:0]        acquire_timer;
  logic [15:0]        acquire_bf;
  logic [10:0]        acquire_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decide_valid <= 1'b0;
    else
      decide_valid <= error_valid && !dl_acquire && !tag_clear;
  end

  always_ff @(posedge clk) begin
    logic signed [24:0] sfd_error;
    logic signed [17:0] steps_scaled;
    logic [3:0]         steps;
    logic [15:0]        bf;
    logic [11:0]        offset;
    sfd_error = error_base - (25'(bf_delta) <<< 7);
    decide_far <= sfd_error > 25'(DL_SLIP_TOLERANCE) || sfd_error < -25'(DL_SLIP_TOLERANCE);

    steps_scaled = playing_left + step_bias;
    if (steps_scaled < 18'sd0)
      steps = 4'd0;
    else if (steps_scaled >= 18'sd1024)
      steps = 4'd8;
    else
      steps = 4'(steps_scaled[17:7]);
    acquire_timer <= 16'(acquire_start + (18'(steps) <<< 7) - 18'sd2);
    bf = error_bf + 16'(steps);
    acquire_bf <= (bf >= 16'(BF_PER_RADIO_FRAME)) ? bf - 16'(BF_PER_RADIO_FRAME) : bf;
    offset = 12'(error_offset) + 12'(steps);
    acquire_offset <= (offset >= 12'(BF_PER_SLOT)) ? 11'(offset - 12'(BF_PER_SLOT)) : 11'(offset);
    dl_acquire_window <= error_window;
    dl_acquire_bf_number <= error_bf[8:0];
  end

  assign dl_acquire = decide_valid && !tag_clear && (!dl_acquired || decide_far);

  assign dl_launch = dl_pending && dl_timer == 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_running <= 1'b1;
      dl_cycle <= '0;
      dl_bf_number <= '0;
      dl_offset <= '0;
      dl_pending <= 1'b0;
      dl_timer <= '0;
      dl_pending_bf <= '0;
      dl_pending_offset <= '0;
      dl_acquired <= 1'b0;
      dl_playing <= 1'b0;
      dl_slip <= 1'b0;
    end else begin
      dl_slip <= 1'b0;
      if (dl_pending && dl_timer != 16'd0)
        dl_timer <= dl_timer - 16'd1;

      if (dl_acquire) begin
        dl_slip <= dl_acquired;
        dl_acquired <= 1'b1;
        dl_playing <= 1'b0;
        dl_pending <= 1'b1;
        dl_timer <= acquire_timer;
        dl_pending_bf <= acquire_bf;
        dl_pending_offset <= acquire_offset;
      end

      if (dl_launch || (dl_running && dl_cycle == 7'd127 && !dl_pending)) begin
        logic [15:0] bf;
        logic [10:0] offset;
        bf = dl_launch ? dl_pending_bf : next_bf(dl_bf_number);
        offset = dl_launch ? dl_pending_offset : next_offset(dl_offset);
        dl_running <= 1'b1;
        if (dl_launch && !dl_acquire)
          dl_pending <= 1'b0;
        dl_cycle <= '0;
        dl_bf_number <= bf;
        dl_offset <= offset;
        if (dl_acquired && !dl_acquire && (dl_launch || !dl_pending) && symbol_start_at(offset))
          dl_playing <= 1'b1;
      end else if (dl_running && dl_cycle == 7'd127) begin
        dl_running <= 1'b0;
      end else if (dl_running) begin
        dl_cycle <= dl_cycle + 7'd1;
      end

      // A slip at the deframer mutes at once, and the frame that slipped acquires if good
      if (tag_clear) begin
        dl_slip <= dl_acquired;
        dl_acquired <= 1'b0;
        dl_playing <= 1'b0;
      end

      // A lost fronthaul RX link ends the downlink phase, and the next good frame acquires.
      if (!dl_link_up) begin
        dl_acquired <= 1'b0;
        dl_playing <= 1'b0;
        dl_pending <= 1'b0;
      end
    end
  end

  assign dl_bf_start = dl_running && dl_cycle == 7'd0;
  assign dl_bf_symbol_start = symbol_start_at(dl_offset);
  assign dl_bf_slot_start = dl_offset == 11'd0;

  always_comb begin
    if (dl_pending) begin
      dl_next_bf_number = dl_pending_bf;
      dl_cycles_to_next = dl_timer + 16'd1;
    end else begin
      dl_next_bf_number = next_bf(dl_bf_number);
      dl_cycles_to_next = 16'd128 - 16'(dl_cycle);
    end
  end

  // GATE ENABLES
  // The engines run every cycle once the core is out of reset, because discard and muted
  // BFs keep their schedules going. The decompressor gates close for the cycle after a
  // slip, which mutes the decompressors at once until the next symbol start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compressor_gate_enable <= '0;
      decompressor_gate_enable <= '0;
    end else begin
      compressor_gate_enable <= '1;
      decompressor_gate_enable <= {8{!tag_clear}};
    end
  end

  // UPLINK LATENCY
  // The marker time is kept until the BF's first beat, where the bridge presents its BF
  // number, and a window's first BF is then matched with its frame as the TX bridge
  // reports the frame's start word sent.
  logic [15:0] ul_stamp_bf [4];
  logic [15:0] ul_stamp_time [4];
  logic [3:0]  ul_stamp_valid;
  logic [15:0] marker_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_stamp_valid <= '0;
      ul_latency_valid <= 1'b0;
    end else begin
      ul_latency_valid <= 1'b0;
      if (write_start && !ul_bf_number[0])
        ul_stamp_valid[ul_bf_number[2:1]] <= 1'b1;
      if (frame_sent && ul_stamp_valid[frame_sent_bf_number[2:1]] &&
          ul_stamp_bf[frame_sent_bf_number[2:1]] == frame_sent_bf_number) begin
        ul_latency_valid <= 1'b1;
        ul_stamp_valid[frame_sent_bf_number[2:1]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ul_marker)
      marker_time <= core_time;
    if (write_start && !ul_bf_number[0]) begin
      ul_stamp_bf[ul_bf_number[2:1]] <= ul_bf_number;
      ul_stamp_time[ul_bf_number[2:1]] <= marker_time;
    end
    ul_latency <= 32'(16'(core_time - ul_stamp_time[frame_sent_bf_number[2:1]])) + 32'(UL_CROSSING_DELAY);
  end

  // DOWNLINK LATENCY
  logic [15:0] dl_stamp_bf [4];
  logic [15:0] dl_stamp_time [4];
  logic [3:0]  dl_stamp_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_stamp_valid <= '0;
      dl_latency_valid <= 1'b0;
    end else begin
      dl_latency_valid <= 1'b0;
      if (dfr_commit)
        dl_stamp_valid[dfr_commit_bf_number[2:1]] <= 1'b1;
      if (dl_marker && !dl_marker_bf_number[0] && dl_stamp_valid[dl_marker_bf_number[2:1]] &&
          dl_stamp_bf[dl_marker_bf_number[2:1]] == dl_marker_bf_number) begin
        dl_latency_valid <= 1'b1;
        dl_stamp_valid[dl_marker_bf_number[2:1]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dfr_commit) begin
      dl_stamp_bf[dfr_commit_bf_number[2:1]] <= dfr_commit_bf_number;
      dl_stamp_time[dfr_commit_bf_number[2:1]] <= good_frame_sfd_time;
    end
    dl_latency <= 32'(16'(core_time - dl_stamp_time[dl_marker_bf_number[2:1]])) + 32'(DL_CROSSING_DELAY);
  end

endmodule
