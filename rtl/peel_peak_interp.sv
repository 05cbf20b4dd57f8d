// Peak pick among the interior fine bins and three-point interpolation.
module peel_peak_interp (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        magnitude_valid,  // bins 0 to 7 on consecutive cycles
  input  logic [16:0] magnitude,
  input  logic        side,
  output logic        done,
  output logic [20:0] offset,           // phi, units of 4 NCO steps
  output logic [16:0] weight,
  output logic        no_peak
);

  logic [2:0]  index;
  logic        interior;
  logic        better;
  logic        grab;
  logic        scanned;
  logic [16:0] previous;
  logic [16:0] lower;                   // a = M(p-1)
  logic [16:0] peak;                    // c = M(p)
  logic [16:0] upper;                   // e = M(p+1)
  logic [2:0]  peak_index;
  logic        measured;
  logic [18:0] twice_less_lower;
  logic [17:0] slope;                   // (e - a) >>> 1
  logic        curved;
  logic [18:0] curvature;               // D = 2c - a - e
  logic        linear_done;
  logic [16:0] fraction;
  logic [4:0]  bin_offset;

  logic        flat;                    // no interpolation, no peak
  logic        data_clk;

  // DATA CLOCK GATE
  // The data registers have no reset and load on a few edges of each
  // candidate, which are the enable of their clock.
  assign flat = curved && (curvature[18] || curvature == '0);

  peel_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (magnitude_valid || scanned || measured || linear_done || flat),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // PEAK PICK
  // The bins stream past once. A new maximum keeps the bin before it and
  // grabs the bin after it on the next cycle.
  assign interior = index != 3'd0 && index != 3'd7;
  assign better = index == 3'd1 || magnitude > peak;

  always_ff @(posedge clk) begin
    if (rst) begin
      index <= '0;
      grab <= 1'b0;
      scanned <= 1'b0;
    end else begin
      if (magnitude_valid) begin
        index <= index + 3'd1;
      end
      grab <= magnitude_valid && interior && better;
      scanned <= magnitude_valid && index == 3'd7;
    end
  end

  always_ff @(posedge data_clk) begin
    if (magnitude_valid) begin
      previous <= magnitude;
    end
    if (magnitude_valid && interior && better) begin
      lower <= previous;
      peak <= magnitude;
      peak_index <= index;
    end
    if (magnitude_valid && grab) begin
      upper <= magnitude;
    end
  end

  // CURVATURE
  always_ff @(posedge clk) begin
    if (rst) begin
      measured <= 1'b0;
      curved <= 1'b0;
    end else begin
      measured <= scanned;
      curved <= measured;
    end
  end

  always_ff @(posedge data_clk) begin
    if (scanned) begin
      twice_less_lower <= {1'b0, peak, 1'b0} - {2'b00, lower};
      slope <= 18'($signed({1'b0, upper} - {1'b0, lower}) >>> 1);
    end
    if (measured) begin
      curvature <= twice_less_lower - {2'b00, upper};
    end
  end

  // INTERPOLATION
  peel_cordic_linear u_linear (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .start   (curved && !curvature[18] && curvature != '0),
    .in_x    (curvature[18:1]),
    .in_y    (slope),
    .done    (linear_done),
    .out_z   (fraction)
  );

  // RESULT
  // o(p) = p - 5, or p - 2 with the side bit. The fraction carries its own
  // sign into the bits above 2^16.
  assign bin_offset = {2'b00, peak_index} - (side ? 5'd2 : 5'd5);

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= linear_done || flat;
    end
  end

  always_ff @(posedge data_clk) begin
    if (linear_done) begin
      offset <= {bin_offset + {5{fraction[16]}}, fraction[15:0]};
      weight <= peak;
      no_peak <= 1'b0;
    end else if (flat) begin
      offset <= '0;
      weight <= '0;
      no_peak <= 1'b1;
    end
  end

endmodule
