// Golomb-Rice code of one mapped residual, right-aligned, with the escape form.
module fhc_comp_rice
  import fhc_pkg::*;
(
  input  logic [15:0] mapped,
  input  logic [3:0]  parameter_k,
  output logic [27:0] code,
  output logic [4:0]  length
);

  localparam int ESCAPE_LENGTH = RICE_ESCAPE_ONES + RICE_ESCAPE_BITS;

  logic [15:0] quotient;
  logic        escape;
  logic [4:0]  ones_end;     // first bit above the unary run

  assign quotient = mapped >> parameter_k;
  assign escape   = (quotient >= 16'(RICE_ESCAPE_ONES));
  assign ones_end = 5'(quotient[3:0]) + 5'(parameter_k) + 5'd1;

  always_comb begin
    if (escape) begin
      code   = {{RICE_ESCAPE_ONES{1'b1}}, mapped};
      length = 5'(ESCAPE_LENGTH);
    end else begin
      for (int i = 0; i < 28; i++)
        code[i] = (i < int'(parameter_k)) ? mapped[i % 16]
                : (i > int'(parameter_k)) && (i < int'(ones_end));
      length = ones_end;
    end
  end

endmodule
