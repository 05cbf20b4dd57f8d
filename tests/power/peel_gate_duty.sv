// Counts the edges that each clock gate passes, for the power records.
module peel_gate_duty (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint edges = 0;
  longint passed = 0;

  always @(posedge clk) begin
    edges++;
    if (enable | test_enable) begin
      passed++;
    end
  end

  final begin
    $display("DUTY %m %0d of %0d edges, %0.4f", passed, edges, real'(passed) / real'(edges));
  end

endmodule

bind peel_clock_gate peel_gate_duty u_duty (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
