// Weighted regression sums, pass-end solve and second-pass NCO correction.
module peel_regression (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sample_valid,     // one pulse per candidate
  input  logic [16:0] sample_weight,    // w
  input  logic [21:0] sample_x,         // x = f >>> 10
  input  logic [29:0] sample_y,         // y = r
  input  logic        pass_start,
  input  logic        solve_start,
  output logic        solve_done,
  output logic [29:0] fit_slope,
  output logic [31:0] fit_offset,
  output logic        fit_no_fit,
  output logic        fit_offset_only,
  input  logic        correct_start,
  input  logic [31:0] correct_frequency,
  input  logic [29:0] correct_residual,
  output logic        correct_done,
  output logic [31:0] correct_word
);

  // Every product runs least significant bit first from one serial
  // multiplier into a one-bit adder while its sum register turns once.
  // Magnitudes are multiplied, and the sign is applied by adding or
  // subtracting the product. A waiting correction goes first at the next job
  // boundary, so it waits for one job of at most 77 cycles.
  localparam logic [2:0] JOB_NONE    = 3'd0;
  localparam logic [2:0] JOB_WEIGHT  = 3'd1;  // S0 += w, as w times 1
  localparam logic [2:0] JOB_X       = 3'd2;  // S1 += w x, w |x| kept for the next two
  localparam logic [2:0] JOB_XX      = 3'd3;  // S2 += (w |x|) |x|
  localparam logic [2:0] JOB_Y       = 3'd4;  // T0 += w y
  localparam logic [2:0] JOB_XY      = 3'd5;  // T1 += (w |x|) |y|
  localparam logic [2:0] JOB_CORRECT = 3'd6;

  // The correction product |A| |x1| has 51 bits. c takes product bits 30
  // to 61, and the word bits appear at counts 31 to 62.
  localparam logic [6:0] CORRECT_LAST = 7'd62;

  logic        regression_clk;
  logic        busy;
  logic [2:0]  job;
  logic [2:0]  chosen;
  logic [2:0]  sample_next;
  logic        correct_pending;
  logic        solve_pending;
  logic        solver_start;
  logic        solver_busy;
  logic        dispatch;
  logic [6:0]  count;
  logic [6:0]  job_last;

  logic [16:0] weight;
  logic [21:0] x;
  logic [29:0] y;
  logic [31:0] frequency;               // f1, then f1 - r1 + B
  logic [29:0] residual;                // r1

  logic [38:0] multiplicand;
  logic [38:0] product_register;        // w |x|
  logic [29:0] stream;                  // multiplier, shifted out low bit first
  logic        negate_stream;
  logic        stream_seen;
  logic        multiplier_bit;
  logic        product_bit;
  logic        extended_bit;
  logic        extended_carry;
  logic        extended_carry_next;
  logic        product_delayed;         // product bit count - 1
  logic        subtract;
  logic        term_bit;
  logic        sum_bit;
  logic        sum_carry;
  logic        sum_carry_next;
  logic        chosen_subtract;
  logic [29:0] chosen_stream;
  logic        chosen_negate;

  logic [23:0] sum_weight;              // S0
  logic [45:0] sum_x;                   // S1
  logic [67:0] sum_xx;                  // S2
  logic [53:0] sum_y;                   // T0
  logic [75:0] sum_xy;                  // T1
  logic        sum_low;

  logic        slope_negative;
  logic        product_negative;
  logic        product_seen;
  logic        signed_bit;
  logic        offset_bit;
  logic        base_partial;
  logic        base_bit;
  logic        base_carry_partial;
  logic        base_carry;
  logic        base_carry_partial_next;
  logic        base_carry_next;
  logic        word_bit;
  logic        word_carry;
  logic        word_carry_next;

  peel_clock_gate u_regression_gate (
    .clk         (clk),
    .enable      (sample_valid || pass_start || solve_start || correct_start || busy || rst),
    .test_enable (scan_en),
    .gated_clk   (regression_clk)
  );

  assign busy = job != JOB_NONE || sample_next != JOB_NONE || correct_pending || solve_pending
              || solver_busy || solve_done || correct_done;

  // JOB DISPATCH
  // A solve waits until the last candidate's sums are in, and nothing else
  // starts while it runs.
  always_comb begin
    chosen = JOB_NONE;
    if (correct_pending) begin
      chosen = JOB_CORRECT;
    end else if (sample_next != JOB_NONE) begin
      chosen = sample_next;
    end
  end

  assign dispatch = job == JOB_NONE && !solver_busy && chosen != JOB_NONE;
  assign solver_start = job == JOB_NONE && !solver_busy && chosen == JOB_NONE && solve_pending;

  always_ff @(posedge regression_clk) begin
    if (rst) begin
      job <= JOB_NONE;
      sample_next <= JOB_NONE;
      correct_pending <= 1'b0;
      solve_pending <= 1'b0;
      count <= '0;
      correct_done <= 1'b0;
    end else begin
      correct_done <= job == JOB_CORRECT && count == CORRECT_LAST;
      count <= count + 7'd1;
      if (job != JOB_NONE && count == job_last) begin
        job <= JOB_NONE;
      end
      if (dispatch) begin
        job <= chosen;
        count <= '0;
        if (chosen == JOB_CORRECT) begin
          correct_pending <= 1'b0;
        end else begin
          sample_next <= chosen == JOB_XY ? JOB_NONE : chosen + 3'd1;
        end
      end
      if (sample_valid) begin
        sample_next <= JOB_WEIGHT;
      end
      if (correct_start) begin
        correct_pending <= 1'b1;
      end
      if (solver_start) begin
        solve_pending <= 1'b0;
      end
      if (solve_start) begin
        solve_pending <= 1'b1;
      end
    end
  end

  always_comb begin
    case (job)
      JOB_WEIGHT: job_last = 7'd24;
      JOB_X:      job_last = 7'd46;
      JOB_XX:     job_last = 7'd68;
      JOB_Y:      job_last = 7'd54;
      JOB_XY:     job_last = 7'd76;
      default:    job_last = CORRECT_LAST;
    endcase
  end

  // OPERANDS
  always_ff @(posedge regression_clk) begin
    if (sample_valid) begin
      weight <= sample_weight;
      x <= sample_x;
      y <= sample_y;
    end
  end

  always_comb begin
    case (chosen)
      JOB_WEIGHT: begin
        chosen_stream = 30'd1;
        chosen_negate = 1'b0;
        chosen_subtract = 1'b0;
      end
      JOB_X: begin
        chosen_stream = {{8{x[21]}}, x};
        chosen_negate = x[21];
        chosen_subtract = x[21];
      end
      JOB_XX: begin
        chosen_stream = {{8{x[21]}}, x};
        chosen_negate = x[21];
        chosen_subtract = 1'b0;
      end
      JOB_Y: begin
        chosen_stream = y;
        chosen_negate = y[29];
        chosen_subtract = y[29];
      end
      JOB_XY: begin
        chosen_stream = y;
        chosen_negate = y[29];
        chosen_subtract = x[21] ^ y[29];
      end
      default: begin
        chosen_stream = {{8{frequency[31]}}, frequency[31:10]};
        chosen_negate = frequency[31];
        chosen_subtract = 1'b0;
      end
    endcase
  end

  // The slope is kept as A = q or ~q with q = |A| or |A| - 1, so the
  // correction multiplies by q and adds |x1| once more for a negative A.
  assign slope_negative = fit_slope[29];

  always_comb begin
    case (job)
      JOB_XX, JOB_XY: multiplicand = product_register;
      JOB_CORRECT:    multiplicand = {10'd0, fit_slope[28:0] ^ {29{slope_negative}}};
      default:        multiplicand = {22'd0, weight};
    endcase
  end

  // MULTIPLIER
  // Two's complement negation of the stream: bits pass unchanged up to the
  // first one and inverted after it.
  assign multiplier_bit = stream[0] ^ (negate_stream && stream_seen);

  always_ff @(posedge regression_clk) begin
    if (dispatch) begin
      stream <= chosen_stream;
      negate_stream <= chosen_negate;
      stream_seen <= 1'b0;
      subtract <= chosen_subtract;
    end else begin
      stream <= {stream[29], stream[29:1]};
      stream_seen <= stream_seen || stream[0];
    end
  end

  peel_serial_multiplier #(
    .WIDTH (39)
  ) u_multiplier (
    .clk            (regression_clk),
    .clear          (dispatch),
    .multiplicand   (multiplicand),
    .multiplier_bit (multiplier_bit),
    .product_bit    (product_bit)
  );

  assign {extended_carry_next, extended_bit} = {1'b0, product_bit}
                                             + {1'b0, job == JOB_CORRECT && slope_negative && multiplier_bit}
                                             + {1'b0, extended_carry};

  always_ff @(posedge regression_clk) begin
    if (dispatch) begin
      extended_carry <= 1'b0;
    end else begin
      extended_carry <= extended_carry_next;
    end
    product_delayed <= extended_bit;
  end

  always_ff @(posedge regression_clk) begin
    if (job == JOB_X && count >= 7'd1 && count <= 7'd39) begin
      product_register <= {product_delayed, product_register[38:1]};
    end
  end

  // SUMS
  // Product bit t - 1 meets sum bit t - 1 at count t, for t = 1 to the
  // sum's width, and the sum turns once.
  always_comb begin
    case (job)
      JOB_WEIGHT: sum_low = sum_weight[0];
      JOB_X:      sum_low = sum_x[0];
      JOB_XX:     sum_low = sum_xx[0];
      JOB_Y:      sum_low = sum_y[0];
      default:    sum_low = sum_xy[0];
    endcase
  end

  assign term_bit = product_delayed ^ subtract;
  assign {sum_carry_next, sum_bit} = {1'b0, sum_low} + {1'b0, term_bit} + {1'b0, sum_carry};

  always_ff @(posedge regression_clk) begin
    if (dispatch) begin
      sum_carry <= chosen_subtract;
    end else if (count != 7'd0) begin
      sum_carry <= sum_carry_next;
    end
  end

  always_ff @(posedge regression_clk) begin
    if (pass_start) begin
      sum_weight <= '0;
      sum_x <= '0;
      sum_xx <= '0;
      sum_y <= '0;
      sum_xy <= '0;
    end else if (count != 7'd0) begin
      if (job == JOB_WEIGHT) begin
        sum_weight <= {sum_bit, sum_weight[23:1]};
      end
      if (job == JOB_X) begin
        sum_x <= {sum_bit, sum_x[45:1]};
      end
      if (job == JOB_XX) begin
        sum_xx <= {sum_bit, sum_xx[67:1]};
      end
      if (job == JOB_Y) begin
        sum_y <= {sum_bit, sum_y[53:1]};
      end
      if (job == JOB_XY) begin
        sum_xy <= {sum_bit, sum_xy[75:1]};
      end
    end
  end

  // CORRECTION
  // f1 - r1 + B is formed at counts 0 to 31 and shifted into the top of the
  // f1 register, whose bit 1 then delays it by 31 cycles to meet bit 30
  // onwards of the signed product.
  always_ff @(posedge regression_clk) begin
    if (correct_start) begin
      frequency <= correct_frequency;
      residual <= correct_residual;
    end else if (job == JOB_CORRECT) begin
      frequency <= {count <= 7'd31 && base_bit, frequency[31:1]};
      residual <= {residual[29], residual[29:1]};
    end
  end

  assign offset_bit = fit_offset[count[4:0]];
  assign {base_carry_partial_next, base_partial} = {1'b0, frequency[0]} + {1'b0, ~residual[0]} + {1'b0, base_carry_partial};
  assign {base_carry_next, base_bit} = {1'b0, base_partial} + {1'b0, offset_bit} + {1'b0, base_carry};

  assign product_negative = slope_negative ^ negate_stream;
  assign signed_bit = product_delayed ^ (product_negative && product_seen);
  assign {word_carry_next, word_bit} = {1'b0, signed_bit} + {1'b0, frequency[1]} + {1'b0, word_carry};

  always_ff @(posedge regression_clk) begin
    if (dispatch) begin
      base_carry_partial <= 1'b1;
      base_carry <= 1'b0;
      product_seen <= 1'b0;
      word_carry <= 1'b0;
    end else if (job == JOB_CORRECT) begin
      base_carry_partial <= base_carry_partial_next;
      base_carry <= base_carry_next;
      if (count != 7'd0) begin
        product_seen <= product_seen || product_delayed;
      end
      if (count >= 7'd31) begin
        word_carry <= word_carry_next;
      end
    end
  end

  always_ff @(posedge regression_clk) begin
    if (job == JOB_CORRECT && count >= 7'd31) begin
      correct_word <= {word_bit, correct_word[31:1]};
    end
  end

  // SOLVE
  // The solver works once a pass, so it takes a gate of its own off the free
  // clock, open from its start to the cycle after done.
  logic        solver_clk;

  peel_clock_gate u_solver_gate (
    .clk         (clk),
    .enable      (rst || solver_start || solver_busy || solve_done),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  peel_regression_solve u_solve (
    .clk         (solver_clk),
    .rst         (rst),
    .start       (solver_start),
    .sum_weight  (sum_weight),
    .sum_x       (sum_x),
    .sum_xx      (sum_xx),
    .sum_y       (sum_y),
    .sum_xy      (sum_xy),
    .busy        (solver_busy),
    .done        (solve_done),
    .slope       (fit_slope),
    .offset      (fit_offset),
    .no_fit      (fit_no_fit),
    .offset_only (fit_offset_only)
  );

endmodule
