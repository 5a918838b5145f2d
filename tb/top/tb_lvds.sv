// Pin-level LVDS lanes for the testbench: 4:1 serializer and 1:4 deserializer.
`timescale 1ns / 1fs

// Sends each word clock's word as four bits per lane, first bit from word bit 4l+3, with
// a forwarded clock at twice the word rate whose edges line up with the bit edges.
module tb_lvds_serializer #(
  parameter int LANES = 11
) (
  input  logic               word_clk,
  input  logic [4*LANES-1:0] word,
  output logic               forwarded_clk,
  output logic [LANES-1:0]   data
);
  realtime last_edge = 0;
  realtime period = 1000.0 / 150.0;

  initial begin
    forwarded_clk = 0;
    data = '0;
  end

  // The last bit is driven at three quarters of the period, so the loop is done before
  // the next word clock edge and never misses it. The first edge after a stopped word clock
  // keeps the period of the last word, because the gap would stretch the bits by as much
  // and the loop would then miss every later edge.
  always @(posedge word_clk) begin
    logic [4*LANES-1:0] held;
    held = word;
    if (last_edge > 0 && $realtime - last_edge < 1.5 * period) period = $realtime - last_edge;
    last_edge = $realtime;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      for (int l = 0; l < LANES; l++) data[l] = held[4*l + 3 - bit_index];
      forwarded_clk = !bit_index[0];
      if (bit_index < 3) #(period / 4.0);
    end
  end

endmodule

// Samples every lane half a bit after each forwarded clock edge and gathers four bits per
// word. The word boundary is arbitrary, and the receiver behind it finds the rotation.
module tb_lvds_deserializer #(
  parameter int LANES = 11
) (
  input  logic               forwarded_clk,
  input  logic [LANES-1:0]   data,
  output logic               word_clk,
  output logic [4*LANES-1:0] word
);
  realtime last_edge = 0;
  realtime bit_time = 1000.0 / 600.0;
  logic [3:0] shift [LANES];
  int count = 0;

  initial begin
    word_clk = 0;
    word = '0;
  end

  always @(forwarded_clk) begin
    if (last_edge > 0) bit_time = $realtime - last_edge;
    last_edge = $realtime;
    #(bit_time / 2.0);
    for (int l = 0; l < LANES; l++) shift[l] = {shift[l][2:0], data[l]};
    count++;
    if (count % 4 == 0) begin
      for (int l = 0; l < LANES; l++) word[4*l +: 4] = shift[l];
      word_clk = 1;
    end else if (count % 4 == 2) begin
      word_clk = 0;
    end
  end

endmodule
