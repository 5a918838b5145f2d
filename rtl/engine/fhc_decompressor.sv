// Decompressor engine: input window buffer, playout check, decoder and reconstruction.
module fhc_decompressor
  import fhc_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_enable,
  input  logic        test_enable,

  // Deframer
  input  logic        dfr_wr_en,
  input  logic [2:0]  dfr_wr_engine,
  input  logic [7:0]  dfr_wr_addr,
  input  logic [71:0] dfr_wr_data,
  input  logic        dfr_wr2_en,          // word 0 of a segment, never for the engine of dfr_wr
  input  logic [2:0]  dfr_wr2_engine,
  input  logic [1:0]  dfr_wr2_slot,
  input  logic [71:0] dfr_wr2_data,
  input  logic        dfr_commit,
  input  logic [1:0]  dfr_commit_slot,
  input  logic [15:0] dfr_commit_bf_number,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] dfr_commit_length,   // only this engine's field is used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        dfr_clear,
  input  logic [1:0]  dfr_clear_slot,
  input  logic        dfr_slip,

  // Downlink timing
  input  logic        dl_bf_start,
  input  logic [15:0] dl_bf_number,
  input  logic        dl_bf_symbol_start,
  input  logic        dl_bf_slot_start,

  // Downlink sample buffer
  output logic        eng_out_valid,
  output logic [6:0]  eng_out_cycle,
  output logic [14:0] eng_out_sample,
  output logic [15:0] eng_out_bf_number,
  output logic        eng_out_symbol_start,
  output logic        eng_out_slot_start,
  output logic        eng_out_mute,

  output logic        missing_window,      // pulse per even BF without its committed window
  output logic        decode_error          // pulse per reserved command, discard BF or overrun
);

  // Cycles from dl_bf_start to eng_out_cycle 0
  localparam int OUTPUT_DELAY = 12;

  // CLOCK GATE
  logic gated_clk;

  fhc_clock_gate clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // INPUT WINDOW BUFFER
  // Slot s holds words 0 to 31 at {s, word}. A segment never exceeds 32 words, so writes
  // with word bit 5 set are dropped rather than wrapped onto another slot.
  logic        buffer_write;
  logic        buffer_write2;
  logic [6:0]  buffer_write_address;
  logic [71:0] buffer_write_data;
  logic        buffer_read_enable;
  logic [6:0]  buffer_read_address;
  logic [71:0] buffer_read_data;

  // The buffer has no reset of its own, so writes are refused while the engine is held in reset.
  assign buffer_write2        = rst_n && dfr_wr2_en && dfr_wr2_engine == 3'(ENGINE);
  assign buffer_write         = buffer_write2 || (rst_n && dfr_wr_en && dfr_wr_engine == 3'(ENGINE) && !dfr_wr_addr[5]);
  assign buffer_write_address = buffer_write2 ? {dfr_wr2_slot, 5'd0} : {dfr_wr_addr[7:6], dfr_wr_addr[4:0]};
  assign buffer_write_data    = buffer_write2 ? dfr_wr2_data : dfr_wr_data;

  for (genvar half = 0; half < 2; half++) begin : g_buffer
    fhc_sram_1r1w #(.WIDTH(36), .DEPTH(128)) window_ram (
      .clk          (clk),
      .write_enable (buffer_write),
      .write_address(buffer_write_address),
      .write_data   (buffer_write_data[71 - 36 * half -: 36]),
      .read_enable  (buffer_read_enable),
      .read_address (buffer_read_address),
      .read_data    (buffer_read_data[71 - 36 * half -: 36])
    );
  end

  // WINDOW TABLE
  logic        slot_committed [4];
  logic [15:0] slot_bf_number [4];
  logic [11:0] slot_length    [4];
  logic [1:0]  play_slot;
  logic        play_check;

  assign play_slot  = dl_bf_number[2:1];
  assign play_check = dl_bf_start && !dl_bf_number[0];

  // A clear in the cycle of a commit to the same slot comes from a later frame, so it wins.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      for (int s = 0; s < 4; s++)
        slot_committed[s] <= 1'b0;
    else
      for (int s = 0; s < 4; s++)
        if (dfr_slip || (dfr_clear && dfr_clear_slot == 2'(s)))
          slot_committed[s] <= 1'b0;
        else if (dfr_commit && dfr_commit_slot == 2'(s))
          slot_committed[s] <= 1'b1;
        else if (play_check && play_slot == 2'(s))
          slot_committed[s] <= 1'b0;

  always_ff @(posedge clk)
    if (dfr_commit) begin
      slot_bf_number[dfr_commit_slot] <= dfr_commit_bf_number;
      slot_length[dfr_commit_slot]    <= dfr_commit_length[12 * ENGINE +: 12];
    end

  // PLAYOUT CHECK
  // A gated engine has stale state, and a BF start out of step breaks the window pairing, so
  // either holds the engine muted until a symbol start.
  logic [7:0]  bf_phase;                 // cycles since dl_bf_start, saturating
  logic [15:0] bf_number_next;
  logic        bf_in_step;
  logic        hold;
  logic        hold_next;
  logic        window_found;
  logic        check_pulse;
  logic        check_even;
  logic        check_play;
  logic [1:0]  check_slot;
  logic [11:0] check_length;
  logic        check_symbol;
  logic        check_slot_start;
  logic [15:0] check_bf_number;
  logic        check_hold;

  assign window_found = slot_committed[play_slot] && slot_bf_number[play_slot] == dl_bf_number;
  assign bf_number_next = check_bf_number == 16'(BF_PER_RADIO_FRAME - 1) ? 16'd0 : check_bf_number + 16'd1;
  assign bf_in_step     = bf_phase == 8'd127 && dl_bf_number == bf_number_next;
  assign hold_next      = !gate_enable
                          || (dl_bf_start ? !dl_bf_symbol_start && (hold || !bf_in_step) : hold);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      bf_phase <= '1;
    else if (dl_bf_start)
      bf_phase <= '0;
    else if (bf_phase != '1)
      bf_phase <= bf_phase + 8'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hold           <= 1'b1;
      check_pulse    <= 1'b0;
      missing_window <= 1'b0;
    end else begin
      hold           <= hold_next;
      check_pulse    <= dl_bf_start;
      missing_window <= play_check && !window_found;
    end

  always_ff @(posedge clk)
    if (dl_bf_start) begin
      check_even       <= !dl_bf_number[0];
      check_play       <= window_found && !hold_next;
      check_slot       <= play_slot;
      check_length     <= slot_length[play_slot];
      check_symbol     <= dl_bf_symbol_start;
      check_slot_start <= dl_bf_slot_start;
      check_bf_number  <= dl_bf_number;
      check_hold       <= hold_next;
    end

  // DECODER AND DATAPATH
  logic        item_valid, item_raw, item_mute;
  logic [3:0]  item_cycle;
  logic [14:0] item_raw_sample;
  logic signed [18:0] item_q;
  logic [4:0]  item_step;
  logic        read_valid, read_symbol;
  logic [6:0]  read_cycle;
  logic        error_pulse;
  logic        datapath_valid, datapath_mute;
  logic [14:0] datapath_sample;

  fhc_decomp_decoder decoder (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .check_pulse        (check_pulse),
    .check_even         (check_even),
    .check_play         (check_play),
    .check_slot         (check_slot),
    .check_length       (check_length),
    .check_symbol       (check_symbol),
    .check_slot_start   (check_slot_start),
    .buffer_read_enable (buffer_read_enable),
    .buffer_read_address(buffer_read_address),
    .buffer_read_data   (buffer_read_data),
    .item_valid         (item_valid),
    .item_cycle         (item_cycle),
    .item_raw           (item_raw),
    .item_mute          (item_mute),
    .item_raw_sample    (item_raw_sample),
    .item_q             (item_q),
    .item_step          (item_step),
    .read_valid         (read_valid),
    .read_cycle         (read_cycle),
    .read_symbol        (read_symbol),
    .decode_error       (error_pulse)
  );

  fhc_decomp_datapath datapath (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .read_valid     (read_valid),
    .read_cycle     (read_cycle),
    .read_symbol    (read_symbol),
    .item_valid     (item_valid),
    .item_cycle     (item_cycle),
    .item_raw       (item_raw),
    .item_mute      (item_mute),
    .item_raw_sample(item_raw_sample),
    .item_q         (item_q),
    .item_step      (item_step),
    .out_valid      (datapath_valid),
    .out_sample     (datapath_sample),
    .out_mute       (datapath_mute)
  );

  assign decode_error = error_pulse && gate_enable;

  // OUTPUT
  // Valid and cycle run on the free clock, so a gated engine still presents muted BFs.
  logic [OUTPUT_DELAY-3:0] start_delay;
  logic                    output_hold;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start_delay   <= '0;
      eng_out_valid <= 1'b0;
      eng_out_cycle <= '0;
      output_hold   <= 1'b1;
    end else begin
      start_delay <= {start_delay[OUTPUT_DELAY-4:0], check_pulse};
      if (start_delay[OUTPUT_DELAY-3]) begin
        eng_out_valid <= 1'b1;
        eng_out_cycle <= '0;
      end else if (eng_out_valid) begin
        eng_out_valid <= eng_out_cycle != 7'd127;
        eng_out_cycle <= eng_out_cycle + 7'd1;
      end
      if (!gate_enable)
        output_hold <= 1'b1;
      else if (start_delay[OUTPUT_DELAY-3])
        output_hold <= check_hold;
    end

  always_ff @(posedge clk)
    if (start_delay[OUTPUT_DELAY-3]) begin
      eng_out_bf_number    <= check_bf_number;
      eng_out_symbol_start <= check_symbol;
      eng_out_slot_start   <= check_slot_start;
    end

  assign eng_out_mute   = output_hold || datapath_mute || !datapath_valid;
  assign eng_out_sample = eng_out_mute ? 15'd0 : datapath_sample;

endmodule
