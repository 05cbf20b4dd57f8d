// Integrate-and-dump decimator of one mixer lane.
module peel_decimator (
  input  logic        clk,
  input  logic        hold_clk,         // passes the last edges
  input  logic [17:0] in_x,
  input  logic [17:0] in_y,
  input  logic        first,            // the input register holds a group's first sample
  input  logic        last,             // and its last
  output logic [22:0] hold_i,
  output logic [22:0] hold_q
);

  logic [17:0] sample_i;
  logic [17:0] sample_q;
  logic [22:0] sum_i;
  logic [22:0] sum_q;
  logic [22:0] extended_i;
  logic [22:0] extended_q;
  logic [22:0] total_i;
  logic [22:0] total_q;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    sample_i <= in_x;
    sample_q <= in_y;
  end

  // INTEGRATE AND DUMP
  // A group restarts by loading its first sample after the adder, which keeps
  // the select's fan-out off the carry path.
  assign extended_i = {{5{sample_i[17]}}, sample_i};
  assign extended_q = {{5{sample_q[17]}}, sample_q};
  assign total_i = sum_i + extended_i;
  assign total_q = sum_q + extended_q;

  always_ff @(posedge clk) begin
    sum_i <= first ? extended_i : total_i;
    sum_q <= first ? extended_q : total_q;
  end

  always_ff @(posedge hold_clk) begin
    if (last) begin
      hold_i <= total_i;
      hold_q <= total_q;
    end
  end

endmodule
