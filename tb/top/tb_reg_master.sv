// Register bus master on the management clock returned by the chip.
`timescale 1ns / 1fs
module tb_reg_master (
  input  logic        clk,
  output logic        req,
  output logic        write,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic        error,
  input  logic [31:0] rdata
);
  import tb_pkg::*;

  int timeout_cycles = 2000;              // raised where accesses cross the management port

  int accesses = 0;
  int error_acks = 0;
  int extra_acks = 0;
  bit busy = 0;

  initial begin
    req = 0;
    write = 0;
    addr = '0;
    wdata = '0;
  end

  // An acknowledge while no access is outstanding is a protocol error of the chip
  always @(posedge clk)
    if (ack === 1'b1 && !busy) begin
      extra_acks++;
      fail($sformatf("reg_ack without an access (address %h)", addr));
    end

  task automatic access(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] result, output bit failed, output bit timed_out);
    int cycles;
    @(posedge clk);
    busy = 1;
    req <= 1;
    write <= is_write;
    addr <= address;
    wdata <= data;
    cycles = 0;
    timed_out = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (ack !== 1'b1 && cycles < timeout_cycles);
    timed_out = ack !== 1'b1;
    failed = error === 1'b1;
    result = rdata;
    // The master's clock is the chip's clk_mgmt_out, one delta behind the chip's own flops,
    // so ack is seen at the edge that raises it and req falls in the ack cycle. The write
    // flag and data stay for the whole ack cycle, because the ALARM clear in the mgmt
    // domain samples them with ack.
    req <= 0;
    @(posedge clk);
    write <= 0;
    @(posedge clk);
    busy = 0;
    accesses++;
    if (failed) error_acks++;
    if (timed_out) fail($sformatf("register access to %h timed out", address));
  endtask

  // Accesses that must succeed
  task automatic read(input logic [11:0] address, output logic [31:0] result);
    bit failed, timed_out;
    access(0, address, '0, result, failed, timed_out);
    if (failed) fail($sformatf("register read of %h ended with reg_error", address));
    if (!timed_out && $isunknown(result)) fail($sformatf("register read of %h returned %h", address, result));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] result;
    bit failed, timed_out;
    access(1, address, data, result, failed, timed_out);
    if (failed) fail($sformatf("register write of %h ended with reg_error", address));
  endtask

endmodule
