// Vectoring-mode CORDIC, sixteen iterations, eight vectors interleaved on one stage.
module peel_cordic_vector (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        load_valid,       // eight cycles in a row
  input  logic [17:0] load_x,
  input  logic [17:0] load_y,
  output logic        magnitude_valid,  // eight cycles in a row, in load order
  output logic [16:0] magnitude
);

  // The eight vectors circulate through eight registers: the shift register
  // and seven entries after the add. A vector meets the shifter every eight
  // cycles, so iteration i runs at counts 8i to 8i + 7 and the results reach
  // the first entry at counts 122 to 129.
  localparam logic [7:0] FIRST_RESULT = 8'd122;
  localparam logic [7:0] LAST_RESULT  = 8'd129;

  logic        vector_clk;
  logic        busy;
  logic [7:0]  count;
  logic [3:0]  shift;
  logic        flip;
  logic [17:0] start_x;
  logic [17:0] start_y;
  logic [17:0] shifted_x;
  logic [17:0] shifted_y;
  logic [17:0] stage_x;
  logic [17:0] stage_y;
  logic [17:0] stage_shifted_x;
  logic [17:0] stage_shifted_y;
  logic        below;
  logic [17:0] entry_x [0:6];
  logic [17:0] entry_y [0:6];

  peel_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (load_valid || busy || rst),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  // CONTROL
  always_ff @(posedge vector_clk) begin
    if (rst) begin
      busy <= 1'b0;
      count <= '0;
    end else if (busy && count == LAST_RESULT) begin
      busy <= 1'b0;
      count <= '0;
    end else if (load_valid || busy) begin
      busy <= 1'b1;
      count <= count + 8'd1;
    end
  end

  assign shift = count[6:3];
  assign magnitude_valid = busy && count >= FIRST_RESULT && count <= LAST_RESULT;
  assign magnitude = entry_x[0][16:0];

  // RIGHT HALF-PLANE
  assign flip = load_x[17];
  assign start_x = flip ? 18'd0 - load_x : load_x;
  assign start_y = flip ? 18'd0 - load_y : load_y;

  // SHIFT
  // A new vector needs no shift for iteration 0, so it enters behind the
  // shifter.
  assign shifted_x = $signed(entry_x[6]) >>> shift;
  assign shifted_y = $signed(entry_y[6]) >>> shift;

  always_ff @(posedge vector_clk) begin
    stage_x <= load_valid ? start_x : entry_x[6];
    stage_y <= load_valid ? start_y : entry_y[6];
    stage_shifted_x <= load_valid ? start_x : shifted_x;
    stage_shifted_y <= load_valid ? start_y : shifted_y;
  end

  // ADD
  assign below = stage_y[17];

  always_ff @(posedge vector_clk) begin
    entry_x[0] <= stage_x + (stage_shifted_y ^ {18{below}}) + {17'd0, below};
    entry_y[0] <= stage_y + (stage_shifted_x ^ {18{~below}}) + {17'd0, ~below};
    for (int k = 1; k <= 6; k++) begin
      entry_x[k] <= entry_x[k-1];
      entry_y[k] <= entry_y[k-1];
    end
  end

endmodule
