// Link transmitter for the testbench: idle words with a test word every 32 words.
`timescale 1ns/1ps

// Bit 4l+3 of a word leaves first on lane l, and the forwarded clock rises with it. Every
// word sent is kept in sent[] with its index, so a checker can find it again behind the
// gearing.
module tb_link_driver #(
  parameter int  LANES = 11,
  parameter real WORD_NS = 6.6667,
  parameter int  DEPTH = 4096
) (
  input  logic             enable,
  output logic             clk_pin = 1'b0,
  output logic [LANES-1:0] data_pin = '0
);

  localparam int WORD = 4 * LANES;

  logic [WORD-1:0] sent [DEPTH];
  int   sent_count = 0;
  logic [1:0] idle_count = '0;
  logic [63:0] lfsr = 64'h0123_4567_89ab_cdef;

  function automatic logic [63:0] lfsr_step(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    for (int step = 0; step < 64; step++)
      value = {value[62:0], value[63] ^ value[62] ^ value[60] ^ value[59]};
    return value;
  endfunction

  always begin
    logic [WORD-1:0] word;
    if (!enable) begin
      clk_pin = 1'b0;
      data_pin = '0;
      @(posedge enable);
    end

    // Word choice
    if (sent_count % 32 == 20) begin
      lfsr = lfsr_step(lfsr);
      word = WORD'(lfsr);
    end else begin
      word = idle_count == 0 ? '1 : '0;
    end
    idle_count++;
    sent[sent_count % DEPTH] = word;
    sent_count++;

    // Four bits per lane
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      for (int lane = 0; lane < LANES; lane++)
        data_pin[lane] = word[4*lane + 3 - bit_index];
      clk_pin = !bit_index[0];
      #(WORD_NS / 4.0);
    end
  end

endmodule
