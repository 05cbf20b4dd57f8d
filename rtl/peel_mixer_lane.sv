// Mixer lane: NCO, rotation CORDIC and decimator on a gated clock.
module peel_mixer_lane #(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cand_start,
  input  logic [31:0] cand_word,
  input  logic [31:0] sample,          // from the read register, Q in 31:16
  output logic        zoom_write,      // this lane's turn at the zoom buffer
  output logic [22:0] zoom_i,
  output logic [22:0] zoom_q
);

  localparam int SHARE = 2048 / LANES;

  // The decimator flags load one edge ahead of the sum, from the count of the
  // cycle before, so sample j of the share is flagged at count j + 19.
  localparam int FIRST_COUNT = 19;
  localparam int LAST_COUNT = FIRST_COUNT + SHARE - 1;
  localparam int DONE_COUNT = LAST_COUNT + 2 + LANE;
  localparam int SLOTS = LANE + 1;

  logic        lane_clk;
  logic        busy;
  logic [10:0] count;           // cycles since cand_start
  logic        first;
  logic        last;
  logic [SLOTS-1:0] slot;       // dump, delayed to the lane's write turn
  logic [17:0] phase;
  logic [17:0] mixed_x;
  logic [17:0] mixed_y;

  // CLOCK GATE
  peel_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | cand_start | busy),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // The candidate word and the dumped sums load on a few edges of the lane's
  // work, so they take a gate of their own off the free clock.
  logic        hold_clk;

  peel_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (cand_start | last),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // SLOT CONTROL
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      busy <= 1'b0;
      count <= '0;
      first <= 1'b0;
      last <= 1'b0;
      slot <= '0;
    end else begin
      if (cand_start) begin
        busy <= 1'b1;
        count <= '0;
      end else begin
        if (count == 11'(DONE_COUNT)) begin
          busy <= 1'b0;
        end
        count <= count + 11'd1;
      end
      first <= (count[4:0] == 5'(FIRST_COUNT)) & (count <= 11'(LAST_COUNT));
      last <= (count[4:0] == 5'(FIRST_COUNT + 31)) & (count >= 11'(FIRST_COUNT + 31)) & (count <= 11'(LAST_COUNT));
      slot <= SLOTS'({slot, last});
    end
  end

  assign zoom_write = slot[LANE];

  // DATAPATH
  peel_nco #(
    .LANES (LANES),
    .LANE  (LANE)
  ) u_nco (
    .clk        (lane_clk),
    .word_clk   (hold_clk),
    .cand_start (cand_start),
    .cand_word  (cand_word),
    .phase      (phase)
  );

  peel_cordic_rotate u_cordic (
    .clk      (lane_clk),
    .in_x     ({{2{sample[15]}}, sample[15:0]}),
    .in_y     ({{2{sample[31]}}, sample[31:16]}),
    .in_phase (phase),
    .out_x    (mixed_x),
    .out_y    (mixed_y)
  );

  peel_decimator u_decimator (
    .clk      (lane_clk),
    .hold_clk (hold_clk),
    .in_x     (mixed_x),
    .in_y     (mixed_y),
    .first    (first),
    .last     (last),
    .hold_i   (zoom_i),
    .hold_q   (zoom_q)
  );

endmodule
