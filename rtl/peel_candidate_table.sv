// Candidate table of 128 entries of 128 bits in two macros side by side, with registered read data.
module peel_candidate_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [6:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data      // loads at the second edge after the request
);

  logic        read_landing;          // the macros read at the last edge
  logic        gated_clk;
  logic [63:0] low_data;
  logic [63:0] high_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_landing <= 1'b0;
    end else begin
      read_landing <= enable & ~write;
    end
  end

  // CLOCK GATE
  peel_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable | read_landing | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // MACROS
  peel_buffer_ram u_low (
    .clk        (gated_clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (low_data)
  );

  peel_buffer_ram u_high (
    .clk        (gated_clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[127:64]),
    .read_data  (high_data)
  );

  // READ REGISTER
  always_ff @(posedge gated_clk) begin
    if (read_landing) begin
      read_data <= {high_data, low_data};
    end
  end

endmodule
