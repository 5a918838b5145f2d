// Testbench link receiver: per-lane rotation lock on the idle pattern and lane deskew.
`timescale 1ns / 1fs
module tb_link_rx #(
  parameter int LANES = 11
) (
  input  logic               clk,
  input  logic               restart,        // consumer saw eight bad idle words
  input  logic [4*LANES-1:0] word,
  output logic               aligned,
  output logic [4*LANES-1:0] aligned_word,
  output logic [1:0]         counter,        // 0 on words whose idle form is all ones
  output int                 alignments
);

  logic [3:0]  previous [LANES];
  logic [63:0] history [LANES][4];
  logic [3:0]  delayed [LANES][4];
  bit          locked [LANES];
  int          rotation [LANES];
  int          phase [LANES];
  int          delay [LANES];
  int          target;
  longint      index = 0;

  initial begin
    aligned = 0;
    alignments = 0;
    for (int l = 0; l < LANES; l++) locked[l] = 0;
  end

  function automatic logic [3:0] rotate(input logic [3:0] older, input logic [3:0] newer, input int r);
    logic [7:0] pair = {older, newer};
    return pair[7 - r -: 4];
  endfunction

  // LANE LOCK AND DESKEW
  always @(posedge clk) begin
    logic [4*LANES-1:0] assembled;
    logic [3:0] nibble;
    bit all_locked;
    int best, worst;

    index++;
    if (restart) begin
      aligned <= 0;
      for (int l = 0; l < LANES; l++) locked[l] = 0;
    end

    all_locked = 1;
    for (int l = 0; l < LANES; l++) begin
      nibble = word[4*l +: 4];
      for (int r = 0; r < 4; r++) begin
        history[l][r] = {history[l][r][59:0], rotate(previous[l], nibble, r)};
        if (!locked[l] && !restart && history[l][r] == 64'hF000_F000_F000_F000) begin
          locked[l] = 1;
          rotation[l] = r;
          phase[l] = int'((index - 3) % 4);
        end
      end
      previous[l] = nibble;
      for (int d = 3; d > 0; d--) delayed[l][d] = delayed[l][d-1];
      if (locked[l]) delayed[l][0] = history[l][rotation[l]][3:0];
      all_locked &= locked[l];
    end

    if (all_locked && !aligned && !restart) begin
      best = 4;
      for (int t = 0; t < 4; t++) begin
        worst = 0;
        for (int l = 0; l < LANES; l++)
          if ((t - phase[l] + 4) % 4 > worst) worst = (t - phase[l] + 4) % 4;
        if (worst < best) begin
          best = worst;
          target = t;
        end
      end
      for (int l = 0; l < LANES; l++) delay[l] = (target - phase[l] + 4) % 4;
      aligned <= 1;
      alignments <= alignments + 1;
    end

    for (int l = 0; l < LANES; l++) assembled[4*l +: 4] = delayed[l][delay[l]];
    aligned_word <= assembled;
    counter <= 2'((index - target) % 4);
  end

endmodule
