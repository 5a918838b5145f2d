// Downlink corner turn from engine order to container order.
module fhc_dl_sample_buffer
#(
  parameter int READ_PHASE = 128
) (
  input  logic         clk,
  input  logic         rst_n,

  // WRITE SIDE, DECOMPRESSORS
  input  logic         eng_out_valid,
  input  logic [6:0]   eng_out_cycle,
  input  logic [119:0] eng_out_sample,
  input  logic [15:0]  eng_out_bf_number,
  input  logic         eng_out_symbol_start,
  input  logic         eng_out_slot_start,
  input  logic [7:0]   eng_out_mute,

  // READ SIDE, RADIO TX BRIDGE
  output logic         dl_beat_valid,
  output logic         dl_beat_first,
  output logic [119:0] dl_beat_data,
  output logic [15:0]  dl_bf_number,
  output logic         dl_bf_symbol_start,
  output logic         dl_bf_slot_start,
  output logic         dl_bf_mute
);

  // WRITE MAPPING
  // Engine e at cycle t goes to bank (e + 2 (n mod 4) + iq) mod 8, address {half, t}.
  // The half alternates with every BF written rather than following the BF number, because
  // a downlink slip can skip a number and must not land on the half still being read.
  logic        write_enable;
  logic [7:0]  write_address;
  logic [14:0] write_data [8];
  logic        write_start;
  logic        last_half;
  logic        write_half;

  assign write_start = eng_out_valid && eng_out_cycle == 7'd0;
  assign write_half = write_start ? !last_half : last_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      last_half <= 1'b1;
    end else begin
      write_enable <= eng_out_valid;
      last_half <= write_half;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {write_half, eng_out_cycle};
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] engine;
      engine = 3'(bank) - {eng_out_cycle[5:4], eng_out_cycle[0]};
      write_data[bank] <= eng_out_sample[15*engine +: 15];
    end
  end

  // BF DESCRIPTORS
  logic [15:0] held_bf_number [2];
  logic        held_symbol_start [2];
  logic        held_slot_start [2];
  logic        held_mute [2];
  logic        mute_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mute_seen <= 1'b0;
    else if (eng_out_valid)
      mute_seen <= (write_start ? 1'b0 : mute_seen) | (|eng_out_mute);
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      held_bf_number[write_half] <= eng_out_bf_number;
      held_symbol_start[write_half] <= eng_out_symbol_start;
      held_slot_start[write_half] <= eng_out_slot_start;
    end
    if (eng_out_valid && eng_out_cycle == 7'd127)
      held_mute[write_half] <= mute_seen | (|eng_out_mute);
  end

  // READ SCHEDULE
  // Beat 0 of a BF is read READ_PHASE cycles after its engine cycle 0 arrives. The timer
  // expires before the next BF arrives, so one pending read is enough (READ_PHASE <= 128).
  logic [7:0] read_timer;
  logic       read_pending;
  logic       read_parity_pending;
  logic       read_active;
  logic [6:0] read_beat;
  logic       read_parity;
  logic       read_launch;

  assign read_launch = read_pending && read_timer == 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_timer <= '0;
      read_parity_pending <= 1'b0;
      read_active <= 1'b0;
      read_beat <= '0;
      read_parity <= 1'b0;
    end else begin
      if (read_pending)
        read_timer <= read_timer - 8'd1;
      if (read_launch)
        read_pending <= 1'b0;
      if (write_start) begin
        read_pending <= 1'b1;
        read_timer <= 8'(READ_PHASE - 2);
        read_parity_pending <= write_half;
      end

      if (read_launch) begin
        read_active <= 1'b1;
        read_beat <= '0;
        read_parity <= read_parity_pending;
      end else if (read_active) begin
        read_beat <= read_beat + 7'd1;
        if (read_beat == 7'd127)
          read_active <= 1'b0;
      end
    end
  end

  // Value v of beat i comes from bank (e + v) mod 8 with e = i div 16.
  logic [7:0] read_address [8];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] value;
      value = 3'(bank) - read_beat[6:4];
      read_address[bank] = {read_parity, read_beat[0], value[2:1], read_beat[3:1], value[0]};
    end
  end

  logic [14:0] read_data [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    fhc_sram_1r1w #(.WIDTH(15), .DEPTH(256)) ram (
      .clk          (clk),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data[bank]),
      .read_enable  (read_active),
      .read_address (read_address[bank]),
      .read_data    (read_data[bank])
    );
  end

  // OUTPUT
  logic       stage_valid;
  logic [6:0] stage_beat;
  logic       stage_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      dl_beat_valid <= 1'b0;
    end else begin
      stage_valid <= read_active;
      dl_beat_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_beat <= read_beat;
    stage_parity <= read_parity;
    for (int value = 0; value < 8; value++) begin
      logic [2:0] bank;
      bank = stage_beat[6:4] + 3'(value);
      dl_beat_data[15*value +: 15] <= read_data[bank];
    end
    dl_beat_first <= stage_valid && stage_beat == 7'd0;
    if (stage_valid && stage_beat == 7'd0) begin
      dl_bf_number <= held_bf_number[stage_parity];
      dl_bf_symbol_start <= held_symbol_start[stage_parity];
      dl_bf_slot_start <= held_slot_start[stage_parity];
      dl_bf_mute <= held_mute[stage_parity];
    end
  end

endmodule
