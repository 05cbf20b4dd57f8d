// Run and pass control, slot schedule, candidate table, peak port and result stream.
module peel_sequencer #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // COMMAND FROM THE RING
  input  logic         command_take,      // held word below is stable at this edge
  input  logic [2:0]   command_word,
  input  logic         command_two_pass,
  input  logic [39:0]  command_lo,
  input  logic [39:0]  command_origin,
  input  logic [29:0]  command_step,
  input  logic [31:0]  command_recip,

  // STATUS TO THE RING
  output logic [14:0]  status_flags,      // STATUS bits 17:8, 6 and 3:0
  output logic [31:0]  status_retune,
  output logic [31:0]  status_offset,
  output logic [19:0]  status_pass_cycles,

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

  // FRONT END
  output logic         capture_start,
  input  logic         capturing,
  output logic         banks_busy,
  output logic         lane_start,
  output logic [31:0]  lane_word,
  output logic         lane_buffer,
  input  logic         lane_written,

  // BACK END
  output logic         engine_start,
  output logic         engine_buffer,
  output logic         engine_side,
  output logic [31:0]  engine_word,
  output logic [39:0]  config_lo,
  output logic [39:0]  config_origin,
  output logic [29:0]  config_step,
  output logic [31:0]  config_recip,
  input  logic         result_valid,
  input  logic [15:0]  result_gscn,
  input  logic [29:0]  result_residual,
  input  logic [16:0]  result_weight,
  input  logic [20:0]  result_offset,
  input  logic         result_no_peak,
  output logic         pass_start,
  output logic         solve_start,
  input  logic         solve_done,
  input  logic [29:0]  fit_slope,
  input  logic [31:0]  fit_offset,
  input  logic         fit_no_fit,
  input  logic         fit_offset_only,
  output logic         correct_start,
  output logic [31:0]  correct_frequency,
  output logic [29:0]  correct_residual,
  input  logic         correct_done,
  input  logic [31:0]  correct_word
);

  localparam int SLOT_CYCLES = 2048 / LANES + 32;
  localparam logic [10:0] SLOT_LAST = 11'(SLOT_CYCLES - 1);

  typedef enum logic [2:0] {
    RUN_IDLE,
    RUN_PREPARE,
    RUN_FETCH,
    RUN_SLOTS,
    RUN_DRAIN,
    RUN_SOLVE,
    RUN_RETUNE,
    RUN_STREAM
  } run_state_t;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_REQUEST,
    FETCH_ISSUED,
    FETCH_LANDING,
    FETCH_DATA,
    FETCH_CORRECT,
    FETCH_READY
  } fetch_state_t;

  // Table entry: peak word in bits 31:0 (bin 10:0, side 11), result in bits 127:32
  localparam int ENTRY_RESIDUAL = 32 + 16;
  localparam int ENTRY_OFFSET = 32 + 74;

  run_state_t   run_state;
  fetch_state_t fetch_state;

  logic         running;
  logic         config_two_pass;

  // command decode
  logic         command_pending;
  logic [2:0]   command_code;
  logic         accept_capture;
  logic         accept_start;
  logic         accept_clear;

  // status
  logic         captured;
  logic         capturing_last;
  logic         overflow;
  logic         rejected;
  logic [1:0]   passes;
  logic [7:0]   table_count;

  // peak input
  logic [31:0]  peak_in_data;
  logic         peak_in_valid;
  logic         peak_store;

  // pass
  logic         pass_two;
  logic [7:0]   candidate_count;
  logic [7:0]   last_index;
  logic [10:0]  slot_cycle;
  logic [7:0]   slot_index;
  logic         launch;
  logic         launch_lane;
  logic [7:0]   result_count;
  logic         result_last;
  logic         timing;
  logic [19:0]  pass_timer;
  logic         run_end;
  logic         prepared;
  logic         solved;
  logic         second_pass;

  // fetch
  logic [7:0]   fetch_index;
  logic [31:0]  fetch_word;
  logic [10:0]  fetch_bin;
  logic         fetch_side;
  logic         fetch_issue;

  // candidates in flight
  logic         lane_side;
  logic         lane_done;
  logic [10:0]  history_bin [4];
  logic         history_side [4];

  // table port
  logic         table_enable;
  logic         table_write;
  logic [6:0]   table_address;
  logic [127:0] table_write_data;
  logic         table_write_last;
  logic [127:0] table_read_data;

  // result stream
  logic [7:0]   stream_index;
  logic [1:0]   stream_outstanding;
  logic         stream_issue;
  logic         stream_issued;
  logic         stream_landing;
  logic         stream_held;
  logic         stream_move;
  logic         cand_transfer;

  assign running = run_state != RUN_IDLE;
  assign banks_busy = running;
  assign prepared = (run_state == RUN_PREPARE) & ~peak_in_valid;
  assign solved = (run_state == RUN_SOLVE) & solve_done;
  assign second_pass = solved & ~pass_two & config_two_pass & ~fit_no_fit;

  // DATA CLOCK GATE
  // The wide data registers that load on a few edges of each slot take a
  // gated clock that passes exactly those edges. None of them has a reset.
  // The port registers (cand_data, retune_word) stay on the free clock, since
  // the tree launches them from the early port heads.
  logic data_clk;
  logic data_enable;

  assign data_enable = command_take | prepared | launch | (fetch_state == FETCH_DATA) |
                       ((fetch_state == FETCH_CORRECT) & correct_done) | result_valid | peak_store;

  peel_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // COMMAND REGISTERS
  // The configuration loads only outside a run, so a command that arrives
  // during a run never changes the words that the back end is using.
  always_ff @(posedge data_clk) begin
    if (command_take) begin
      command_code <= command_word;
    end
  end

  always_ff @(posedge data_clk) begin
    if (command_take & ~running) begin
      config_two_pass <= command_two_pass;
      config_lo <= command_lo;
      config_origin <= command_origin;
      config_step <= command_step;
      config_recip <= command_recip;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_pending <= 1'b0;
    end else begin
      command_pending <= command_take;
    end
  end

  // COMMAND DECODE
  assign accept_capture = command_pending & command_code[0] & ~running & ~capturing;
  assign accept_start = command_pending & command_code[1] & ~running & ~capturing;
  assign accept_clear = command_pending & command_code[2] & ~running;

  always_ff @(posedge clk) begin
    if (rst) begin
      rejected <= 1'b0;
    end else if (command_pending) begin
      rejected <= ~(accept_capture | accept_start | accept_clear);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_start <= 1'b0;
    end else begin
      capture_start <= accept_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capturing_last <= 1'b0;
      captured <= 1'b0;
    end else begin
      capturing_last <= capturing;
      if (accept_capture) begin
        captured <= 1'b0;
      end else if (capturing_last & ~capturing) begin
        captured <= 1'b1;
      end
    end
  end

  // PEAK PORT
  // Ready is high in reset on purpose: the top masks it with the synchronized
  // reset, so the port opens at the first edge after the reset ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      peak_ready <= 1'b1;
    end else if (accept_start) begin
      peak_ready <= 1'b0;
    end else if (run_end) begin
      peak_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    peak_in_data <= peak_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_in_valid <= 1'b0;
    end else begin
      peak_in_valid <= peak_valid & peak_ready;
    end
  end

  // A peak that reaches the table in the cycle of a CLEAR is cleared with it.
  assign peak_store = peak_in_valid & ~accept_clear & ~table_count[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      table_count <= '0;
      overflow <= 1'b0;
    end else if (accept_clear | run_end) begin
      table_count <= '0;
      overflow <= 1'b0;
    end else if (peak_in_valid) begin
      if (table_count[7]) begin
        overflow <= 1'b1;
      end else begin
        table_count <= table_count + 8'd1;
      end
    end
  end

  // RUN CONTROL
  assign launch = ((run_state == RUN_FETCH) & (fetch_state == FETCH_READY)) |
                  ((run_state == RUN_SLOTS) & (slot_cycle == SLOT_LAST));
  assign launch_lane = (run_state == RUN_FETCH) | (slot_index != last_index);
  assign run_end = ((run_state == RUN_RETUNE) & ~retune_valid & (candidate_count == 8'd0)) |
                   ((run_state == RUN_STREAM) & (stream_index == candidate_count) &
                    (stream_outstanding == 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      run_state <= RUN_IDLE;
    end else begin
      case (run_state)
        RUN_IDLE: begin
          if (accept_start) begin
            run_state <= RUN_PREPARE;
          end
        end
        RUN_PREPARE: begin
          if (prepared & (table_count == 8'd0)) begin
            run_state <= RUN_DRAIN;
          end else if (prepared) begin
            run_state <= RUN_FETCH;
          end
        end
        RUN_FETCH: begin
          if (launch) begin
            run_state <= RUN_SLOTS;
          end
        end
        RUN_SLOTS: begin
          if (launch & ~launch_lane) begin
            run_state <= RUN_DRAIN;
          end
        end
        RUN_DRAIN: begin
          if ((result_count == candidate_count) & ~table_enable) begin
            run_state <= RUN_SOLVE;
          end
        end
        RUN_SOLVE: begin
          if (second_pass) begin
            run_state <= RUN_FETCH;
          end else if (solved) begin
            run_state <= RUN_RETUNE;
          end
        end
        // The retune port clears its valid when the word is taken, and the
        // run goes on in the cycle after, so retune_ready drives one flop.
        RUN_RETUNE: begin
          if (~retune_valid & (candidate_count == 8'd0)) begin
            run_state <= RUN_IDLE;
          end else if (~retune_valid) begin
            run_state <= RUN_STREAM;
          end
        end
        RUN_STREAM: begin
          if (run_end) begin
            run_state <= RUN_IDLE;
          end
        end
        default: run_state <= RUN_IDLE;
      endcase
    end
  end

  // PASS SETUP
  always_ff @(posedge data_clk) begin
    if (prepared) begin
      candidate_count <= table_count;
      last_index <= table_count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_two <= 1'b0;
      passes <= 2'd0;
    end else if (prepared) begin
      pass_two <= 1'b0;
      passes <= 2'd1;
    end else if (second_pass) begin
      pass_two <= 1'b1;
      passes <= 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_start <= 1'b0;
      solve_start <= 1'b0;
    end else begin
      pass_start <= prepared | second_pass;
      solve_start <= (run_state == RUN_DRAIN) & (result_count == candidate_count) & ~table_enable;
    end
  end

  // SLOT SCHEDULE
  // Slot s starts candidate s in the lanes and candidate s-1 in the back end,
  // every SLOT_CYCLES cycles with no wait, for slots 0 to N.
  always_ff @(posedge clk) begin
    if (launch) begin
      slot_cycle <= '0;
    end else begin
      slot_cycle <= slot_cycle + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (run_state == RUN_FETCH) begin
      slot_index <= '0;
    end else if (launch) begin
      slot_index <= slot_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_start <= 1'b0;
      engine_start <= 1'b0;
    end else begin
      lane_start <= launch & launch_lane;
      engine_start <= launch & (run_state == RUN_SLOTS);
    end
  end

  always_ff @(posedge data_clk) begin
    if (launch & launch_lane) begin
      lane_word <= fetch_word;
      lane_side <= fetch_side;
      history_bin[slot_index[1:0] + {1'b0, run_state == RUN_SLOTS}] <= fetch_bin;
      history_side[slot_index[1:0] + {1'b0, run_state == RUN_SLOTS}] <= fetch_side;
    end
  end

  always_ff @(posedge clk) begin
    if (run_state == RUN_FETCH) begin
      lane_buffer <= 1'b0;
    end else if (launch & launch_lane) begin
      lane_buffer <= ~lane_buffer;
    end
  end

  always_ff @(posedge data_clk) begin
    if (launch & (run_state == RUN_SLOTS)) begin
      engine_word <= lane_word;
      engine_side <= lane_side;
      engine_buffer <= lane_buffer;
    end
  end

  // The lanes must have written a candidate before the back end starts on it.
  always_ff @(posedge clk) begin
    if (rst | (launch & launch_lane)) begin
      lane_done <= 1'b0;
    end else if (lane_written) begin
      lane_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst & launch & launch_lane) begin
      no_stall: assert (fetch_state == FETCH_READY);
    end
    if (~rst & launch & (run_state == RUN_SLOTS)) begin
      lane_in_time: assert (lane_done);
    end
  end

  // FETCH
  // The next candidate is read ahead of its slot. In pass 2 its corrected word
  // is computed from the pass-1 entry, which its own result overwrites only
  // after its slot has started.
  assign fetch_issue = (fetch_state == FETCH_REQUEST) & ~result_valid & ~peak_store;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state <= FETCH_IDLE;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (((run_state == RUN_FETCH) | (run_state == RUN_SLOTS)) & (fetch_index != candidate_count)) begin
            fetch_state <= FETCH_REQUEST;
          end
        end
        FETCH_REQUEST: begin
          if (fetch_issue) begin
            fetch_state <= FETCH_ISSUED;
          end
        end
        FETCH_ISSUED: fetch_state <= FETCH_LANDING;
        FETCH_LANDING: fetch_state <= FETCH_DATA;
        FETCH_DATA: begin
          if (pass_two) begin
            fetch_state <= FETCH_CORRECT;
          end else begin
            fetch_state <= FETCH_READY;
          end
        end
        FETCH_CORRECT: begin
          if (correct_done) begin
            fetch_state <= FETCH_READY;
          end
        end
        FETCH_READY: begin
          if (launch & launch_lane) begin
            fetch_state <= FETCH_IDLE;
          end
        end
        default: fetch_state <= FETCH_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((run_state == RUN_PREPARE) | (run_state == RUN_SOLVE)) begin
      fetch_index <= '0;
    end else if (fetch_issue) begin
      fetch_index <= fetch_index + 8'd1;
    end
  end

  always_ff @(posedge data_clk) begin
    if (fetch_state == FETCH_DATA) begin
      fetch_bin <= table_read_data[10:0];
      fetch_side <= table_read_data[11];
      fetch_word <= {table_read_data[10:0], 21'd0};
      correct_frequency <= {table_read_data[10:0], 21'd0} +
                           {{9{table_read_data[ENTRY_OFFSET+20]}}, table_read_data[ENTRY_OFFSET+20:ENTRY_OFFSET], 2'd0};
      correct_residual <= table_read_data[ENTRY_RESIDUAL+29:ENTRY_RESIDUAL];
    end else if ((fetch_state == FETCH_CORRECT) & correct_done) begin
      fetch_word <= correct_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      correct_start <= 1'b0;
    end else begin
      correct_start <= (fetch_state == FETCH_DATA) & pass_two;
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if ((run_state == RUN_PREPARE) | (run_state == RUN_SOLVE)) begin
      result_count <= '0;
    end else if (result_valid) begin
      result_count <= result_count + 8'd1;
    end
  end

  assign result_last = result_count[6:0] == last_index[6:0];

  // TABLE PORT
  // One access a cycle. A result or a peak is written at once, and a fetch or
  // stream read waits for the next free cycle.
  assign stream_issue = (run_state == RUN_STREAM) & (stream_index != candidate_count) &
                        (stream_outstanding != 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      table_enable <= 1'b0;
    end else begin
      table_enable <= result_valid | peak_store | fetch_issue | stream_issue;
    end
  end

  always_ff @(posedge clk) begin
    table_write <= result_valid | peak_store;
    table_write_last <= result_valid & result_last;
    if (result_valid) begin
      table_address <= result_count[6:0];
    end else if (peak_store) begin
      table_address <= table_count[6:0];
    end else if (fetch_issue) begin
      table_address <= fetch_index[6:0];
    end else begin
      table_address <= stream_index[6:0];
    end
  end

  always_ff @(posedge data_clk) begin
    if (result_valid) begin
      table_write_data <= {result_no_peak, result_offset, history_bin[result_count[1:0]], result_weight,
                           result_residual, result_gscn,
                           20'd0, history_side[result_count[1:0]], history_bin[result_count[1:0]]};
    end else if (peak_store) begin
      table_write_data[31:0] <= peak_in_data;
    end
  end

  peel_candidate_table u_table (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // PASS CYCLES
  // Counted from the edge that takes candidate 0 into the lanes (its first bank
  // read) to the edge that writes the last entry of the first pass.
  always_ff @(posedge clk) begin
    if (rst) begin
      timing <= 1'b0;
    end else if (launch & (run_state == RUN_FETCH) & ~pass_two) begin
      timing <= 1'b1;
    end else if (table_enable & table_write_last) begin
      timing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch & (run_state == RUN_FETCH)) begin
      pass_timer <= '0;
    end else if (timing) begin
      pass_timer <= pass_timer + 20'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_pass_cycles <= '0;
    end else if (prepared & (table_count == 8'd0)) begin
      status_pass_cycles <= '0;
    end else if (timing & table_enable & table_write_last) begin
      status_pass_cycles <= pass_timer;
    end
  end

  // SOLVE RESULTS
  // The retune register is also the retune port register, and its two flags
  // are the no_fit and offset_only bits of STATUS.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_retune <= '0;
      status_offset <= '0;
    end else if (solved) begin
      status_retune <= {fit_no_fit, fit_offset_only, fit_slope};
      status_offset <= fit_offset;
    end
  end

  assign retune_word = status_retune;

  always_ff @(posedge clk) begin
    if (rst) begin
      retune_valid <= 1'b0;
    end else if (solved & ~second_pass) begin
      retune_valid <= 1'b1;
    end else if (retune_ready) begin
      retune_valid <= 1'b0;
    end
  end

  // RESULT STREAM
  // At most two entries are between the table and the port, so a read that
  // lands always finds the table register free or moving on. An entry moves
  // to the port register only while that register is empty, which keeps
  // cand_ready off the wide load enable at the cost of every other cycle.
  assign cand_transfer = cand_valid & cand_ready;
  assign stream_move = stream_held & ~cand_valid;

  always_ff @(posedge clk) begin
    if (rst | (run_state != RUN_STREAM)) begin
      stream_index <= '0;
      stream_outstanding <= '0;
      stream_issued <= 1'b0;
      stream_landing <= 1'b0;
      stream_held <= 1'b0;
    end else begin
      if (stream_issue) begin
        stream_index <= stream_index + 8'd1;
      end
      stream_outstanding <= stream_outstanding + {1'b0, stream_issue} - {1'b0, cand_transfer};
      stream_issued <= stream_issue;
      stream_landing <= stream_issued;
      stream_held <= stream_landing | (stream_held & ~stream_move);
    end
  end

  always_ff @(posedge clk) begin
    if (stream_move) begin
      cand_data <= table_read_data[127:32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else if (stream_move) begin
      cand_valid <= 1'b1;
    end else if (cand_ready) begin
      cand_valid <= 1'b0;
    end
  end

  // STATUS WORD
  assign status_flags = {passes, table_count, rejected, overflow, captured, running, capturing};

endmodule
