// Phase accumulator of one mixer lane.
module peel_nco #(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        word_clk,         // passes the cand_start edges
  input  logic        cand_start,
  input  logic [31:0] cand_word,
  output logic [17:0] phase            // -(acc >> 14), one sample a cycle
);

  // Lane LANE starts LANE * 2048 / LANES samples into the capture.
  localparam logic [31:0] START = 32'(LANE * (2048 / LANES));

  logic [31:0] word;
  logic        loading;
  logic [31:0] accumulator;

  always_ff @(posedge word_clk) begin
    if (cand_start) begin
      word <= cand_word;
    end
  end

  always_ff @(posedge clk) begin
    loading <= cand_start;
  end

  // The start value is a constant multiple of W with at most two bits set,
  // so it is one shift and add.
  always_ff @(posedge clk) begin
    if (loading) begin
      accumulator <= word * START;
    end else begin
      accumulator <= accumulator + word;
    end
  end

  always_ff @(posedge clk) begin
    phase <= 18'd0 - accumulator[31:14];
  end

endmodule
