// Regression solve over 128-bit operands, sixteen bits a cycle.
module peel_regression_solve (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [23:0] sum_weight,       // S0
  input  logic [45:0] sum_x,            // S1
  input  logic [67:0] sum_xx,           // S2
  input  logic [53:0] sum_y,            // T0
  input  logic [75:0] sum_xy,           // T1
  output logic        busy,
  output logic        done,
  output logic [29:0] slope,            // A
  output logic [31:0] offset,           // B
  output logic        no_fit,
  output logic        offset_only
);

  // The accumulator P and the operand X are eight 16-bit chunks that turn
  // once per pass, low chunk first, through one adder. Each ring has a ninth
  // register in front of the adder, so a pass takes nine cycles with one
  // empty slot. Division is non-restoring with X > 0. A negative dividend a
  // is divided as ~a and the quotient inverted, which gives the floor.
  localparam logic [2:0] OP_MULTIPLY = 3'd0;  // P +-= X if Y[0], X <<= 1, the sign bit of Y subtracts
  localparam logic [2:0] OP_ADD      = 3'd1;  // P +-= X
  localparam logic [2:0] OP_CHECK    = 3'd2;  // P -= X, overflow when P stays >= 0
  localparam logic [2:0] OP_INVERT   = 3'd3;  // P = ~P if P < 0
  localparam logic [2:0] OP_DIVIDE   = 3'd4;  // P = 2 P + fill -+ X, quotient bit into Y
  localparam logic [2:0] OP_SHIFT    = 3'd5;  // X <<= 1

  localparam logic [2:0] DO_PASSES   = 3'd0;
  localparam logic [2:0] DO_LOAD     = 3'd1;
  localparam logic [2:0] DO_STORE    = 3'd2;
  localparam logic [2:0] DO_TEST     = 3'd3;
  localparam logic [2:0] DO_BRANCH   = 3'd4;
  localparam logic [2:0] DO_SLOPE    = 3'd5;
  localparam logic [2:0] DO_OFFSET   = 3'd6;
  localparam logic [2:0] DO_FINISH   = 3'd7;

  localparam logic [2:0] FROM_NONE   = 3'd0;
  localparam logic [2:0] FROM_S0     = 3'd1;
  localparam logic [2:0] FROM_S1     = 3'd2;
  localparam logic [2:0] FROM_S2     = 3'd3;
  localparam logic [2:0] FROM_T0     = 3'd4;
  localparam logic [2:0] FROM_T1     = 3'd5;
  localparam logic [2:0] FROM_DET    = 3'd6;

  localparam logic [5:0] STEP_SHIFT  = 6'd26;
  localparam logic [5:0] STEP_OFFSET = 6'd30;
  localparam logic [5:0] STEP_FINISH = 6'd34;
  localparam logic [5:0] STEP_IDLE   = 6'd35;

  logic [5:0]   step;
  logic         decoded;                // the program word of this step is loaded
  logic [3:0]   chunk;                  // chunk being prepared, 8 for the empty slot
  logic [2:0]   action;
  logic [2:0]   operation;
  logic [6:0]   passes;
  logic         clear_first;
  logic         subtract;
  logic         fill_sign;
  logic [2:0]   x_source;
  logic [2:0]   y_source;

  // program word, registered
  logic [2:0]   step_action;
  logic         is_multiply;
  logic         is_divide;
  logic         is_invert;
  logic         is_check;
  logic         uses_x;
  logic         shifts_x;
  logic         step_clear;
  logic         step_subtract;
  logic         step_fill;
  logic [2:0]   step_x_source;
  logic [2:0]   step_y_source;
  logic [6:0]   remaining;              // passes after this one
  logic         last_pass;
  logic         first_pass;
  logic         pass_subtract;

  logic [15:0]  p_ring [0:7];
  logic [15:0]  x_ring [0:7];
  logic [53:0]  multiplier;             // Y, also the quotient
  logic [89:0]  determinant;
  logic         sign;                   // of P after the last pass
  logic         negative;               // of the dividend
  logic         overflow;
  logic         p_link;
  logic         x_link;
  logic         carry;
  logic [15:0]  p_operand;              // ninth register of the P ring
  logic [15:0]  x_delayed;              // ninth register of the X ring
  logic [15:0]  x_operand;

  logic         running;
  logic         last_chunk;
  logic         use_x;
  logic         invert;
  logic         clear;
  logic         first_chunk;
  logic [15:0]  p_inverted;
  logic [15:0]  chunk_sum;
  logic         chunk_carry;
  logic [127:0] x_load;
  logic [53:0]  y_load;
  logic [28:0]  slope_magnitude;
  logic [30:0]  offset_magnitude;

  // PROGRAM
  always_comb begin
    action = DO_PASSES;
    operation = OP_MULTIPLY;
    passes = 7'd1;
    clear_first = 1'b0;
    subtract = 1'b0;
    fill_sign = 1'b0;
    x_source = FROM_NONE;
    y_source = FROM_NONE;
    case (step)
      // det = S0 S2 - S1 S1
      6'd0:  action = DO_TEST;
      6'd1: begin
        action = DO_LOAD;
        x_source = FROM_S2;
        y_source = FROM_S0;
      end
      6'd2: begin
        passes = 7'd25;
        clear_first = 1'b1;
      end
      6'd3: begin
        action = DO_LOAD;
        x_source = FROM_S1;
        y_source = FROM_S1;
      end
      6'd4: begin
        passes = 7'd46;
        subtract = 1'b1;
      end
      6'd5:  action = DO_STORE;
      // det - S0 S0 decides between the full fit and the offset alone
      6'd6: begin
        action = DO_LOAD;
        x_source = FROM_DET;
      end
      6'd7: begin
        operation = OP_ADD;
        clear_first = 1'b1;
      end
      6'd8: begin
        action = DO_LOAD;
        x_source = FROM_S0;
        y_source = FROM_S0;
      end
      6'd9: begin
        passes = 7'd25;
        subtract = 1'b1;
      end
      6'd10: action = DO_BRANCH;
      // A = floor(an 2^30 / det), an = S0 T1 - S1 T0
      6'd11: begin
        action = DO_LOAD;
        x_source = FROM_T1;
        y_source = FROM_S0;
      end
      6'd12: begin
        passes = 7'd25;
        clear_first = 1'b1;
      end
      6'd13: begin
        action = DO_LOAD;
        x_source = FROM_T0;
        y_source = FROM_S1;
      end
      6'd14: begin
        passes = 7'd46;
        subtract = 1'b1;
      end
      6'd15: operation = OP_INVERT;
      6'd16: begin
        action = DO_LOAD;
        x_source = FROM_DET;
      end
      6'd17: operation = OP_CHECK;
      6'd18: begin
        operation = OP_DIVIDE;
        passes = 7'd30;
        fill_sign = 1'b1;
      end
      6'd19: action = DO_SLOPE;
      // B = floor(bn / det), bn = S2 T0 - S1 T1
      6'd20: begin
        action = DO_LOAD;
        x_source = FROM_S2;
        y_source = FROM_T0;
      end
      6'd21: begin
        passes = 7'd54;
        clear_first = 1'b1;
      end
      6'd22: begin
        action = DO_LOAD;
        x_source = FROM_T1;
        y_source = FROM_S1;
      end
      6'd23: begin
        passes = 7'd46;
        subtract = 1'b1;
      end
      6'd24: operation = OP_INVERT;
      6'd25: begin
        action = DO_LOAD;
        x_source = FROM_DET;
      end
      // Dividend and divisor 2^32 apart give a 32-bit quotient
      6'd26: begin
        operation = OP_SHIFT;
        passes = 7'd32;
      end
      6'd27: operation = OP_CHECK;
      6'd28: begin
        operation = OP_DIVIDE;
        passes = 7'd32;
      end
      6'd29: action = DO_OFFSET;
      // B = floor(T0 / S0) for the offset alone
      6'd30: begin
        action = DO_LOAD;
        x_source = FROM_T0;
      end
      6'd31: begin
        operation = OP_ADD;
        clear_first = 1'b1;
      end
      6'd32: operation = OP_INVERT;
      6'd33: begin
        action = DO_LOAD;
        x_source = FROM_S0;
      end
      default: action = DO_FINISH;
    endcase
  end

  // SEQUENCE
  // Each step spends one cycle loading its program word, so the chunk
  // operation sees registered controls only.
  assign busy = step != STEP_IDLE;
  assign running = busy && decoded;
  assign first_chunk = chunk == 4'd0;
  assign last_chunk = chunk == 4'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_IDLE;
      decoded <= 1'b0;
      chunk <= '0;
      done <= 1'b0;
      no_fit <= 1'b0;
      offset_only <= 1'b0;
    end else begin
      done <= running && step_action == DO_FINISH;
      if (start && !busy) begin
        step <= '0;
        decoded <= 1'b0;
        chunk <= '0;
        no_fit <= 1'b0;
        offset_only <= 1'b0;
      end else if (busy && !decoded) begin
        decoded <= 1'b1;
      end else if (running) begin
        decoded <= 1'b0;
        case (step_action)
          DO_PASSES: begin
            chunk <= last_chunk ? 4'd0 : chunk + 4'd1;
            decoded <= 1'b1;
            if (last_chunk && last_pass) begin
              decoded <= 1'b0;
              step <= step + 6'd1;
            end
          end
          DO_TEST: begin
            step <= step + 6'd1;
            if (sum_weight == '0) begin
              no_fit <= 1'b1;
              step <= STEP_FINISH;
            end
          end
          DO_BRANCH: begin
            step <= step + 6'd1;
            if (sign) begin
              offset_only <= 1'b1;
              step <= STEP_OFFSET;
            end
          end
          DO_OFFSET: step <= STEP_FINISH;
          DO_LOAD: step <= step == STEP_OFFSET + 6'd3 ? STEP_SHIFT : step + 6'd1;
          DO_FINISH: step <= STEP_IDLE;
          default: step <= step + 6'd1;
        endcase
      end
    end
  end

  // PROGRAM WORD
  always_ff @(posedge clk) begin
    if (busy && !decoded) begin
      step_action <= action;
      is_multiply <= operation == OP_MULTIPLY;
      is_divide <= operation == OP_DIVIDE;
      is_invert <= operation == OP_INVERT;
      is_check <= operation == OP_CHECK;
      uses_x <= operation == OP_ADD || operation == OP_CHECK || operation == OP_DIVIDE;
      shifts_x <= operation == OP_MULTIPLY || operation == OP_SHIFT;
      step_clear <= clear_first;
      step_subtract <= subtract;
      step_fill <= fill_sign;
      step_x_source <= x_source;
      step_y_source <= y_source;
      remaining <= passes - 7'd1;
      last_pass <= passes == 7'd1;
      first_pass <= 1'b1;
      case (operation)
        OP_MULTIPLY: pass_subtract <= subtract ^ (passes == 7'd1);
        OP_DIVIDE:   pass_subtract <= ~sign;
        OP_CHECK:    pass_subtract <= 1'b1;
        default:     pass_subtract <= subtract;
      endcase
    end else if (running && step_action == DO_PASSES && last_chunk) begin
      remaining <= remaining - 7'd1;
      last_pass <= remaining == 7'd1;
      first_pass <= 1'b0;
      if (is_multiply) begin
        pass_subtract <= step_subtract ^ (remaining == 7'd1);
      end
      if (is_divide) begin
        pass_subtract <= ~chunk_sum[15];
      end
    end
  end

  // CHUNK OPERATION
  // Preparing chunk k and adding chunk k - 1 share a cycle. In the cycle
  // with the empty slot at the adder the carry takes its first value, and
  // in the cycle with chunk 7 there the flags are taken.
  assign use_x = is_multiply ? multiplier[0] : uses_x;
  assign invert = is_invert && sign;
  assign clear = step_clear && first_pass;
  assign p_inverted = p_ring[0] ^ {16{invert}};
  assign {chunk_carry, chunk_sum} = {1'b0, p_operand} + {1'b0, x_operand} + {16'd0, carry};

  always_ff @(posedge clk) begin
    if (running && step_action == DO_PASSES) begin
      for (int k = 0; k < 7; k++) begin
        p_ring[k] <= p_ring[k+1];
        x_ring[k] <= x_ring[k+1];
      end
      p_ring[7] <= chunk_sum;
      x_ring[7] <= x_delayed;
      if (clear) begin
        p_operand <= '0;
      end else if (is_divide) begin
        p_operand <= {p_inverted[14:0], first_chunk ? step_fill && negative : p_link};
      end else begin
        p_operand <= p_inverted;
      end
      x_operand <= use_x ? x_ring[0] ^ {16{pass_subtract}} : 16'd0;
      x_delayed <= shifts_x ? {x_ring[0][14:0], !first_chunk && x_link} : x_ring[0];
      p_link <= p_inverted[15];
      x_link <= x_ring[0][15];
      carry <= first_chunk ? use_x && pass_subtract : chunk_carry;
    end else if (running && step_action == DO_LOAD) begin
      for (int k = 0; k < 8; k++) begin
        x_ring[k] <= x_load[16*k +: 16];
      end
    end
  end

  // FLAGS AND QUOTIENT
  always_ff @(posedge clk) begin
    if (running && step_action == DO_PASSES) begin
      if (last_chunk) begin
        sign <= chunk_sum[15];
      end
      if (is_invert && first_chunk) begin
        negative <= sign;
      end
      if (is_check && last_chunk) begin
        overflow <= ~chunk_sum[15];
      end
      if (is_multiply && last_chunk) begin
        multiplier <= {1'b0, multiplier[53:1]};
      end
      if (is_divide && last_chunk) begin
        multiplier <= {multiplier[52:0], ~chunk_sum[15]};
      end
    end else if (running && step_action == DO_LOAD && step_y_source != FROM_NONE) begin
      multiplier <= y_load;
    end
  end

  // OPERANDS
  always_comb begin
    case (step_x_source)
      FROM_S0: x_load = {104'd0, sum_weight};
      FROM_S1: x_load = {{82{sum_x[45]}}, sum_x};
      FROM_S2: x_load = {{60{sum_xx[67]}}, sum_xx};
      FROM_T0: x_load = {{74{sum_y[53]}}, sum_y};
      FROM_T1: x_load = {{52{sum_xy[75]}}, sum_xy};
      default: x_load = {38'd0, determinant};
    endcase
    case (step_y_source)
      FROM_S1: y_load = {{8{sum_x[45]}}, sum_x};
      FROM_T0: y_load = sum_y;
      default: y_load = {30'd0, sum_weight};
    endcase
  end

  // det = S0 S2 - S1 S1 lies in [0, 2^90).
  always_ff @(posedge clk) begin
    if (running && step_action == DO_STORE) begin
      determinant <= {p_ring[5][9:0], p_ring[4], p_ring[3], p_ring[2], p_ring[1], p_ring[0]};
    end
  end

  // RESULTS
  assign slope_magnitude = overflow || multiplier[29] ? '1 : multiplier[28:0];
  assign offset_magnitude = overflow || multiplier[31] ? '1 : multiplier[30:0];

  always_ff @(posedge clk) begin
    if (running && step_action == DO_TEST && sum_weight == '0) begin
      slope <= '0;
      offset <= '0;
    end
    if (running && step_action == DO_BRANCH && sign) begin
      slope <= '0;
    end
    if (running && step_action == DO_SLOPE) begin
      slope <= {1'b0, slope_magnitude} ^ {30{negative}};
    end
    if (running && step_action == DO_OFFSET) begin
      offset <= {1'b0, offset_magnitude} ^ {32{negative}};
    end
  end

endmodule
