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

  // RESETS
  logic         core_reset_n;           // synchronized core reset, active low
  logic         core_reset;
  logic         ring_reset_n;           // synchronized ring reset, active low
  logic         ring_reset;
  logic         core_reset_n_in_ring;
  logic         ring_reset_n_in_core;
  logic         core_reset_in_ring;
  logic         ring_reset_in_core;

  peel_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .reset_n     (core_reset_n),
    .reset       (core_reset)
  );

  peel_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_pin_n (ring_rst_n),
    .reset_n     (ring_reset_n),
    .reset       (ring_reset)
  );

  // Each domain sees the other's reset, so that it abandons its half of a
  // handshake instead of waiting on a side that has been cleared.
  peel_sync_bit u_core_reset_to_ring (
    .clk (ring_clk),
    .d   (core_reset_n),
    .q   (core_reset_n_in_ring)
  );

  peel_sync_bit u_ring_reset_to_core (
    .clk (core_clk),
    .d   (ring_reset_n),
    .q   (ring_reset_n_in_core)
  );

  assign core_reset_in_ring = ~core_reset_n_in_ring;
  assign ring_reset_in_core = ~ring_reset_n_in_core;

  // RING NODE
  logic         ring_out_valid_register;
  logic         command_send;
  logic [2:0]   command_word;
  logic         command_two_pass;
  logic [39:0]  command_lo;
  logic [39:0]  command_origin;
  logic [29:0]  command_step;
  logic [31:0]  command_recip;
  logic         command_start;
  logic         command_request;
  logic         command_acknowledge;
  logic [145:0] command_held;
  logic         command_take;
  logic         status_take;
  logic         status_request;
  logic         status_acknowledge;
  logic [98:0]  status_held;

  peel_ring_node u_ring_node (
    .clk                (ring_clk),
    .rst                (ring_reset),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid_register),
    .command_send       (command_send),
    .command_word       (command_word),
    .config_two_pass    (command_two_pass),
    .config_lo          (command_lo),
    .config_origin      (command_origin),
    .config_step        (command_step),
    .config_recip       (command_recip),
    .command_start      (command_start),
    .command_request    (command_request),
    .core_reset         (core_reset_in_ring),
    .status_take        (status_take),
    .status_flags       (status_held[98:84]),
    .status_retune      (status_held[83:52]),
    .status_offset      (status_held[51:20]),
    .status_pass_cycles (status_held[19:0])
  );

  // COMMAND HANDSHAKE, RING TO CORE
  peel_cdc_source #(
    .WIDTH (146)
  ) u_command_source (
    .clk         (ring_clk),
    .rst         (ring_reset),
    .scan_en     (scan_en),
    .far_reset   (core_reset_in_ring),
    .send        (command_send),
    .send_data   ({command_word, command_two_pass, command_lo, command_origin, command_step, command_recip}),
    .start       (command_start),
    .request     (command_request),
    .held_data   (command_held),
    .acknowledge (command_acknowledge)
  );

  peel_cdc_sink u_command_sink (
    .clk         (core_clk),
    .rst         (core_reset),
    .far_reset   (ring_reset_in_core),
    .request     (command_request),
    .take        (command_take),
    .acknowledge (command_acknowledge)
  );

  // STATUS HANDSHAKE, CORE TO RING
  logic [14:0]  status_flags;
  logic [31:0]  status_retune;
  logic [31:0]  status_offset;
  logic [19:0]  status_pass_cycles;

  // The status source sends again as soon as the last word is taken.
  /* verilator lint_off PINCONNECTEMPTY */
  peel_cdc_source #(
    .WIDTH (99),
    .GATED (1'b1)
  ) u_status_source (
    .clk         (core_clk),
    .rst         (core_reset),
    .scan_en     (scan_en),
    .far_reset   (ring_reset_in_core),
    .send        (1'b1),
    .send_data   ({status_flags, status_retune, status_offset, status_pass_cycles}),
    .start       (),
    .request     (status_request),
    .held_data   (status_held),
    .acknowledge (status_acknowledge)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  peel_cdc_sink u_status_sink (
    .clk         (ring_clk),
    .rst         (ring_reset),
    .far_reset   (core_reset_in_ring),
    .request     (status_request),
    .take        (status_take),
    .acknowledge (status_acknowledge)
  );

  // SEQUENCER
  logic         peak_ready_register;
  logic         cand_valid_register;
  logic         retune_valid_register;
  logic         capture_start;
  logic         capturing;
  logic         banks_busy;
  logic         lane_start;
  logic [31:0]  lane_word;
  logic         lane_buffer;
  logic         lane_written;
  logic         engine_start;
  logic         engine_buffer;
  logic         engine_side;
  logic [31:0]  engine_word;
  logic [39:0]  config_lo;
  logic [39:0]  config_origin;
  logic [29:0]  config_step;
  logic [31:0]  config_recip;
  logic         result_valid;
  logic [15:0]  result_gscn;
  logic [29:0]  result_residual;
  logic [16:0]  result_weight;
  logic [20:0]  result_offset;
  logic         result_no_peak;
  logic         pass_start;
  logic         solve_start;
  logic         solve_done;
  logic [29:0]  fit_slope;
  logic [31:0]  fit_offset;
  logic         fit_no_fit;
  logic         fit_offset_only;
  logic         correct_start;
  logic [31:0]  correct_frequency;
  logic [29:0]  correct_residual;
  logic         correct_done;
  logic [31:0]  correct_word;

  peel_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (core_clk),
    .rst                (core_reset),
    .scan_en            (scan_en),
    .command_take       (command_take),
    .command_word       (command_held[145:143]),
    .command_two_pass   (command_held[142]),
    .command_lo         (command_held[141:102]),
    .command_origin     (command_held[101:62]),
    .command_step       (command_held[61:32]),
    .command_recip      (command_held[31:0]),
    .status_flags       (status_flags),
    .status_retune      (status_retune),
    .status_offset      (status_offset),
    .status_pass_cycles (status_pass_cycles),
    .peak_data          (peak_data),
    .peak_valid         (peak_valid),
    .peak_ready         (peak_ready_register),
    .cand_data          (cand_data),
    .cand_valid         (cand_valid_register),
    .cand_ready         (cand_ready),
    .retune_word        (retune_word),
    .retune_valid       (retune_valid_register),
    .retune_ready       (retune_ready),
    .capture_start      (capture_start),
    .capturing          (capturing),
    .banks_busy         (banks_busy),
    .lane_start         (lane_start),
    .lane_word          (lane_word),
    .lane_buffer        (lane_buffer),
    .lane_written       (lane_written),
    .engine_start       (engine_start),
    .engine_buffer      (engine_buffer),
    .engine_side        (engine_side),
    .engine_word        (engine_word),
    .config_lo          (config_lo),
    .config_origin      (config_origin),
    .config_step        (config_step),
    .config_recip       (config_recip),
    .result_valid       (result_valid),
    .result_gscn        (result_gscn),
    .result_residual    (result_residual),
    .result_weight      (result_weight),
    .result_offset      (result_offset),
    .result_no_peak     (result_no_peak),
    .pass_start         (pass_start),
    .solve_start        (solve_start),
    .solve_done         (solve_done),
    .fit_slope          (fit_slope),
    .fit_offset         (fit_offset),
    .fit_no_fit         (fit_no_fit),
    .fit_offset_only    (fit_offset_only),
    .correct_start      (correct_start),
    .correct_frequency  (correct_frequency),
    .correct_residual   (correct_residual),
    .correct_done       (correct_done),
    .correct_word       (correct_word)
  );

  // FRONT END
  logic         s_axis_tready_register;
  logic         zoom_read_enable;
  logic         zoom_read_buffer;
  logic [5:0]   zoom_read_address;
  logic [63:0]  zoom_read_data;

  peel_front_end #(
    .LANES (LANES)
  ) u_front_end (
    .clk               (core_clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready_register),
    .capture_start     (capture_start),
    .capturing         (capturing),
    .banks_busy        (banks_busy),
    .cand_start        (lane_start),
    .cand_word         (lane_word),
    .cand_buffer       (lane_buffer),
    .cand_written      (lane_written),
    .zoom_read_enable  (zoom_read_enable),
    .zoom_read_buffer  (zoom_read_buffer),
    .zoom_read_address (zoom_read_address),
    .zoom_read_data    (zoom_read_data)
  );

  // BACK END
  peel_back_end u_back_end (
    .clk               (core_clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .cand_start        (engine_start),
    .cand_buffer       (engine_buffer),
    .cand_side         (engine_side),
    .cand_word         (engine_word),
    .zoom_read_enable  (zoom_read_enable),
    .zoom_read_buffer  (zoom_read_buffer),
    .zoom_read_address (zoom_read_address),
    .zoom_read_data    (zoom_read_data),
    .config_lo         (config_lo),
    .config_origin     (config_origin),
    .config_step       (config_step),
    .config_recip      (config_recip),
    .result_valid      (result_valid),
    .result_gscn       (result_gscn),
    .result_residual   (result_residual),
    .result_weight     (result_weight),
    .result_offset     (result_offset),
    .result_no_peak    (result_no_peak),
    .pass_start        (pass_start),
    .solve_start       (solve_start),
    .solve_done        (solve_done),
    .fit_slope         (fit_slope),
    .fit_offset        (fit_offset),
    .fit_no_fit        (fit_no_fit),
    .fit_offset_only   (fit_offset_only),
    .correct_start     (correct_start),
    .correct_frequency (correct_frequency),
    .correct_residual  (correct_residual),
    .correct_done      (correct_done),
    .correct_word      (correct_word)
  );

  // PORTS IN RESET
  // Ready and valid are masked by the synchronized reset itself, so that no
  // edge that samples the reset asserted can complete a transfer.
  assign s_axis_tready = s_axis_tready_register & core_reset_n;
  assign peak_ready = peak_ready_register & core_reset_n;
  assign cand_valid = cand_valid_register & core_reset_n;
  assign retune_valid = retune_valid_register & core_reset_n;
  assign ring_out_valid = ring_out_valid_register & ring_reset_n;

  // SCAN
  // The chains are stitched after synthesis and take over scan_out and scan_in.
  logic         unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^{scan_in, test_mode};

endmodule
