`timescale 1ns/1ps

module peel_clock_gate_tb;

  import peel_gate_check_pkg::*;

  localparam real CORE_PERIOD_NS = 0.9042;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.1;
  localparam real RESET_NS = 48.0;
  localparam int GATES = 26;            // two in each mixer lane, one in each channel, then by unit
  localparam int SHIFT_CYCLES = 200;

  localparam logic [7:0] COMMAND = 8'h00;
  localparam logic [7:0] CONFIG = 8'h04;
  localparam logic [7:0] LO_LOW = 8'h08;
  localparam logic [7:0] ORIGIN_LOW = 8'h10;
  localparam logic [7:0] STEP = 8'h18;
  localparam logic [7:0] RECIP = 8'h1C;
  localparam logic [7:0] STATUS = 8'h20;

  localparam logic [31:0] CAPTURE = 32'd1;
  localparam logic [31:0] START = 32'd2;
  localparam logic [31:0] CLEAR = 32'd4;
  localparam int PEAKS = 2;

  // CHECKERS
  bind peel_mixer_lane peel_gate_check u_gate_check (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (u_clock_gate.enable),
    .work      (u_clock_gate.enable),
    .gated_clk (lane_clk)
  );

  bind peel_fine_bin peel_gate_check u_gate_check (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (u_rotator_gate.enable),
    .work      (u_rotator_gate.enable),
    .gated_clk (rotator_clk)
  );

  bind peel_cordic_vector peel_gate_check u_gate_check (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (u_vector_gate.enable),
    .work      (u_vector_gate.enable),
    .gated_clk (vector_clk)
  );

  bind peel_cordic_linear peel_gate_check u_gate_check (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (u_linear_gate.enable),
    .work      (u_linear_gate.enable),
    .gated_clk (linear_clk)
  );

  bind peel_regression peel_gate_check u_gate_check (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (u_regression_gate.enable),
    .work      (u_regression_gate.enable),
    .gated_clk (regression_clk)
  );

  bind peel_candidate_table peel_gate_check u_gate_check (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (u_clock_gate.enable),
    .work      (u_clock_gate.enable),
    .gated_clk (gated_clk)
  );

  // The gates below pass only the edges at which their registers load, and
  // their work term restates each register's load condition from the RTL.
  bind peel_mixer_lane peel_gate_check #(.RESET(1'b0)) u_hold_check (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (u_hold_gate.enable),
    .work      (cand_start | last),
    .gated_clk (hold_clk)
  );

  // The hold gate also passes the cand_start edges, at which the dumped sums
  // must keep their value.
  bind peel_decimator peel_load_check #(.WIDTH(46)) u_load_check (
    .clk   (hold_clk),
    .load  (last),
    .value ({hold_i, hold_q})
  );

  bind peel_sequencer peel_gate_check #(.RESET(1'b0)) u_gate_check (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (u_data_gate.enable),
    .work      (command_take | (command_take & ~running) | prepared | (launch & launch_lane) |
                (launch & (run_state == RUN_SLOTS)) | (fetch_state == FETCH_DATA) |
                ((fetch_state == FETCH_CORRECT) & correct_done) | result_valid | peak_store),
    .gated_clk (data_clk)
  );

  bind peel_capture_writer peel_gate_check #(.RESET(1'b0)) u_gate_check (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (u_data_gate.enable),
    .work      ((s_axis_tready & storing) | store_beat | first_half | second_half),
    .gated_clk (data_clk)
  );

  bind peel_cfo peel_gate_check #(.RESET(1'b0)) u_status_check (
    .clk       (core_clk),
    .rst       (core_reset),
    .scan_en   (scan_en),
    .enable    (u_status_source.gate.u_held_gate.enable),
    .work      (u_status_source.start),
    .gated_clk (u_status_source.held_clk)
  );

  bind peel_peak_interp peel_gate_check #(.RESET(1'b0)) u_gate_check (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (u_data_gate.enable),
    .work      (magnitude_valid | (magnitude_valid && interior && better) | (magnitude_valid && grab) |
                scanned | measured | linear_done | (curved && (curvature[18] || curvature == '0))),
    .gated_clk (data_clk)
  );

  bind peel_raster_snap peel_gate_check u_gate_check (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (u_snap_gate.enable),
    .work      (start || state != IDLE || done),
    .gated_clk (snap_clk)
  );

  bind peel_regression peel_gate_check u_solver_check (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (u_solver_gate.enable),
    .work      (solver_start || solver_busy || solve_done),
    .gated_clk (solver_clk)
  );

  bind peel_capture_channel peel_gate_check #(.RESET(1'b0)) u_gate_check (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (u_high_gate.enable),
    .work      (|output_valid),
    .gated_clk (high_clk)
  );

  bind peel_zoom_buffers peel_gate_check #(.RESET(1'b0)) u_gate_check (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (u_write_gate.enable),
    .work      (cand_start | (|lane_write)),
    .gated_clk (write_clk)
  );

  bind peel_fine_bin peel_gate_check #(.RESET(1'b0)) u_candidate_check (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (u_candidate_gate.enable),
    .work      (cand_start || read_enable),
    .gated_clk (candidate_clk)
  );

  bind peel_back_end peel_gate_check #(.RESET(1'b0)) u_tail_check (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (u_tail_gate.enable),
    .work      (bin_valid),
    .gated_clk (tail_clk)
  );

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // DUT
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [31:0]  peak_data = '0;
  logic         peak_valid = 1'b0;
  logic         peak_ready;
  logic [95:0]  cand_data;
  logic         cand_valid;
  logic         cand_ready = 1'b1;
  logic [31:0]  retune_word;
  logic         retune_valid;
  logic         retune_ready = 1'b1;
  logic [47:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_out_data;
  logic         ring_out_valid;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_out;

  peel_cfo dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .peak_data      (peak_data),
    .peak_valid     (peak_valid),
    .peak_ready     (peak_ready),
    .cand_data      (cand_data),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .retune_word    (retune_word),
    .retune_valid   (retune_valid),
    .retune_ready   (retune_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  int stimulus_faults = 0;
  int results = 0;
  int retune_words = 0;

  always @(posedge core_clk) begin
    if (cand_valid && cand_ready) begin
      results++;
    end
    if (retune_valid && retune_ready) begin
      retune_words++;
    end
  end

  // RING ACCESS
  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    @(negedge ring_clk);
    ring_in_data = {4'd1, 2'b00, 1'b0, write, address, data};
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    value = '0;
    repeat (4) begin
      @(negedge ring_clk);
      if (ring_out_valid && ring_out_data[39:32] == address) begin
        value = ring_out_data[31:0];
      end
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_access(1'b1, address, data, unused);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_access(1'b0, STATUS, 32'd0, status);
      if ((status & mask) == value) begin
        return;
      end
    end
    $display("GATES stimulus stuck: %s, last STATUS %h", what, status);
    stimulus_faults++;
  endtask

  // STEPS
  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_status(32'h0004_0083, 32'h0, "core not back after its reset");
  endtask

  task automatic capture_and_start();
    int beats;
    ring_write(COMMAND, CAPTURE);
    wait_status(32'h0004_0001, 32'h0000_0001, "capture not started");
    beats = 0;
    while (beats < 512) begin
      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {4{16'(beats * 37), 16'(beats * 11 - 5000)}};
      @(posedge core_clk);
      if (s_axis_tready) begin
        beats++;
      end
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    wait_status(32'h0000_0005, 32'h0000_0004, "capture not complete");
    for (int index = 0; index < PEAKS; index++) begin
      @(negedge core_clk);
      peak_valid = 1'b1;
      peak_data = {20'd1000, 1'b0, 11'(40 + 300 * index)};
      @(posedge core_clk);
      while (!peak_ready) begin
        @(posedge core_clk);
      end
    end
    @(negedge core_clk);
    peak_valid = 1'b0;
    ring_write(COMMAND, START);
  endtask

  // STIMULUS
  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_write(CONFIG, 32'd0);
    ring_write(LO_LOW, 32'h7555_5555);
    ring_write(ORIGIN_LOW, 32'h6800_0000);
    ring_write(STEP, 32'h0300_0000);
    ring_write(RECIP, 32'h0055_5555);

    // core reset in the first candidate, with the lanes, rotator and vectoring CORDIC at work
    capture_and_start();
    repeat (700) @(posedge core_clk);
    core_reset();

    // core reset with every unit idle, so that only the reset opens the gates
    repeat (200) @(posedge core_clk);
    core_reset();

    // shift mode while idle, then with the core reset asserted
    @(negedge core_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) @(posedge core_clk);
    core_reset();
    @(negedge core_clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    repeat (20) @(posedge core_clk);

    // a whole run, so that every gate opens for work and closes after it
    ring_write(COMMAND, CLEAR);
    results = 0;
    retune_words = 0;
    capture_and_start();
    for (int cycle = 0; cycle < 8000 && retune_words == 0; cycle++) begin
      @(posedge core_clk);
    end
    wait_status(32'h0004_0002, 32'h0, "run not finished");
    repeat (200) @(posedge core_clk);
    if (retune_words != 1 || results != PEAKS) begin
      $display("GATES stimulus incomplete: %0d retune words and %0d of %0d results", retune_words, results, PEAKS);
      stimulus_faults++;
    end
    finish();
  end

  // Every gate must have been checked in each condition, so that a bind that matches nothing fails.
  task automatic finish();
    int unchecked;
    unchecked = 0;
    if (registered != GATES) begin
      $display("GATES FAIL %0d checkers bound, %0d clock gates expected", registered, GATES);
      unchecked++;
    end
    for (int index = 0; index < registered && index < MAX_GATES; index++) begin
      $display("GATES %s: %0d edges in reset, %0d in shift, %0d with work, %0d held", names[index],
               reset_edges[index], scan_edges[index], work_edges[index], held_edges[index]);
      if ((resets[index] && reset_edges[index] == 0) || scan_edges[index] == 0 || held_edges[index] == 0 ||
          work_edges[index] == 0) begin
        $display("GATES FAIL %s was not checked in reset, in shift, at work and while idle", names[index]);
        unchecked++;
      end
    end
    if (failures == 0 && stimulus_faults == 0 && unchecked == 0) begin
      $display("GATES PASS");
    end else begin
      $display("GATES FAIL %0d gate faults, %0d stimulus faults, %0d unchecked", failures, stimulus_faults,
               unchecked);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(100000.0);
    $display("GATES FAIL watchdog at %0.0f ns", $realtime);
    stimulus_faults++;
    finish();
  end

endmodule
