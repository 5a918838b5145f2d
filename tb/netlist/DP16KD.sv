// Behavioral model of the ECP5 DP16KD block RAM in the modes that synth_ecp5 uses.
`timescale 1ns/1ps

module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0,
  parameter integer WID = 0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA,
  input  wire CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB,
  input  wire CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // CONFIGURATION
  // Only the widths 9, 18 and 36 are modeled, with 36 as the pseudo dual-port mode that
  // writes through port A and reads through port B. Anything else stops the simulation,
  // so that a netlist never runs on a guessed model.
  localparam bit WIDE = DATA_WIDTH_A == 36;
  localparam [64 * 320 - 1:0] INITVAL = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10, INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  function automatic bit width_ok(input integer width);
    return width == 9 || width == 18 || width == 36;
  endfunction

  function automatic [2:0] decode(input [39:0] text);
    return {text[16], text[8], text[0]};
  endfunction

  initial begin
    if (!width_ok(DATA_WIDTH_A) || !width_ok(DATA_WIDTH_B)
        || ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36)))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modeled", DATA_WIDTH_A, DATA_WIDTH_B);
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD %m: REGMODE %s, %s is not modeled", REGMODE_A, REGMODE_B);
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD %m: RESETMODE %s is not modeled", RESETMODE);
    if (INIT_DATA != "STATIC")
      $fatal(1, "DP16KD %m: INIT_DATA %s is not modeled", INIT_DATA);
  end

  // PINS
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [35:0] data_in_wide = {data_in_b, data_in_a};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire        clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  wire        select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire        select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);
  wire        reset_a = (RESETMODE == "ASYNC") && RSTA;
  wire        reset_b = (RESETMODE == "ASYNC") && RSTB;

  // STORAGE
  // Nine-bit bytes, two to an 18-bit word of the INITVAL layout. A 36-bit word w holds
  // 18-bit words 2w (port A pins) and 2w + 1 (port B pins).
  reg [8:0] memory [0:2047];

  initial
    for (int word = 0; word < 1024; word++)
      {memory[2 * word + 1], memory[2 * word]} = INITVAL[320 * (word / 16) + 20 * (word % 16) +: 18];

  function automatic integer first_byte(input integer width, input [13:0] address);
    case (width)
      36: return 4 * address[13:5];
      18: return 2 * address[13:4];
      default: return address[13:3];
    endcase
  endfunction

  function automatic integer byte_count(input integer width);
    return (width + 8) / 9;
  endfunction

  function automatic [35:0] read_word(input integer width, input [13:0] address);
    read_word = '0;
    for (int k = 0; k < byte_count(width); k++)
      read_word[9 * k +: 9] = memory[first_byte(width, address) + k];
  endfunction

  // In the 18- and 36-bit modes the low address bits are byte enables.
  function automatic bit byte_enabled(input integer width, input [13:0] address, input integer k);
    return width == 9 || address[k];
  endfunction

  // PORT A
  reg [35:0] latch_a = '0, output_a = '0;

  always @(posedge clock_a or posedge reset_a)
    if (reset_a || (RESETMODE == "SYNC" && RSTA)) begin
      latch_a <= '0;
      output_a <= '0;
    end else begin
      if (CEA && select_a) begin
        if (WEA) begin
          for (int k = 0; k < byte_count(DATA_WIDTH_A); k++)
            if (byte_enabled(DATA_WIDTH_A, address_a, k))
              memory[first_byte(DATA_WIDTH_A, address_a) + k] <= WIDE ? data_in_wide[9 * k +: 9]
                                                                      : data_in_a[9 * k +: 9];
          if (!WIDE && WRITEMODE_A == "READBEFOREWRITE")
            latch_a <= read_word(DATA_WIDTH_A, address_a);
          else if (!WIDE && WRITEMODE_A == "WRITETHROUGH")
            latch_a <= 36'(data_in_a);
        end else if (!WIDE) begin
          latch_a <= read_word(DATA_WIDTH_A, address_a);
        end
      end
      if (OCEA)
        output_a <= latch_a;
    end

  // PORT B
  reg [35:0] latch_b = '0, output_b = '0;

  always @(posedge clock_b or posedge reset_b)
    if (reset_b || (RESETMODE == "SYNC" && RSTB)) begin
      latch_b <= '0;
      output_b <= '0;
    end else begin
      if (CEB && select_b) begin
        if (WEB && !WIDE) begin
          for (int k = 0; k < byte_count(DATA_WIDTH_B); k++)
            if (byte_enabled(DATA_WIDTH_B, address_b, k))
              memory[first_byte(DATA_WIDTH_B, address_b) + k] <= data_in_b[9 * k +: 9];
          if (WRITEMODE_B == "READBEFOREWRITE")
            latch_b <= read_word(DATA_WIDTH_B, address_b);
          else if (WRITEMODE_B == "WRITETHROUGH")
            latch_b <= 36'(data_in_b);
        end else begin
          latch_b <= read_word(DATA_WIDTH_B, address_b);
        end
      end
      if (OCEB)
        output_b <= latch_b;
    end

  // OUTPUTS
  // The 36-bit mode reads out on both pin sets, low half on port A.
  wire [35:0] shown_a = (REGMODE_A == "OUTREG") ? output_a : latch_a;
  wire [35:0] shown_b = (REGMODE_B == "OUTREG") ? output_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? shown_b[17:0] : shown_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? shown_b[35:18] : shown_b[17:0];

endmodule
