// Show-ahead FIFO on a 1R1W SRAM with a two-entry output buffer.
module fhc_core_fifo #(
  parameter int WIDTH = 98,
  parameter int DEPTH = 32,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             overflow
);

  logic [AW:0]      write_pointer, read_pointer;
  logic             read_inflight;
  logic [WIDTH-1:0] read_data;
  logic [WIDTH-1:0] out_data [2];
  logic [1:0]       out_count;
  logic             stored;
  logic             read_issue;
  logic             full;

  assign stored = write_pointer != read_pointer;
  assign full = (write_pointer - read_pointer) == (AW+1)'(DEPTH);
  assign read_issue = stored && (32'(out_count) + 32'(read_inflight) - 32'(pop && out_count != 2'd0)) < 2;
  assign overflow = push && full;

  fhc_sram_1r1w #(.WIDTH(WIDTH), .DEPTH(DEPTH)) ram (
    .clk          (clk),
    .write_enable (push && !full),
    .write_address(write_pointer[AW-1:0]),
    .write_data   (push_data),
    .read_enable  (read_issue),
    .read_address (read_pointer[AW-1:0]),
    .read_data    (read_data)
  );

  assign head_valid = out_count != 2'd0;
  assign head_data = out_data[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_inflight <= 1'b0;
      out_count <= '0;
    end else begin
      if (push && !full)
        write_pointer <= write_pointer + 1'b1;
      if (read_issue)
        read_pointer <= read_pointer + 1'b1;
      read_inflight <= read_issue;
      out_count <= out_count + 2'(read_inflight) - 2'(pop && out_count != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    logic popped;
    popped = pop && out_count != 2'd0;
    if (popped)
      out_data[0] <= out_data[1];
    if (read_inflight) begin
      if (out_count == 2'd0 || (out_count == 2'd1 && popped))
        out_data[0] <= read_data;
      else
        out_data[1] <= read_data;
    end
  end

endmodule
