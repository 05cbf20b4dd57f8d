// Rotation-mode CORDIC with quadrant pre-rotation, seventeen register stages.
module peel_cordic_rotate (
  input  logic        clk,
  input  logic [17:0] in_x,
  input  logic [17:0] in_y,
  input  logic [17:0] in_phase,   // 2^18 units a turn
  output logic [17:0] out_x,
  output logic [17:0] out_y
);

  // atan(2^-i) in phase units, entry i at bits 18i+17:18i
  localparam logic [287:0] ANGLE = {
    18'd1, 18'd3, 18'd5, 18'd10, 18'd20, 18'd41, 18'd81, 18'd163,
    18'd326, 18'd652, 18'd1303, 18'd2604, 18'd5188, 18'd10221, 18'd19344, 18'd32768
  };

  logic [1:0]  quadrant;
  logic        swap;
  logic        negate_x;
  logic        negate_y;
  logic [17:0] source_x;
  logic [17:0] source_y;
  logic [17:0] quadrant_x;
  logic [17:0] quadrant_y;
  logic [17:0] quadrant_z;
  logic [16:0][17:0] x;
  logic [16:0][17:0] y;
  // The phase after the last iteration has no reader, and synthesis removes
  // its register.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0][17:0] z;
  /* verilator lint_on UNUSEDSIGNAL */

  // QUADRANT PRE-ROTATION
  // q = (z + 2^15) >> 16 over the top bits, and the remaining phase is the
  // low 16 bits taken as signed, which lies in [-2^15, 2^15).
  assign quadrant = in_phase[17:16] + {1'b0, in_phase[15]};
  assign swap = quadrant[0];
  assign negate_x = quadrant[1] ^ quadrant[0];
  assign negate_y = quadrant[1];
  assign source_x = swap ? in_y : in_x;
  assign source_y = swap ? in_x : in_y;

  always_ff @(posedge clk) begin
    quadrant_x <= (source_x ^ {18{negate_x}}) + {17'd0, negate_x};
    quadrant_y <= (source_y ^ {18{negate_y}}) + {17'd0, negate_y};
    quadrant_z <= {{2{in_phase[15]}}, in_phase[15:0]};
  end

  assign x[0] = quadrant_x;
  assign y[0] = quadrant_y;
  assign z[0] = quadrant_z;

  // ITERATIONS
  for (genvar i = 0; i < 16; i++) begin : iteration
    peel_cordic_stage #(
      .SHIFT (i),
      .ANGLE (ANGLE[18*i +: 18])
    ) u_stage (
      .clk   (clk),
      .in_x  (x[i]),
      .in_y  (y[i]),
      .in_z  (z[i]),
      .out_x (x[i+1]),
      .out_y (y[i+1]),
      .out_z (z[i+1])
    );
  end

  assign out_x = x[16];
  assign out_y = y[16];

endmodule
