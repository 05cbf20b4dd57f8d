// Linear-mode CORDIC divider, one iteration per cycle over sixteen cycles.
module peel_cordic_linear (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [17:0] in_x,
  input  logic [17:0] in_y,
  output logic        done,
  output logic [16:0] out_z             // Z(16), units of 2^-16
);

  logic        linear_clk;
  logic        busy;
  logic [3:0]  count;
  logic [17:0] remainder;
  logic [17:0] divisor;                 // X >>> i
  logic [15:0] digits;                  // one bit per iteration, 1 for a step up
  logic        up;

  peel_clock_gate u_linear_gate (
    .clk         (clk),
    .enable      (start || busy || done || rst),
    .test_enable (scan_en),
    .gated_clk   (linear_clk)
  );

  // CONTROL
  always_ff @(posedge linear_clk) begin
    if (rst) begin
      busy <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && count == 4'd15;
      if (start) begin
        busy <= 1'b1;
        count <= '0;
      end else if (busy) begin
        count <= count + 4'd1;
        if (count == 4'd15) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // ITERATION
  // The divisor register holds X >>> i, so no barrel shifter is needed.
  assign up = ~remainder[17];

  always_ff @(posedge linear_clk) begin
    if (start) begin
      remainder <= in_y;
      divisor <= in_x;
    end else if (busy) begin
      remainder <= remainder + (divisor ^ {18{up}}) + {17'd0, up};
      divisor <= $signed(divisor) >>> 1;
      digits <= {digits[14:0], up};
    end
  end

  // Z(16) is the sum of +-2^(15-i), which equals 2 * digits + 1 - 2^16.
  assign out_z = {~digits[15], digits[14:0], 1'b1};

endmodule
