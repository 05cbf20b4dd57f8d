// Raster snap: nearest GSCN by reciprocal multiply, bit-serial, with the residual.
module peel_raster_snap (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] word,             // W
  input  logic [20:0] offset,           // phi
  input  logic [39:0] config_lo,
  input  logic [39:0] config_origin,
  input  logic [29:0] config_step,
  input  logic [31:0] config_recip,
  output logic        done,
  output logic [15:0] gscn,
  output logic [29:0] residual,
  output logic [21:0] frequency_x       // f >>> 10
);

  // Sums run least significant bit first through one-bit adders, and both
  // products through one serial multiplier.
  localparam logic [1:0] IDLE     = 2'd0;
  localparam logic [1:0] REDUCE   = 2'd1;  // D = LO + W + 4 phi - ORIGIN, n0 from D * RECIP
  localparam logic [1:0] RESIDUAL = 2'd2;  // r0 = D - n0 * STEP, signs of 2 r0 -+ STEP
  localparam logic [1:0] ROUND    = 2'd3;  // n and r

  localparam logic [6:0] REDUCE_LAST   = 7'd65;
  localparam logic [6:0] RESIDUAL_LAST = 7'd48;
  localparam logic [6:0] ROUND_LAST    = 7'd29;

  logic [1:0]  state;
  logic [6:0]  count;
  logic [39:0] distance;                // D
  logic [4:0]  offset_index;
  logic        word_bit;
  logic        offset_bit;
  logic        step_bit;

  logic        frequency_bit;
  logic        frequency_carry;
  logic        frequency_next;
  logic        frequency_carry_next;
  logic        lo_bit;
  logic        origin_bit;
  logic        carrier_bit;
  logic        carrier_carry;
  logic        carrier_carry_in;
  logic        carrier_carry_next;
  logic        distance_sum;
  logic        distance_carry;
  logic        distance_carry_in;
  logic        distance_carry_next;
  logic        distance_bit;

  logic [31:0] multiplicand;
  logic        multiplier_bit;
  logic        product_bit;
  logic        round_carry;
  logic        round_in;

  logic        residual_bit;
  logic        residual_carry;
  logic        residual_carry_in;
  logic        residual_carry_next;
  logic        residual_delayed;
  logic        above_bit;
  logic        above_carry;
  logic        above_carry_in;
  logic        above_carry_next;
  logic        below_bit;
  logic        below_carry;
  logic        below_carry_in;
  logic        below_carry_next;
  logic        up;
  logic        down;

  logic        final_residual_bit;
  logic        final_residual_carry;
  logic        final_residual_carry_in;
  logic        final_residual_carry_next;
  logic        final_gscn_bit;
  logic        final_gscn_carry;
  logic        final_gscn_carry_in;
  logic        final_gscn_carry_next;

  // SEQUENCE
  // CLOCK GATE
  // The unit works from start to the cycle after done and then holds every
  // register, with the multiplier cleared by its first idle edge.
  logic        snap_clk;

  peel_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (rst || start || state != IDLE || done),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (rst) begin
      state <= IDLE;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= state == ROUND && count == ROUND_LAST;
      count <= count + 7'd1;
      case (state)
        IDLE: begin
          count <= '0;
          if (start) begin
            state <= REDUCE;
          end
        end
        REDUCE: begin
          if (count == REDUCE_LAST) begin
            state <= RESIDUAL;
            count <= '0;
          end
        end
        RESIDUAL: begin
          if (count == RESIDUAL_LAST) begin
            state <= ROUND;
            count <= '0;
          end
        end
        default: begin
          if (count == ROUND_LAST) begin
            state <= IDLE;
            count <= '0;
          end
        end
      endcase
    end
  end

  // OPERAND BITS
  // Bit t of 4 phi is bit t - 2 of phi, sign-extended above bit 20.
  assign offset_index = count[4:0] - 5'd2;
  assign word_bit = word[count[4:0]];
  assign offset_bit = count < 7'd2 ? 1'b0 : count > 7'd22 ? offset[20] : offset[offset_index];
  assign step_bit = count < 7'd30 ? config_step[count[4:0]] : 1'b0;

  // REDUCE, FIRST STAGE
  // Bit t of f, LO and ORIGIN is registered at count t. f is 32 bits, so its
  // register keeps bit 31 as the sign for the bits above.
  assign {frequency_carry_next, frequency_next} = {1'b0, word_bit} + {1'b0, offset_bit} + {1'b0, frequency_carry && count != 7'd0};

  always_ff @(posedge snap_clk) begin
    if (state == REDUCE) begin
      if (count < 7'd32) begin
        frequency_bit <= frequency_next;
        frequency_carry <= frequency_carry_next;
      end
      lo_bit <= count < 7'd40 ? config_lo[count[5:0]] : 1'b0;
      origin_bit <= count < 7'd40 ? config_origin[count[5:0]] : 1'b0;
    end
  end

  always_ff @(posedge snap_clk) begin
    if (state == REDUCE && count >= 7'd11 && count <= 7'd32) begin
      frequency_x <= {frequency_bit, frequency_x[21:1]};
    end
  end

  // REDUCE, SECOND STAGE
  // Bit t of D = LO + f + ~ORIGIN + 1 is formed at count t + 1 and
  // registered as the multiplier bit, so product bit t appears at count t + 2.
  assign carrier_carry_in = count == 7'd1 ? 1'b0 : carrier_carry;
  assign distance_carry_in = count == 7'd1 ? 1'b1 : distance_carry;
  assign {carrier_carry_next, carrier_bit} = {1'b0, lo_bit} + {1'b0, frequency_bit} + {1'b0, carrier_carry_in};
  assign {distance_carry_next, distance_sum} = {1'b0, carrier_bit} + {1'b0, ~origin_bit} + {1'b0, distance_carry_in};

  always_ff @(posedge snap_clk) begin
    if (state == REDUCE) begin
      carrier_carry <= carrier_carry_next;
      distance_carry <= distance_carry_next;
      distance_bit <= count >= 7'd1 && count <= 7'd40 && distance_sum;
    end else begin
      distance_bit <= 1'b0;
    end
  end

  always_ff @(posedge snap_clk) begin
    if (state == REDUCE && count >= 7'd2 && count <= 7'd41) begin
      distance <= {distance_bit, distance[39:1]};
    end else if (state == RESIDUAL) begin
      distance <= {1'b0, distance[39:1]};
    end
  end

  // MULTIPLIER
  assign multiplicand = state == REDUCE ? config_recip : {2'b00, config_step};
  assign multiplier_bit = state == REDUCE ? distance_bit : count < 7'd16 && gscn[0];

  peel_serial_multiplier #(
    .WIDTH (32)
  ) u_multiplier (
    .clk            (snap_clk),
    .clear          (state == IDLE || (state == REDUCE && count == REDUCE_LAST)),
    .multiplicand   (multiplicand),
    .multiplier_bit (multiplier_bit),
    .product_bit    (product_bit)
  );

  // Adding 2^47 is an increment from product bit 47 (count 49) upwards.
  assign round_in = count == 7'd49 || round_carry;

  always_ff @(posedge snap_clk) begin
    if (state == REDUCE) begin
      round_carry <= product_bit && round_in;
    end
  end

  // RESIDUAL
  // r0 = D - n0 * STEP over 48 bits. Bit t of 2 r0 is bit t - 1 of r0, so
  // both comparisons take the registered bit of r0 and end at bit 48.
  assign residual_carry_in = count == 7'd0 ? 1'b1 : residual_carry;
  assign above_carry_in = count == 7'd0 ? 1'b1 : above_carry;
  assign below_carry_in = count == 7'd0 ? 1'b0 : below_carry;
  assign {residual_carry_next, residual_bit} = {1'b0, distance[0]} + {1'b0, ~product_bit} + {1'b0, residual_carry_in};
  assign {above_carry_next, above_bit} = {1'b0, residual_delayed && count != 7'd0} + {1'b0, ~step_bit} + {1'b0, above_carry_in};
  assign {below_carry_next, below_bit} = {1'b0, residual_delayed && count != 7'd0} + {1'b0, step_bit} + {1'b0, below_carry_in};

  always_ff @(posedge snap_clk) begin
    if (state == RESIDUAL) begin
      residual_carry <= residual_carry_next;
      above_carry <= above_carry_next;
      below_carry <= below_carry_next;
      residual_delayed <= residual_bit;
      if (count == RESIDUAL_LAST) begin
        up <= ~above_bit;
        down <= below_bit;
      end
    end
  end

  // ROUND
  assign final_residual_carry_in = count == 7'd0 ? up : final_residual_carry;
  assign final_gscn_carry_in = count == 7'd0 ? 1'b0 : final_gscn_carry;
  assign {final_residual_carry_next, final_residual_bit} = {1'b0, residual[0]} + {1'b0, up ? ~step_bit : down && step_bit} + {1'b0, final_residual_carry_in};
  assign {final_gscn_carry_next, final_gscn_bit} = {1'b0, gscn[0]} + {1'b0, up ? count == 7'd0 : down} + {1'b0, final_gscn_carry_in};

  always_ff @(posedge snap_clk) begin
    if (state == ROUND) begin
      final_residual_carry <= final_residual_carry_next;
      final_gscn_carry <= final_gscn_carry_next;
    end
  end

  // RESULT REGISTERS
  // gscn takes n0 in REDUCE, turns once as the multiplier in RESIDUAL and
  // takes n in ROUND. residual takes the low 30 bits of r0, then r.
  always_ff @(posedge snap_clk) begin
    if (state == REDUCE && count >= 7'd50) begin
      gscn <= {product_bit ^ round_in, gscn[15:1]};
    end else if (state == RESIDUAL && count < 7'd16) begin
      gscn <= {gscn[0], gscn[15:1]};
    end else if (state == ROUND && count < 7'd16) begin
      gscn <= {final_gscn_bit, gscn[15:1]};
    end
  end

  always_ff @(posedge snap_clk) begin
    if (state == RESIDUAL && count < 7'd30) begin
      residual <= {residual_bit, residual[29:1]};
    end else if (state == ROUND) begin
      residual <= {final_residual_bit, residual[29:1]};
    end
  end

endmodule
