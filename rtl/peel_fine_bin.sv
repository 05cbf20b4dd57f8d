// Fine-bin rotator and complex accumulators for the eight bins of one candidate.
module peel_fine_bin (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cand_start,
  input  logic        cand_buffer,
  input  logic        cand_side,
  input  logic [31:0] cand_word,
  output logic        zoom_read_enable,
  output logic        zoom_read_buffer,
  output logic [5:0]  zoom_read_address,
  // Only ZI(t) >>> 5 and ZQ(t) >>> 5 enter the rotator.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] zoom_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        bin_valid,        // eight cycles, bins 0 to 7
  output logic [17:0] bin_x,            // BI(j) >>> 7
  output logic [17:0] bin_y,            // BQ(j) >>> 7
  output logic        bin_side,
  output logic [31:0] bin_word
);

  // Cycle numbers count from the edge that takes cand_start. Zoom sample t
  // is read at 8t, held from 8t + 2, and bin j of it enters the rotator at
  // 8t + j + 2, so its rotation leaves at 8t + j + 19.
  localparam logic [9:0] FIRST_SUM   = 10'd19;
  localparam logic [9:0] FIRST_END   = 10'd26;
  localparam logic [9:0] LAST_SUM    = 10'd530;
  localparam logic [9:0] LAST_UNLOAD = 10'd538;

  logic        busy;
  logic [9:0]  position;
  logic        accumulate;
  logic        first;
  logic        unload;
  logic        candidate_buffer;
  logic        candidate_side;
  logic [31:0] candidate_word;
  logic        read_enable;
  logic [5:0]  read_address;
  logic        rotator_clk;
  logic        candidate_clk;           // candidate and read address registers
  logic [17:0] hold_x;
  logic [17:0] hold_y;
  logic [8:0]  phase;                   // top bits of the 18-bit rotator phase
  logic [8:0]  phase_base;
  logic [8:0]  phase_step;
  logic [5:0]  sample;
  logic [17:0] rotated_x;
  logic [17:0] rotated_y;

  // SLOT CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      position <= '0;
    end else if (cand_start) begin
      busy <= 1'b1;
      position <= '0;
    end else if (busy) begin
      position <= position + 10'd1;
      if (position == LAST_UNLOAD) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate <= 1'b0;
      first <= 1'b0;
      unload <= 1'b0;
    end else begin
      if (busy && position == FIRST_SUM - 10'd1) begin
        accumulate <= 1'b1;
        first <= 1'b1;
      end
      if (busy && position == FIRST_END) begin
        first <= 1'b0;
      end
      if (busy && position == LAST_SUM) begin
        accumulate <= 1'b0;
        unload <= 1'b1;
      end
      if (position == LAST_UNLOAD || cand_start) begin
        unload <= 1'b0;
      end
      if (cand_start) begin
        accumulate <= 1'b0;
        first <= 1'b0;
      end
    end
  end

  // CANDIDATE REGISTERS
  // They have no reset and load on cand_start and on the zoom reads alone.
  peel_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (cand_start || read_enable),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    if (cand_start) begin
      candidate_buffer <= cand_buffer;
      candidate_side <= cand_side;
      candidate_word <= cand_word;
    end
  end

  // ZOOM READS
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= cand_start || (busy && position[2:0] == 3'd7 && position < 10'd504);
    end
  end

  always_ff @(posedge candidate_clk) begin
    if (cand_start) begin
      read_address <= '0;
    end else if (read_enable) begin
      read_address <= read_address + 6'd1;
    end
  end

  assign zoom_read_enable = read_enable;
  assign zoom_read_buffer = candidate_buffer;
  assign zoom_read_address = read_address;

  // ROTATOR CLOCK
  peel_clock_gate u_rotator_gate (
    .clk         (clk),
    .enable      (busy || cand_start || rst),
    .test_enable (scan_en),
    .gated_clk   (rotator_clk)
  );

  // ROTATOR INPUTS
  always_ff @(posedge rotator_clk) begin
    if (busy && position[2:0] == 3'd1) begin
      hold_x <= zoom_read_data[22:5];
      hold_y <= zoom_read_data[54:37];
    end
  end

  // Bin j of sample t turns by -(o(j) * 512 * t), which is
  // (5 - 3b) * t - j * t in units of 2^9. The phase for the rotation that
  // enters at cycle c is written at cycle c - 1.
  assign phase_step = candidate_side ? 9'd2 : 9'd5;

  always_ff @(posedge rotator_clk) begin
    if (cand_start) begin
      phase <= '0;
      phase_base <= '0;
      sample <= '0;
    end else if (busy && position >= 10'd2) begin
      if (position[2:0] == 3'd1) begin
        phase <= phase_base + phase_step;
        phase_base <= phase_base + phase_step;
        sample <= sample + 6'd1;
      end else begin
        phase <= phase - {3'd0, sample};
      end
    end
  end

  peel_cordic_rotate u_rotator (
    .clk      (rotator_clk),
    .in_x     (hold_x),
    .in_y     (hold_y),
    .in_phase ({phase, 9'd0}),
    .out_x    (rotated_x),
    .out_y    (rotated_y)
  );

  // ACCUMULATORS
  // Eight entries circulate, one bin per cycle. The 24-bit add is split over
  // the first two entries, low half then high half, since an entry comes
  // back only every eight cycles.
  logic [11:0] low_x;
  logic [11:0] low_y;
  logic        carry_x;
  logic        carry_y;
  logic [11:0] old_high_x;
  logic [11:0] old_high_y;
  logic [11:0] new_high_x;
  logic [11:0] new_high_y;
  logic [23:0] ring_x [1:7];
  logic [23:0] ring_y [1:7];
  logic [23:0] previous_x;
  logic [23:0] previous_y;
  logic [17:0] addend_x;
  logic [17:0] addend_y;

  assign previous_x = first ? 24'd0 : ring_x[7];
  assign previous_y = first ? 24'd0 : ring_y[7];
  assign addend_x = accumulate ? rotated_x : 18'd0;
  assign addend_y = accumulate ? rotated_y : 18'd0;

  always_ff @(posedge rotator_clk) begin
    {carry_x, low_x} <= {1'b0, previous_x[11:0]} + {1'b0, addend_x[11:0]};
    {carry_y, low_y} <= {1'b0, previous_y[11:0]} + {1'b0, addend_y[11:0]};
    old_high_x <= previous_x[23:12];
    old_high_y <= previous_y[23:12];
    new_high_x <= {{6{addend_x[17]}}, addend_x[17:12]};
    new_high_y <= {{6{addend_y[17]}}, addend_y[17:12]};
    ring_x[1] <= {old_high_x + new_high_x + {11'd0, carry_x}, low_x};
    ring_y[1] <= {old_high_y + new_high_y + {11'd0, carry_y}, low_y};
    for (int k = 2; k <= 7; k++) begin
      ring_x[k] <= ring_x[k-1];
      ring_y[k] <= ring_y[k-1];
    end
  end

  // HAND-OVER
  // The finished bins pass the last entry at cycles 531 to 538, while
  // nothing is added, and go to the vectoring CORDIC one a cycle.
  assign bin_valid = unload;
  assign bin_x = {ring_x[7][23], ring_x[7][23:7]};
  assign bin_y = {ring_y[7][23], ring_y[7][23:7]};
  assign bin_side = candidate_side;
  assign bin_word = candidate_word;

endmodule
