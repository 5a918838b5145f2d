// Downlink sample buffer: engine order in, container order out, with BF fields and mute.
module tb_dl_sample_buffer;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         eng_out_valid;
  logic [6:0]   eng_out_cycle;
  logic [119:0] eng_out_sample;
  logic [15:0]  eng_out_bf_number;
  logic         eng_out_symbol_start, eng_out_slot_start;
  logic [7:0]   eng_out_mute;
  logic         dl_beat_valid, dl_beat_first;
  logic [119:0] dl_beat_data;
  logic [15:0]  dl_bf_number;
  logic         dl_bf_symbol_start, dl_bf_slot_start, dl_bf_mute;

  always #5 clk = ~clk;

  fhc_dl_sample_buffer dut (
    .clk, .rst_n,
    .eng_out_valid, .eng_out_cycle, .eng_out_sample, .eng_out_bf_number,
    .eng_out_symbol_start, .eng_out_slot_start, .eng_out_mute,
    .dl_beat_valid, .dl_beat_first, .dl_beat_data, .dl_bf_number,
    .dl_bf_symbol_start, .dl_bf_slot_start, .dl_bf_mute
  );

  localparam int NUM_BF = 6;

  function automatic logic [14:0] value_of(int bf, int axc, int sample, int iq);
    return 15'((bf % 8) << 11 | axc << 4 | sample << 1 | iq);
  endfunction

  // ENGINE ORDER IN
  // BF b is BF number 500 + b. Engine 3 is muted in BF 2 for one cycle only.
  int cycle;
  always_ff @(posedge clk) cycle <= rst_n ? cycle + 1 : 0;

  always_comb begin
    int bf, t;
    bf = cycle / 128;
    t = cycle % 128;
    eng_out_valid = rst_n && bf < NUM_BF;
    eng_out_cycle = 7'(t);
    eng_out_bf_number = 16'(500 + bf);
    eng_out_symbol_start = bf == 1;
    eng_out_slot_start = bf == 1;
    eng_out_mute = (bf == 2 && t == 77) ? 8'h08 : 8'h00;
    for (int e = 0; e < 8; e++)
      eng_out_sample[15*e +: 15] = value_of(500 + bf, 8 * e + (t % 16) / 2, t / 16, t % 2);
  end

  // CONTAINER ORDER OUT
  int beats = 0, errors = 0, bfs = 0;
  int beat_in_bf;
  logic [15:0] current_bf;

  always @(posedge clk) begin
    if (rst_n && dl_beat_valid) begin
      int i;
      if (dl_beat_first) begin
        beat_in_bf = 0;
        bfs++;
        if (dl_bf_symbol_start !== (dl_bf_number == 16'd501) || dl_bf_mute !== (dl_bf_number == 16'd502)) begin
          $display("BF %0d: flags symbol %b mute %b", dl_bf_number, dl_bf_symbol_start, dl_bf_mute);
          errors++;
        end
      end
      i = beat_in_bf;
      for (int v = 0; v < 8; v++)
        if (dl_beat_data[15*v +: 15] !== value_of(int'(dl_bf_number), i / 2, 4 * (i % 2) + v / 2, v % 2)) begin
          if (errors < 5)
            $display("BF %0d beat %0d value %0d: %h", dl_bf_number, i, v, dl_beat_data[15*v +: 15]);
          errors++;
        end
      beat_in_bf++;
      beats++;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (128 * (NUM_BF + 3)) @(posedge clk);
    $display("%0d BFs, %0d beats, %0d errors", bfs, beats, errors);
    if (bfs == NUM_BF && beats == 128 * NUM_BF && errors == 0)
      $display("PASS tb_dl_sample_buffer");
    else
      $display("FAIL tb_dl_sample_buffer");
    $finish;
  end

endmodule
