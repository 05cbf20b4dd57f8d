// Reset synchronizer of one clock domain, two plain flops on the reset pin.
module peel_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n,     // synchronized, active low
  output logic reset        // synchronized, active high
);

  logic first_stage;

  // The pin is sampled like data. Assertion is therefore also synchronous and
  // takes two edges, which the specified minimum reset length covers.
  always_ff @(posedge clk) begin
    first_stage <= reset_pin_n;
    reset_n <= first_stage;
  end

  assign reset = ~reset_n;

endmodule
