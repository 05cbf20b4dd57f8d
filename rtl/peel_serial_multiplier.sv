// Serial-parallel unsigned multiplier with a carry-save accumulator.
module peel_serial_multiplier #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             clear,           // empties the accumulator at this edge
  input  logic [WIDTH-1:0] multiplicand,
  input  logic             multiplier_bit,  // least significant bit first, then zeros
  output logic             product_bit      // product bit t in the cycle of multiplier bit t
);

  // The accumulator holds the pending upper product as sum plus carry, so a
  // cycle is one full adder deep. After the multiplier bits it drains within
  // WIDTH more cycles.
  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;
  logic [WIDTH-1:0] partial;
  logic [WIDTH-1:0] next_sum;
  logic [WIDTH-1:0] next_carry;

  assign partial = multiplicand & {WIDTH{multiplier_bit}};
  assign next_sum = sum ^ carry ^ partial;
  assign next_carry = (sum & carry) | (sum & partial) | (carry & partial);
  assign product_bit = next_sum[0];

  always_ff @(posedge clk) begin
    if (clear) begin
      sum <= '0;
      carry <= '0;
    end else begin
      sum <= {1'b0, next_sum[WIDTH-1:1]};
      carry <= next_carry;
    end
  end

endmodule
