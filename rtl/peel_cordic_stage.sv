// One rotation-mode CORDIC iteration and its register.
module peel_cordic_stage #(
  parameter int          SHIFT = 0,
  parameter logic [17:0] ANGLE = 18'd32768
) (
  input  logic        clk,
  input  logic [17:0] in_x,
  input  logic [17:0] in_y,
  input  logic [17:0] in_z,
  output logic [17:0] out_x,
  output logic [17:0] out_y,
  output logic [17:0] out_z
);

  logic        positive;   // z >= 0, turn counter-clockwise
  logic [17:0] x_shifted;
  logic [17:0] y_shifted;

  // The direction is the sign bit of the previous register, with no logic in
  // front of its 54 loads, so that synthesis only has to buffer the fan-out.
  assign positive = ~in_z[17];
  assign x_shifted = $signed(in_x) >>> SHIFT;
  assign y_shifted = $signed(in_y) >>> SHIFT;

  // ONE ADD OR SUBTRACT PER COMPONENT
  always_ff @(posedge clk) begin
    out_x <= in_x + (y_shifted ^ {18{positive}}) + {17'd0, positive};
    out_y <= in_y + (x_shifted ^ {18{~positive}}) + {17'd0, ~positive};
    out_z <= in_z + (ANGLE ^ {18{positive}}) + {17'd0, positive};
  end

endmodule
