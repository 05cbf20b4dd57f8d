// Sample stream input and capture bank writes.
module peel_capture_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         capture_start,
  output logic         capturing,
  output logic [3:0]   bank_write,           // with the address, loads the bank port registers
  output logic [7:0]   bank_write_address,
  output logic [63:0]  bank_write_data       // loads with the bank port registers
);

  logic         storing;        // beats go to the banks
  logic         store_beat;
  logic         last_beat;
  logic [8:0]   beat_count;     // beats stored so far
  logic [8:0]   write_beat;     // the beat being written
  logic [127:0] beat_data;
  logic         first_half;     // the stored beat's low word goes out
  logic         second_half;    // and its high word
  logic         finishing;      // the last word is in the bank port registers

  logic         data_clk;       // beat and bank word registers

  // STREAM INPUT
  assign store_beat = s_axis_tvalid & s_axis_tready & storing;
  assign last_beat = beat_count == 9'd511;

  // The data registers have no reset and act only while a capture stores
  // beats, so their clock passes just the edges at which one of them loads.
  peel_clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((s_axis_tready & storing) | first_half | second_half),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The data register loads only while ready is high, so it still holds the
  // stored beat in the cycle after, when its high word is written.
  always_ff @(posedge data_clk) begin
    if (s_axis_tready & storing) begin
      beat_data <= s_axis_tdata;
    end
  end

  // CAPTURE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b1;
      storing <= 1'b0;
      capturing <= 1'b0;
      first_half <= 1'b0;
      second_half <= 1'b0;
      finishing <= 1'b0;
      beat_count <= '0;
    end else begin
      s_axis_tready <= ~store_beat;
      first_half <= store_beat;
      second_half <= first_half;
      finishing <= second_half & (write_beat == 9'd511);

      if (capture_start) begin
        storing <= 1'b1;
        capturing <= 1'b1;
      end else begin
        if (store_beat) begin
          beat_count <= beat_count + 9'd1;
        end
        if (store_beat & last_beat) begin
          storing <= 1'b0;
        end
        if (finishing) begin
          capturing <= 1'b0;
        end
      end
    end
  end

  // BANK WRITES
  always_ff @(posedge data_clk) begin
    if (store_beat) begin
      write_beat <= beat_count;
    end
  end

  // Beat n goes to bank n / 128, words 2 (n mod 128) and 2 (n mod 128) + 1.
  for (genvar b = 0; b < 4; b++) begin : bank
    assign bank_write[b] = (first_half | second_half) & (write_beat[8:7] == 2'(b));
  end

  assign bank_write_address = {write_beat[6:0], second_half};

  always_ff @(posedge data_clk) begin
    if (first_half) begin
      bank_write_data <= beat_data[63:0];
    end else if (second_half) begin
      bank_write_data <= beat_data[127:64];
    end
  end

endmodule
