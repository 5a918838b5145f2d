// Clause 22 PHY management interface with a few registers and checks of the station's MDC and MDIO timing.
`timescale 1ns / 1fs
module tb_mdio_phy #(
  parameter logic [4:0]  PHY_ADDRESS = 5'd1,
  parameter logic [15:0] PHY_ID1 = 16'h0000,
  parameter logic [15:0] PHY_ID2 = 16'h0C01,
  parameter realtime     OUTPUT_DELAY = 100.0    // MDC rising edge to PHY read data, 0 to 300 ns
) (
  input  logic mdc,
  inout  wire  mdio,
  input  logic station_oe                // station drives MDIO, tie low where it is not visible
);

  // Station timing (IEEE 802.3 clause 22, assumed at the PHY pins)
  localparam realtime MDC_MIN_PERIOD = 400.0;
  localparam realtime MDC_MIN_PULSE = 160.0;
  localparam realtime MDIO_SETUP = 10.0;
  localparam realtime MDIO_HOLD = 10.0;

  // REGISTERS
  logic [15:0] registers [32];
  int          reads = 0;
  int          writes = 0;
  int          frames_ignored = 0;         // frames for another PHY address
  logic [4:0]  last_write_register = '0;
  logic [15:0] last_write_data = '0;

  task automatic reset_registers();
    foreach (registers[i]) registers[i] = '0;
    registers[0] = 16'h1140;                 // autonegotiation on, full duplex, 1000 Mb/s
    registers[1] = 16'h796D;                 // link up, autonegotiation complete
    registers[2] = PHY_ID1;
    registers[3] = PHY_ID2;
    registers[4] = 16'h01E1;
    registers[9] = 16'h0300;
  endtask

  initial reset_registers();

  function automatic bit read_only(input logic [4:0] register);
    return register == 1 || register == 2 || register == 3 || register == 5 || register == 10;
  endfunction

  task automatic write_register(input logic [4:0] register, input logic [15:0] data);
    writes++;
    last_write_register = register;
    last_write_data = data;
    if (register == 0 && data[15]) reset_registers();
    else if (!read_only(register)) registers[register] = data;
  endtask

  function automatic void violation(input string text);
    $display("[%0.3f ns] MDIO PHY VIOLATION %s", $realtime, text);
    $fatal(1, "MDIO PHY: %s", text);
  endfunction

  // READ DATA DRIVER
  logic drive_enable = 0;
  logic drive_value = 1;
  bit   phy_window = 0;                    // from the turnaround of a read to its last data bit

  assign mdio = drive_enable ? drive_value : 1'bz;

  task automatic drive_after_edge(input bit enable, input logic value);
    fork
      begin
        #(OUTPUT_DELAY);
        drive_enable = enable;
        drive_value = value;
      end
    join_none
  endtask

  // TIMING
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime last_change = -1.0;

  always @(mdio) begin
    if (!phy_window && $realtime > 0.0) begin
      if (last_rise >= 0.0 && $realtime - last_rise < MDIO_HOLD)
        violation($sformatf("MDIO changed %0.3f ns after the rising MDC edge, hold %0.1f ns", $realtime - last_rise,
                            MDIO_HOLD));
      last_change = $realtime;
    end
    if (drive_enable && mdio !== drive_value)
      violation($sformatf("MDIO is %b while the PHY drives %b (station drives in the read data)", mdio, drive_value));
  end

  always @(posedge station_oe or posedge drive_enable)
    if (station_oe === 1'b1 && drive_enable)
      violation("station drives MDIO while the PHY drives read data");

  always @(negedge mdc) begin
    if (last_rise >= 0.0 && $realtime - last_rise < MDC_MIN_PULSE)
      violation($sformatf("MDC high for %0.3f ns, minimum %0.1f ns", $realtime - last_rise, MDC_MIN_PULSE));
    last_fall = $realtime;
  end

  // FRAME
  typedef enum int {IDLE, START, OPCODE, PHY_FIELD, REGISTER_FIELD, TURNAROUND, DATA} state_t;

  state_t      state = IDLE;
  int          ones = 0;
  int          bits = 0;
  bit          is_read = 0;
  logic [1:0]  opcode = '0;
  logic [4:0]  phy = '0;
  logic [4:0]  register = '0;
  logic [15:0] data = '0;
  logic [15:0] read_data = '0;
  bit          selected = 0;

  always @(posedge mdc) begin
    logic sample;
    if (last_rise >= 0.0 && $realtime - last_rise < MDC_MIN_PERIOD)
      violation($sformatf("MDC period %0.3f ns, minimum %0.1f ns", $realtime - last_rise, MDC_MIN_PERIOD));
    if (last_fall >= 0.0 && $realtime - last_fall < MDC_MIN_PULSE)
      violation($sformatf("MDC low for %0.3f ns, minimum %0.1f ns", $realtime - last_fall, MDC_MIN_PULSE));
    if (!phy_window && last_change >= 0.0 && $realtime - last_change < MDIO_SETUP)
      violation($sformatf("MDIO changed %0.3f ns before the rising MDC edge, setup %0.1f ns", $realtime - last_change,
                          MDIO_SETUP));
    last_rise = $realtime;
    sample = mdio !== 1'b0;                  // the pull-up reads as one

    case (state)
      IDLE:
        if (sample) begin
          ones++;
        end else begin
          if (ones < 32) violation($sformatf("MDIO frame started after %0d preamble ones, 32 needed", ones));
          state = START;
        end
      START: begin
        if (!sample) violation("MDIO start field is 00, not 01");
        state = OPCODE;
        bits = 0;
      end
      OPCODE: begin
        opcode = {opcode[0], sample};
        if (++bits == 2) begin
          if (opcode != 2'b10 && opcode != 2'b01) violation($sformatf("MDIO opcode %b", opcode));
          is_read = opcode == 2'b10;
          state = PHY_FIELD;
          bits = 0;
        end
      end
      PHY_FIELD: begin
        phy = {phy[3:0], sample};
        if (++bits == 5) begin
          state = REGISTER_FIELD;
          bits = 0;
        end
      end
      REGISTER_FIELD: begin
        register = {register[3:0], sample};
        if (++bits == 5) begin
          selected = phy == PHY_ADDRESS;
          if (!selected) frames_ignored++;
          state = TURNAROUND;
          bits = 0;
        end
      end
      TURNAROUND: begin
        bits++;
        if (is_read) begin
          if (bits == 1) begin
            if (!sample) violation("station drives MDIO low in the first turnaround bit of a read");
            if (selected) begin
              read_data = registers[register];
              reads++;
              phy_window = 1;
              drive_after_edge(1, 1'b0);
            end
          end else begin
            if (selected) drive_after_edge(1, read_data[15]);
            state = DATA;
            bits = 0;
          end
        end else begin
          if (sample != (bits == 1)) violation($sformatf("MDIO write turnaround bit %0d is %b", bits, sample));
          if (bits == 2) begin
            state = DATA;
            bits = 0;
          end
        end
      end
      DATA: begin
        data = {data[14:0], sample};
        bits++;
        if (is_read && selected) begin
          if (bits < 16) drive_after_edge(1, read_data[15 - bits]);
          else drive_after_edge(0, 1'b1);
        end
        if (bits == 16) begin
          if (!is_read && selected) write_register(register, data);
          state = IDLE;
          ones = 0;
          if (is_read && selected) begin
            fork
              begin
                #(OUTPUT_DELAY);
                phy_window = 0;
                last_change = -1.0;
              end
            join_none
          end
        end
      end
      default: state = IDLE;
    endcase
  end

endmodule
