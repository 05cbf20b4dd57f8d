// Carrier-offset resolver of the band scanner, top level.
module peel_cfo #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // SAMPLE STREAM
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // COARSE PEAKS
  input  logic [31:0]  peak_data,
  input  logic         peak_valid,
  output logic         peak_ready,

  // CANDIDATE RESULTS
  output logic [95:0]  cand_data,
  output logic         cand_valid,
  input  logic         cand_ready,

  // RETUNE WORD
  output logic [31:0]  retune_word,
  output logic         retune_valid,
  input  logic         retune_ready,

  // REGISTER RING
  input  logic [47:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [47:0]  ring_out_data,
  output logic         ring_out_valid,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
