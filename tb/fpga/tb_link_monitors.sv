// Testbench link monitors: a receive lane driver with its chip-side capture, a transmit pin capture, a clock meter.
`timescale 1ns/1ps

// Drives the RX pins and records the chip word behind the gearing. A word is taken on the
// falling word clock edge, half a period away from every gearing and chip edge.
module tb_rx_link #(
  parameter int  LANES = 11,
  parameter real WORD_NS = 6.668,
  parameter int  DEPTH = 4096
) (
  input  logic               enable,
  output logic               clk_pin,
  output logic [LANES-1:0]   data_pin,
  input  logic               word_clk,
  input  logic [4*LANES-1:0] word,
  input  logic               record
);

  localparam int WORD = 4 * LANES;

  tb_link_driver #(
    .LANES(LANES), .WORD_NS(WORD_NS), .DEPTH(DEPTH)
  ) driver (
    .enable(enable), .clk_pin(clk_pin), .data_pin(data_pin)
  );

  logic [WORD-1:0] received [DEPTH];
  int received_count = 0;
  int offset_found = 0;                   // last fitting offset of fitting_offsets()
  int sent_base = 0;                      // first sent word when recording started

  always @(posedge record) begin
    received_count = 0;
    sent_base = driver.sent_count;
  end

  always @(negedge word_clk)
    if (record) begin
      received[received_count % DEPTH] = word;
      received_count++;
    end

  function automatic logic received_bit(input int lane, input int index);
    return received[(index / 4) % DEPTH][4*lane + 3 - index % 4];
  endfunction

  function automatic logic sent_bit(input int lane, input int index);
    return driver.sent[(index / 4) % DEPTH][4*lane + 3 - index % 4];
  endfunction

  // Bit offsets from -128 to 32 at which every lane's received stream is the sent stream
  function automatic int fitting_offsets(input int first_word, input int words);
    int count;
    bit fits;
    count = 0;
    offset_found = 0;
    for (int offset = -128; offset <= 32; offset++) begin
      fits = 1'b1;
      for (int index = 4 * first_word; index < 4 * (first_word + words) && fits; index++)
        for (int lane = 0; lane < LANES; lane++)
          if (received_bit(lane, index) !== sent_bit(lane, 4 * sent_base + index + offset))
            fits = 1'b0;
      if (fits) begin
        count++;
        offset_found = offset;
      end
    end
    return count;
  endfunction

endmodule

// Records the TX pins half a bit after every forwarded clock edge, the chip word on the
// falling word clock edge, and any data edge that is not on a forwarded clock edge.
module tb_tx_link #(
  parameter int LANES = 11,
  parameter int DEPTH = 4096
) (
  input  logic               clk_pin,
  input  logic [LANES-1:0]   data_pin,
  input  logic               word_clk,
  input  logic [4*LANES-1:0] word,
  input  logic               record
);

  localparam int WORD = 4 * LANES;

  logic [LANES-1:0] pin_bits [4*DEPTH];
  logic [WORD-1:0]  words [DEPTH];
  int pin_count = 0;
  int word_count = 0;
  int misaligned = 0;
  int offset_found = 0;                   // last fitting offset of fitting_offsets()
  realtime clock_edge = 0.0;

  always @(posedge record) begin
    pin_count = 0;
    word_count = 0;
    misaligned = 0;
  end

  always @(clk_pin) begin
    clock_edge = $realtime;
    if (record) begin
      #(0.833);
      pin_bits[pin_count % (4 * DEPTH)] = data_pin;
      pin_count++;
    end
  end

  always @(negedge word_clk)
    if (record) begin
      words[word_count % DEPTH] = word;
      word_count++;
    end

  always @(data_pin)
    if (record) begin
      #(0.001);
      if ($realtime - 0.001 - clock_edge > 0.0005 || $realtime - 0.001 - clock_edge < -0.0005)
        misaligned++;
    end

  function automatic logic word_bit(input int lane, input int index);
    return words[(index / 4) % DEPTH][4*lane + 3 - index % 4];
  endfunction

  // Bit offsets from -64 to 64 at which every lane's pin stream is the chip word stream
  function automatic int fitting_offsets(input int first_bit, input int bits);
    int count;
    bit fits;
    count = 0;
    offset_found = 0;
    for (int offset = -64; offset <= 64; offset++) begin
      fits = 1'b1;
      for (int index = first_bit; index < first_bit + bits && fits; index++)
        for (int lane = 0; lane < LANES; lane++)
          if (index + offset < 0 || pin_bits[index % (4 * DEPTH)][lane] !== word_bit(lane, index + offset))
            fits = 1'b0;
      if (fits) begin
        count++;
        offset_found = offset;
      end
    end
    return count;
  endfunction

  // Chip words from first on that break the F,0,0,0 idle sequence
  function automatic int idle_faults(input int first, input int count);
    int faults, phase;
    faults = 0;
    phase = -1;
    for (int index = first; index < first + 4; index++)
      if (phase < 0 && words[index % DEPTH] === '1)
        phase = index % 4;
    if (phase < 0)
      return count;
    for (int index = first; index < first + count; index++)
      if (words[index % DEPTH] !== ((index % 4 == phase) ? {WORD{1'b1}} : {WORD{1'b0}})) begin
        if (faults < 4)
          $display("     %m: word %0d is %h", index, words[index % DEPTH]);
        faults++;
      end
    return faults;
  endfunction

endmodule

// Rising edge count and mean period while enabled, and the time of the last rising edge.
module tb_clock_meter (
  input logic clk,
  input logic enable
);

  realtime first = 0.0;
  realtime last = 0.0;
  realtime last_rise = -1.0;
  int count = 0;

  always @(posedge enable) count = 0;

  always @(posedge clk) begin
    last_rise = $realtime;
    if (enable) begin
      if (count == 0)
        first = $realtime;
      last = $realtime;
      count++;
    end
  end

  function automatic real period_ns();
    return count > 1 ? (last - first) / (count - 1) : 0.0;
  endfunction

endmodule
