// Per-lane bit alignment and lane deskew of a geared LVDS link word.
//
// Reset: rst_n clears every lane lock and the deskew, and alignment starts again from the
// idle pattern. restart does the same without touching the input registers.
module fhc_link_align
  import fhc_link_pkg::*;
#(
  parameter int LANES = 11,
  localparam int WIDTH = 4 * LANES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] word_in,
  input  logic             restart,
  output logic [WIDTH-1:0] word_out,
  output logic [1:0]       position,   // idle counter of word_out, 0 where the idle is all ones
  output logic             aligned
);

  // INPUT AND ROTATION
  logic [WIDTH-1:0] word_q;
  logic [WIDTH-1:0] word_previous;
  logic [WIDTH-1:0] rotated;
  logic [WIDTH-1:0] tap1;
  logic [WIDTH-1:0] tap2;
  logic [WIDTH-1:0] tap3;
  logic [1:0]       rotation [LANES];

  // Rotation r starts the lane nibble r bits later in the serial stream, whose first bit is
  // the nibble MSB.
  always_ff @(posedge clk) begin
    word_q        <= word_in;
    word_previous <= word_q;
    for (int l = 0; l < LANES; l++) begin
      logic [6:0] pair;
      pair = {word_previous[4*l +: 4], word_q[4*l+1 +: 3]};
      case (rotation[l])
        2'd0:    rotated[4*l +: 4] <= pair[6:3];
        2'd1:    rotated[4*l +: 4] <= pair[5:2];
        2'd2:    rotated[4*l +: 4] <= pair[4:1];
        default: rotated[4*l +: 4] <= pair[3:0];
      endcase
    end
    tap1 <= rotated;
    tap2 <= tap1;
    tap3 <= tap2;
  end

  // LANE SEARCH
  logic [4:0]       good      [LANES];
  logic [1:0]       next_pos  [LANES];   // idle counter of the word now in rotated
  logic [LANES-1:0] settle;
  logic [LANES-1:0] locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      locked <= '0;
      for (int l = 0; l < LANES; l++) begin
        rotation[l] <= '0;
        good[l]     <= '0;
        next_pos[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic [3:0] nibble;
        nibble = rotated[4*l +: 4];
        next_pos[l] <= next_pos[l] + 1'b1;
        settle[l]   <= 1'b0;
        if (restart) begin
          locked[l] <= 1'b0;
          good[l]   <= '0;
        end else if (!locked[l] && !settle[l]) begin
          if (nibble == IDLE_FIRST) begin
            good[l]     <= (good[l] != 0 && next_pos[l] == 0) ? good[l] + 1'b1 : 5'd1;
            next_pos[l] <= 2'd1;
          end else if (nibble == 4'h0 && good[l] == 0) begin
            good[l] <= '0;
          end else if (nibble == 4'h0 && next_pos[l] != 0) begin
            good[l] <= good[l] + 1'b1;
            if (good[l] == 5'd15)
              locked[l] <= 1'b1;
          end else begin
            // The rotated register still holds one word of the old rotation, so that
            // word is skipped.
            good[l]     <= '0;
            rotation[l] <= rotation[l] + 1'b1;
            settle[l]   <= 1'b1;
          end
        end
      end
    end
  end

  // DESKEW
  // The common position is chosen over two pipeline stages. All lanes are locked and
  // advance together meanwhile, so the choice is applied two words later.
  logic [1:0] delay [LANES];
  logic       deskewed;
  logic [3:0] present;
  logic       choose;
  logic [1:0] target;
  logic       apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deskewed <= 1'b0;
      aligned  <= 1'b0;
      position <= '0;
      present  <= '0;
      choose   <= 1'b0;
      target   <= '0;
      apply    <= 1'b0;
      for (int l = 0; l < LANES; l++)
        delay[l] <= '0;
    end else begin
      present <= '0;
      for (int l = 0; l < LANES; l++)
        present[next_pos[l]] <= 1'b1;
      choose   <= &locked && !deskewed && !choose && !apply && !restart;
      target   <= deskew_target(present);
      apply    <= choose && !restart;
      position <= position + 1'b1;
      aligned  <= deskewed && !restart;
      if (restart) begin
        deskewed <= 1'b0;
      end else if (apply) begin
        deskewed <= 1'b1;
        position <= target + 2'd2;
        for (int l = 0; l < LANES; l++)
          delay[l] <= next_pos[l] - target - 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      case (delay[l])
        2'd0:    word_out[4*l +: 4] <= rotated[4*l +: 4];
        2'd1:    word_out[4*l +: 4] <= tap1[4*l +: 4];
        2'd2:    word_out[4*l +: 4] <= tap2[4*l +: 4];
        default: word_out[4*l +: 4] <= tap3[4*l +: 4];
      endcase
    end
  end

endmodule
