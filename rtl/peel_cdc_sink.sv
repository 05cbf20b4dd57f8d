// Acknowledge side of a four-phase handshake from another clock domain.
module peel_cdc_sink (
  input  logic clk,
  input  logic rst,
  input  logic far_reset,      // other domain in reset, synchronized here
  input  logic request,        // from the other domain
  output logic take,           // the held word is stable: load it at this edge
  output logic acknowledge     // to the other domain
);

  logic request_sync;
  logic armed;                 // request seen low since this side's reset

  peel_sync_bit u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign take = armed & request_sync & ~acknowledge & ~far_reset & ~rst;

  // After its own reset the sink waits for the request to be seen low, so a
  // request that the other side abandons on seeing this reset is never taken.
  // The other side's reset only holds the sink off. Disarming on it as well
  // would deadlock, because the source may raise its next request before the
  // end of its reset has crossed to this side.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (~request_sync) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | far_reset) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (~request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
