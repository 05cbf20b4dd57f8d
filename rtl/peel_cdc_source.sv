// Request side of a four-phase handshake that hands a held word to another clock domain.
module peel_cdc_source #(
  parameter int WIDTH = 1,
  parameter bit GATED = 1'b0                // held register on a clock gate
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             far_reset,      // other domain in reset, synchronized here
  input  logic             send,           // a word is waiting
  input  logic [WIDTH-1:0] send_data,
  output logic             start,          // send_data goes into the held register at this edge
  output logic             request,        // to the other domain
  output logic [WIDTH-1:0] held_data,      // to the other domain
  input  logic             acknowledge     // from the other domain
);

  logic acknowledge_sync;

  peel_sync_bit u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // A new word starts only with request and acknowledge both low, so the
  // held register never changes while the other side may sample it.
  assign start = send & ~request & ~acknowledge_sync & ~far_reset & ~rst;

  // HELD WORD
  // The held register has no reset and loads only at start, which is also the
  // enable of its clock gate where it has one.
  logic held_clk;

  if (GATED) begin : gate
    peel_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (start),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );
  end else begin : free
    logic unused_scan;

    assign held_clk = clk;
    assign unused_scan = scan_en;
  end

  always_ff @(posedge held_clk) begin
    if (start) begin
      held_data <= send_data;
    end
  end

  // REQUEST
  always_ff @(posedge clk) begin
    if (rst | far_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

endmodule
