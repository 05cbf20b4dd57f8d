// Self-checking top-level testbench of the carrier-offset resolver.
module peel_cfo_tb;

  // REGISTERS AND FIELDS
  localparam logic [7:0] COMMAND = 8'h00;
  localparam logic [7:0] CONFIG = 8'h04;
  localparam logic [7:0] STATUS = 8'h20;
  localparam logic [7:0] RETUNE = 8'h24;
  localparam logic [7:0] OFFSET = 8'h28;
  localparam logic [7:0] PASS_CYCLES = 8'h2C;

  localparam logic [2:0] CAPTURE = 3'b001;
  localparam logic [2:0] START = 3'b010;
  localparam logic [2:0] CLEAR = 3'b100;

  localparam logic [31:0] CAPTURING = 32'h0000_0001;
  localparam logic [31:0] RUNNING = 32'h0000_0002;
  localparam logic [31:0] CAPTURED = 32'h0000_0004;
  localparam logic [31:0] OVERFLOW = 32'h0000_0008;
  localparam logic [31:0] NO_FIT = 32'h0000_0010;
  localparam logic [31:0] OFFSET_ONLY = 32'h0000_0020;
  localparam logic [31:0] REJECTED = 32'h0000_0040;
  localparam logic [31:0] CORE_RESET = 32'h0000_0080;
  localparam logic [31:0] PEAKS = 32'h0000_FF00;
  localparam logic [31:0] PASSES = 32'h0003_0000;
  localparam logic [31:0] PENDING = 32'h0004_0000;

  localparam real RESET_MIN_NS = 48.0;
  localparam int SLOT_CYCLES = 544;

  // stream, peak and sink modes
  localparam int IDLE = 0;
  localparam int LINE = 1;
  localparam int FULL = 2;
  localparam int GAPS = 3;
  localparam int BACK_TO_BACK = 0;
  localparam int SPREAD = 1;
  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int STALLS = 2;
  localparam int SPARSE = 3;
  localparam int NEVER = 4;

  // CLOCKS AND RESETS
  real core_period_ns = 0.9042;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 0.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  realtime last_core_edge = 0.0;
  realtime last_ring_edge = 0.0;
  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
    core_cycle = core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    last_ring_edge = $realtime;
    ring_cycle = ring_cycle + 1;
  end

  // DUT
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [31:0]  peak_data;
  logic         peak_valid;
  logic         peak_ready;
  logic [95:0]  cand_data;
  logic         cand_valid;
  logic         cand_ready;
  logic [31:0]  retune_word;
  logic         retune_valid;
  logic         retune_ready;
  logic [47:0]  ring_in_data;
  logic         ring_in_valid;
  logic [47:0]  ring_out_data;
  logic         ring_out_valid;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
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
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // AGENTS
  int ring_errors;
  int stream_errors;
  int peak_errors;
  int result_errors;

  peel_tb_ring_master u_ring_master (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .errors         (ring_errors)
  );

  peel_tb_stream_source u_stream_source (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .errors        (stream_errors)
  );

  peel_tb_peak_source u_peak_source (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .peak_data  (peak_data),
    .peak_valid (peak_valid),
    .peak_ready (peak_ready),
    .errors     (peak_errors)
  );

  peel_tb_result_sink u_result_sink (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cand_data    (cand_data),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .retune_word  (retune_word),
    .retune_valid (retune_valid),
    .retune_ready (retune_ready),
    .errors       (result_errors)
  );

  // RUN STATE
  string test_name = "workload";
  string case_root = "tests/cases";
  string phase = "start";
  int seed = 1;
  int max_errors = 1;
  int bench_errors = 0;
  real watchdog_us = 400.0;
  int sweep_step = 1;
  string small_case = "pass2";

  string case_name = "";
  string case_path = "";
  logic [31:0] case_config [8];
  int case_peaks = 0;
  int case_entries = 0;
  logic [31:0] case_flags = '0;
  int case_passes = 0;

  int start_edge = 0;
  logic [31:0] last_pass_cycles = '0;
  logic expect_rejected = 1'b0;

  function automatic int error_total();
    return bench_errors + ring_errors + stream_errors + peak_errors + result_errors;
  endfunction

  task automatic fail(input string message);
    bench_errors = bench_errors + 1;
    $display("BENCH FAIL %0.3f ns %s: %s", $realtime, phase, message);
  endtask

  task automatic note(input string message);
    $display("INFO %0.3f ns %s: %s", $realtime, phase, message);
  endtask

  task automatic end_test();
    $display("INFO test %s seed %0d: %0.3f us simulated, %0d core cycles, %0d ring words checked (%0d reads and %0d writes served, %0d dropped)",
             test_name, seed, $realtime / 1000.0, core_cycle, u_ring_master.words_checked, u_ring_master.served_reads,
             u_ring_master.served_writes, u_ring_master.words_dropped);
    $display("INFO stream: %0d beats accepted, %0d of them discarded; %0d peaks accepted; %0d retune words and %0d results",
             u_stream_source.transfers, u_stream_source.discarded, u_peak_source.accepted, u_result_sink.total_retune,
             u_result_sink.total_cand);
    if (error_total() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_total(), test_name);
    end
    $finish;
  endtask

  function automatic string describe_status(input logic [31:0] status);
    return $sformatf("STATUS 0x%08h (capturing %0d running %0d captured %0d overflow %0d no_fit %0d offset_only %0d rejected %0d core_reset %0d peaks %0d passes %0d pending %0d)",
                     status, status[0], status[1], status[2], status[3], status[4], status[5], status[6], status[7],
                     status[15:8], status[17:16], status[18]);
  endfunction

  // WAITS
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Step off both clocks' edges, so that every monitor sees a reset change at a well-defined edge.
  task automatic settle();
    realtime now;
    now = $realtime;
    while (now - last_core_edge < 0.05 || last_core_edge + core_period_ns - now < 0.05 ||
           now - last_ring_edge < 0.05 || last_ring_edge + ring_period_ns - now < 0.05) begin
      #0.02;
      now = $realtime;
    end
  endtask

  task automatic set_resets(input logic core_level, input logic ring_level);
    settle();
    core_rst_n = core_level;
    ring_rst_n = ring_level;
  endtask

  task automatic pulse_core_reset(input real length_ns);
    note($sformatf("core reset for %0.1f ns", length_ns));
    set_resets(1'b0, ring_rst_n);
    #(length_ns);
    set_resets(1'b1, ring_rst_n);
  endtask

  task automatic pulse_ring_reset(input real length_ns);
    note($sformatf("ring reset for %0.1f ns", length_ns));
    set_resets(core_rst_n, 1'b0);
    #(length_ns);
    set_resets(core_rst_n, 1'b1);
    ring_cycles(2);
  endtask

  task automatic pulse_both_resets(input real length_ns);
    note($sformatf("both resets for %0.1f ns", length_ns));
    set_resets(1'b0, 1'b0);
    #(length_ns);
    release_resets();
  endtask

  // The node drops words for three edges after its reset ends, so the ring waits that long.
  task automatic release_resets();
    set_resets(1'b1, 1'b1);
    ring_cycles(2);
  endtask

  // REGISTER ACCESS
  task automatic read_status(output logic [31:0] status);
    u_ring_master.read(STATUS, status);
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int attempts, input string what,
                             output logic [31:0] status);
    for (int attempt = 0; attempt < attempts; attempt++) begin
      read_status(status);
      if ((status & mask) == value) begin
        return;
      end
    end
    fail($sformatf("%s: expected 0x%08h under mask 0x%08h, last %s", what, value, mask, describe_status(status)));
  endtask

  task automatic command(input logic [2:0] bits);
    logic [31:0] status;
    u_ring_master.write(COMMAND, {29'b0, bits});
    poll_status(PENDING, 32'h0, 40, $sformatf("command 0x%0h still pending", bits), status);
  endtask

  // CASE FILES
  task automatic load_case(input string name);
    case_name = name;
    case_path = {case_root, "/", name};
    case_config[7] = 32'h5A5A_0006;
    $readmemh({case_path, "/config.hex"}, case_config);
    if (case_config[7] == 32'h5A5A_0006) begin
      fail($sformatf("case %s: config.hex is missing or short", case_path));
      end_test();
    end
    case_peaks = int'(case_config[7]);
    case_entries = case_peaks > 128 ? 128 : case_peaks;
    u_stream_source.load({case_path, "/capture.hex"});
    u_peak_source.load({case_path, "/peaks.hex"}, case_peaks);
    u_result_sink.load(case_path, case_entries);
    case_flags = u_result_sink.expect_retune[2] & (OVERFLOW | NO_FIT | OFFSET_ONLY);
    case_passes = int'(u_result_sink.expect_retune[3]);
    note($sformatf("case %s: %0d peaks offered, %0d passes, retune 0x%08h", name, case_peaks, case_passes,
                   u_result_sink.expect_retune[0]));
  endtask

  // RUN STEPS
  task automatic configure();
    logic [31:0] value;
    phase = {case_name, " configure"};
    for (int index = 0; index < 7; index++) begin
      u_ring_master.write(8'(CONFIG + 4 * index), case_config[index]);
    end
    for (int index = 0; index < 7; index++) begin
      u_ring_master.read(8'(CONFIG + 4 * index), value);
    end
  endtask

  task automatic capture(input int mode, input int junk_after);
    logic [31:0] status;
    logic complete;
    phase = {case_name, " capture"};
    u_stream_source.stop_junk();
    command(CAPTURE);
    poll_status(CAPTURING | CAPTURED | REJECTED, CAPTURING, 40, "CAPTURE not taken", status);
    u_stream_source.arm_file();
    u_stream_source.send_capture(mode);
    u_stream_source.wait_capture(mode == LINE ? 512 * 40 + 2000 : 512 * 12 + 2000, complete);
    poll_status(CAPTURING | CAPTURED, CAPTURED, 40, "capture did not end with captured set", status);
    u_stream_source.junk_mode = junk_after;
  endtask

  task automatic load_peaks(input int first, input int count, input int mode, input int table_count,
                            input logic overflow);
    logic [31:0] status;
    logic done;
    phase = {case_name, " peaks"};
    u_peak_source.expect_ready = 1'b1;
    u_peak_source.offer(first, count, mode);
    u_peak_source.wait_offered(count * 20 + 400, done);
    if (!done) begin
      fail($sformatf("%0d peaks not taken within %0d cycles", count, count * 20 + 400));
    end
    poll_status(PEAKS | OVERFLOW, {16'h0, 8'(table_count), 8'h0} | (overflow ? OVERFLOW : 32'h0), 40,
                "table count or overflow wrong after loading peaks", status);
  endtask

  task automatic start_run();
    logic [31:0] status;
    phase = {case_name, " start"};
    u_peak_source.expect_ready = 1'b0;
    u_result_sink.arm();
    start_edge = u_result_sink.edge_index;
    command(START);
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_status(status);
      if (status[1] || u_result_sink.done) begin
        break;
      end
    end
    if (!status[1] && !u_result_sink.done) begin
      fail($sformatf("START did not start a run: %s", describe_status(status)));
    end
    if (!u_result_sink.done) begin
      u_peak_source.expect_busy = 1'b1;
    end
    expect_rejected = 1'b0;
    phase = {case_name, " run"};
  endtask

  task automatic wait_output(input int limit);
    logic complete;
    u_result_sink.wait_done(limit, complete);
    u_peak_source.expect_busy = 1'b0;
  endtask

  task automatic check_after_run(input int peaks_after);
    logic [31:0] status;
    logic [31:0] value;
    int run_cycles;
    phase = {case_name, " check"};
    core_cycles(12);
    u_peak_source.expect_ready = 1'b1;
    poll_status(RUNNING | PENDING | PEAKS | OVERFLOW, {16'h0, 8'(peaks_after), 8'h0}, 60,
                "status after the run", status);
    if ((status & (NO_FIT | OFFSET_ONLY)) != (case_flags & (NO_FIT | OFFSET_ONLY))) begin
      fail($sformatf("no_fit/offset_only after the run: expected no_fit %0d offset_only %0d, %s", case_flags[4],
                     case_flags[5], describe_status(status)));
    end
    if (int'((status & PASSES) >> 16) != case_passes) begin
      fail($sformatf("passes: expected %0d, %s", case_passes, describe_status(status)));
    end
    if (!status[2] || status[0] || status[7]) begin
      fail($sformatf("after a run captured should be set, capturing and core_reset clear: %s", describe_status(status)));
    end
    if (status[6] != expect_rejected) begin
      fail($sformatf("rejected: expected %0d, %s", expect_rejected, describe_status(status)));
    end
    u_ring_master.read(RETUNE, value);
    if (value != u_result_sink.expect_retune[0]) begin
      fail($sformatf("RETUNE register 0x%08h, expected 0x%08h", value, u_result_sink.expect_retune[0]));
    end
    u_ring_master.read(OFFSET, value);
    if (value != u_result_sink.expect_retune[1]) begin
      fail($sformatf("OFFSET register %0d, expected %0d", $signed(value), $signed(u_result_sink.expect_retune[1])));
    end
    u_ring_master.read(PASS_CYCLES, value);
    last_pass_cycles = value;
    run_cycles = u_result_sink.retune_edge - start_edge;
    if (case_entries > 0) begin
      if (int'(value) < case_entries * 512 || int'(value) > run_cycles) begin
        fail($sformatf("PASS_CYCLES %0d outside %0d (reads of %0d candidates) to %0d (START to the retune word)",
                       value, case_entries * 512, case_entries, run_cycles));
      end
    end
    note($sformatf("run done: PASS_CYCLES %0d, START to retune word %0d cycles, START to last result %0d cycles",
                   value, run_cycles, u_result_sink.done_edge - start_edge));
  endtask

  task automatic full_run(input string name, input int stream_mode, input int peak_mode);
    load_case(name);
    configure();
    capture(stream_mode, u_stream_source.junk_mode);
    load_peaks(0, case_peaks, peak_mode, case_entries, case_peaks > 128);
    start_run();
    wait_output(run_limit());
    check_after_run(0);
  endtask

  function automatic int run_limit();
    return (case_passes + 1) * (case_entries + 2) * 1100 + 20000;
  endfunction

  // Wait until the core is back from its reset and idle.
  task automatic recover(input string what);
    logic [31:0] status;
    poll_status(CORE_RESET | PENDING | RUNNING | CAPTURING, 32'h0, 60, {what, ": core not back after the reset"}, status);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    string name;
    realtime run_start_ns;
    realtime run_end_ns;
    logic polling;
    logic [31:0] status;
    if (!$value$plusargs("case=%s", name)) begin
      name = "workload";
    end
    load_case(name);
    u_stream_source.junk_mode = LINE;
    configure();
    capture(LINE, LINE);
    load_peaks(0, case_peaks, BACK_TO_BACK, case_entries, case_peaks > 128);
    start_run();
    run_start_ns = $realtime;

    // status polling as software would do it
    polling = 1'b1;
    fork
      begin
        wait_output(run_limit());
        run_end_ns = $realtime;
        polling = 1'b0;
      end
      begin
        while (polling) begin
          ring_cycles(200);
          if (polling) begin
            read_status(status);
          end
        end
      end
    join
    check_after_run(0);
    if (case_entries > 0) begin
      $display("FIGURE candidate_cycles %0.2f", real'(last_pass_cycles) / real'(case_entries));
    end
    $display("FIGURE run_start_ns %0.1f", run_start_ns);
    $display("FIGURE run_end_ns %0.1f", run_end_ns);
  endtask

  // TEST: SINGLE CASES
  task automatic test_cases(input string default_names);
    string names;
    string name;
    int start;
    if (!$value$plusargs("case=%s", names)) begin
      names = default_names;
    end
    u_stream_source.junk_mode = GAPS;
    start = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        name = names.substr(start, index - 1);
        start = index + 1;
        full_run(name, FULL, SPREAD);
      end
    end
  endtask

  // TEST: OVERFLOW
  task automatic test_overflow();
    logic [31:0] status;
    load_case("peaks130");
    if (case_peaks <= 128) begin
      fail($sformatf("case peaks130 offers %0d peaks, more than 128 are needed", case_peaks));
    end
    configure();
    capture(FULL, IDLE);
    load_peaks(0, case_peaks, BACK_TO_BACK, 128, 1'b1);
    start_run();

    // The next run's peaks wait on peak_ready through the run, and enter only after it.
    u_peak_source.load({case_root, "/peaks2/peaks.hex"}, 2);
    u_peak_source.offer(0, 2, BACK_TO_BACK);
    wait_output(run_limit());
    check_after_run(2);

    load_case("peaks2");
    configure();
    capture(FULL, IDLE);
    poll_status(PEAKS | OVERFLOW, 32'h0000_0200, 20, "surplus peaks entered the next table", status);
    start_run();
    wait_output(run_limit());
    check_after_run(0);
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure();
    logic [31:0] cycles [3];
    int modes [3][2];
    modes = '{'{ALWAYS, ALWAYS}, '{RANDOM, RANDOM}, '{STALLS, SPARSE}};
    load_case(small_case);
    configure();
    capture(FULL, GAPS);
    for (int round = 0; round < 3; round++) begin
      u_result_sink.cand_mode = modes[round][0];
      u_result_sink.retune_mode = modes[round][1];
      note($sformatf("run %0d: cand ready mode %0d, retune ready mode %0d", round, modes[round][0], modes[round][1]));
      load_peaks(0, case_peaks, SPREAD, case_entries, case_peaks > 128);
      start_run();
      wait_output(run_limit() + 400000);
      check_after_run(0);
      cycles[round] = last_pass_cycles;
    end
    if (cycles[1] != cycles[0] || cycles[2] != cycles[0]) begin
      fail($sformatf("backpressure changed PASS_CYCLES: %0d, %0d, %0d", cycles[0], cycles[1], cycles[2]));
    end
    u_result_sink.cand_mode = ALWAYS;
    u_result_sink.retune_mode = ALWAYS;
  endtask

  // Reset in each core cycle of a command transfer, with the status transfers running under it.
  task automatic sweep_command_transfer(input int which, input int first, input int last, input int step);
    logic [31:0] status;
    int slot;
    logic [47:0] returned;
    logic lost;
    for (int offset = first; offset <= last; offset += step) begin
      phase = $sformatf("sweep offset %0d", offset);
      u_peak_source.expect_ready = 1'b1;
      u_peak_source.offer(0, 2, BACK_TO_BACK);
      core_cycles(8);
      poll_status(PEAKS, 32'h0000_0200, 40, "two peaks not counted", status);

      u_ring_master.post({4'd1, 2'b00, 1'b0, 1'b1, COMMAND, 29'b0, CLEAR}, slot);
      ring_cycles(2);
      core_cycles(offset);
      #(core_period_ns / 4.0);
      set_resets(which == 1 ? core_rst_n : 1'b0, which == 0 ? ring_rst_n : 1'b0);
      #(RESET_MIN_NS);
      release_resets();
      u_ring_master.collect(slot, returned, lost);

      recover("sweep");
      poll_status(PEAKS | OVERFLOW | CAPTURED, 32'h0, 40, "table or flags not clear after the reset", status);
      read_configuration();
      u_peak_source.offer(0, 1, BACK_TO_BACK);
      core_cycles(8);
      poll_status(PEAKS, 32'h0000_0100, 40, "status does not follow the table after the reset", status);
      command(CLEAR);
      poll_status(PEAKS | REJECTED, 32'h0, 40, "CLEAR after the reset not carried out", status);
    end
  endtask

  task automatic read_configuration();
    logic [31:0] value;
    for (int index = 0; index < 7; index++) begin
      u_ring_master.read(8'(CONFIG + 4 * index), value);
    end
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    logic [31:0] status;
    logic seen;
    int slot;
    logic [47:0] returned;
    logic lost;
    load_case(small_case);
    configure();
    u_stream_source.junk_mode = FULL;

    // mid-capture
    phase = "core reset mid-capture";
    u_stream_source.stop_junk();
    command(CAPTURE);
    poll_status(CAPTURING | REJECTED, CAPTURING, 40, "CAPTURE not taken", status);
    u_stream_source.arm_file();
    u_stream_source.send_capture(FULL);
    while (u_stream_source.stored_count < 200 && !u_stream_source.capture_aborted) begin
      core_cycles(1);
    end
    u_stream_source.junk_mode = FULL;
    pulse_core_reset(RESET_MIN_NS);
    if (!u_stream_source.capture_aborted) begin
      fail("capture not seen as stopped by the reset");
    end
    recover("mid-capture");
    poll_status(CAPTURING | CAPTURED | PEAKS, 32'h0, 40, "capture state after the reset", status);
    read_configuration();
    core_cycles(2000);

    // mid-pass
    phase = "core reset mid-pass";
    capture(FULL, FULL);
    load_peaks(0, case_peaks, BACK_TO_BACK, case_entries, 1'b0);
    start_run();
    core_cycles(SLOT_CYCLES + 300);
    u_peak_source.expect_busy = 1'b0;
    pulse_core_reset(RESET_MIN_NS);
    recover("mid-pass");
    poll_status(PEAKS | CAPTURED | OVERFLOW | NO_FIT | OFFSET_ONLY | REJECTED, 32'h0, 40, "flags after the reset",
                status);
    core_cycles(2000);
    u_peak_source.expect_ready = 1'b1;

    // mid-output, with the result port stalled
    phase = "core reset mid-output";
    capture(FULL, FULL);
    load_peaks(0, case_peaks, BACK_TO_BACK, case_entries, 1'b0);
    u_result_sink.cand_mode = NEVER;
    start_run();
    for (int cycles = 0; cycles < run_limit() && !u_result_sink.retune_seen; cycles += 16) begin
      core_cycles(16);
    end
    if (!u_result_sink.retune_seen) begin
      fail("no retune word before the reset that should cut the output");
    end
    core_cycles(200);
    u_peak_source.expect_busy = 1'b0;
    pulse_core_reset(RESET_MIN_NS);
    u_result_sink.cand_mode = RANDOM;
    recover("mid-output");
    core_cycles(2000);
    u_result_sink.cand_mode = ALWAYS;

    // long reset: the ring reports it
    phase = "long core reset";
    set_resets(1'b0, 1'b1);
    seen = 1'b0;
    for (int attempt = 0; attempt < 12; attempt++) begin
      read_status(status);
      seen = seen | status[7];
    end
    if (!seen) begin
      fail($sformatf("STATUS.core_reset never read 1 during a long core reset: %s", describe_status(status)));
    end
    set_resets(1'b1, 1'b1);
    recover("long reset");

    // command and status transfers
    sweep_command_transfer(0, 0, 80, sweep_step);

    // A peak waits through the reset and goes in the first cycle after it, and a command reaches the node on the
    // first ring edge after it.
    phase = "transfer after the core reset";
    u_peak_source.expect_ready = 1'b0;
    set_resets(1'b0, 1'b1);
    core_cycles(8);
    u_peak_source.offer(0, 1, BACK_TO_BACK);
    #(RESET_MIN_NS);
    @(posedge ring_clk);
    #(ring_period_ns / 2.0);
    set_resets(1'b1, 1'b1);
    u_ring_master.post({4'd1, 2'b00, 1'b0, 1'b1, COMMAND, 29'b0, CLEAR}, slot);
    core_cycles(8);
    if (u_peak_source.first_accept_high_edges > 4 || !u_peak_source.accepted_since_reset) begin
      fail($sformatf("peak held through the reset taken %0d edges after it", u_peak_source.first_accept_high_edges));
    end
    note($sformatf("peak held through the reset taken on edge %0d after it", u_peak_source.first_accept_high_edges));
    u_peak_source.expect_ready = 1'b1;
    u_ring_master.collect(slot, returned, lost);
    poll_status(PENDING | PEAKS | REJECTED, 32'h0, 40, "CLEAR written as the reset ended not carried out", status);

    phase = "clean run";
    full_run(small_case, FULL, BACK_TO_BACK);
  endtask

  // TEST: RING RESET
  task automatic test_ring_reset();
    logic [31:0] status;
    int slots [16];
    logic [47:0] returned;
    logic lost;
    load_case(small_case);
    configure();

    // mid ring access: words in every cycle across the whole reset
    phase = "ring reset mid-access";
    u_ring_master.traffic_percent = 100;
    ring_cycles(20);
    for (int index = 0; index < 8; index++) begin
      u_ring_master.post({4'd1, 2'b00, 1'b0, 1'b0, 8'(CONFIG + 4 * (index % 7)), 32'h0}, slots[index]);
    end
    ring_cycles(3);
    pulse_ring_reset(RESET_MIN_NS);
    for (int index = 0; index < 8; index++) begin
      u_ring_master.post({4'd1, 2'b00, 1'b0, 1'b0, 8'h00, 32'h0}, slots[8 + index]);
    end
    for (int index = 0; index < 16; index++) begin
      u_ring_master.collect(slots[index], returned, lost);
    end
    ring_cycles(20);
    u_ring_master.traffic_percent = 0;
    read_configuration();

    // mid-run: the run completes with the configuration sent at START
    phase = "ring reset mid-run";
    configure();
    capture(FULL, GAPS);
    load_peaks(0, case_peaks, BACK_TO_BACK, case_entries, 1'b0);
    start_run();
    core_cycles(SLOT_CYCLES + 200);
    u_ring_master.traffic_percent = 30;
    pulse_ring_reset(RESET_MIN_NS);
    u_ring_master.traffic_percent = 0;
    read_configuration();
    read_status(status);
    wait_output(run_limit());
    check_after_run(0);

    // command transfers
    phase = "ring reset sweep";
    configure();
    for (int offset = 0; offset < 8; offset++) begin
      phase = $sformatf("ring reset sweep offset %0d", offset);
      u_peak_source.offer(0, 1, BACK_TO_BACK);
      core_cycles(8);
      poll_status(PEAKS, 32'h0000_0100, 40, "peak not counted", status);
      u_ring_master.post({4'd1, 2'b00, 1'b0, 1'b1, COMMAND, 29'b0, CLEAR}, slots[0]);
      ring_cycles(2 + offset);
      #(ring_period_ns / 4.0);
      pulse_ring_reset(RESET_MIN_NS);
      u_ring_master.collect(slots[0], returned, lost);
      poll_status(PENDING, 32'h0, 40, "command pending after the ring reset", status);
      read_configuration();
      command(CLEAR);
      poll_status(PEAKS | REJECTED, 32'h0, 40, "CLEAR after the ring reset", status);
    end

    // a read in the first cycle after the reset
    phase = "access after the ring reset";
    set_resets(1'b1, 1'b0);
    #(RESET_MIN_NS);
    @(posedge ring_clk);
    #(ring_period_ns / 4.0);
    ring_rst_n = 1'b1;
    for (int index = 0; index < 6; index++) begin
      u_ring_master.post({4'd1, 2'b00, 1'b0, 1'b0, STATUS, 32'h0}, slots[index]);
    end
    for (int index = 0; index < 6; index++) begin
      u_ring_master.collect(slots[index], returned, lost);
      note($sformatf("read %0d after the ring reset %s", index, lost ? "dropped" : "served"));
    end

    phase = "clean run";
    full_run(small_case, FULL, BACK_TO_BACK);
  endtask

  // TEST: BOTH RESETS
  task automatic random_activity(input int cycles);
    u_result_sink.ignore = 1'b1;
    u_stream_source.ignore = 1'b1;
    u_result_sink.cand_mode = RANDOM;
    u_result_sink.retune_mode = RANDOM;
    u_peak_source.expect_ready = 1'b0;
    u_peak_source.expect_busy = 1'b0;
    u_stream_source.junk_mode = FULL;
    u_ring_master.traffic_percent = 50;
    for (int index = 0; index < 128; index++) begin
      u_peak_source.peak_words[index] = $urandom;
    end
    u_peak_source.offer(0, 40, SPREAD);
    repeat (cycles / 200) begin
      core_cycles(200);
      case ($urandom % 4)
        0: u_ring_master.write(COMMAND, 32'(1 << ($urandom % 3)));
        1: u_ring_master.write(8'(CONFIG + 4 * ($urandom % 7)), $urandom);
        default: ;
      endcase
    end
  endtask

  task automatic after_both_resets();
    logic [31:0] status;
    u_ring_master.traffic_percent = 0;
    u_result_sink.ignore = 1'b0;
    u_stream_source.ignore = 1'b0;
    u_result_sink.disarm();
    core_cycles(20);
    recover("both resets");
    read_configuration();
    poll_status(32'h0004_00FF, 32'h0, 40, "status flags after both resets", status);
    u_peak_source.expect_ready = 1'b1;
    u_peak_source.offer(0, 0, BACK_TO_BACK);
    command(CLEAR);
    poll_status(PEAKS | REJECTED, 32'h0, 40, "CLEAR after both resets", status);
    u_result_sink.cand_mode = ALWAYS;
    u_result_sink.retune_mode = ALWAYS;
  endtask

  task automatic test_both_resets();
    logic [31:0] status;

    // Both resets from time 0 at the minimum length, with random traffic at every port.
    phase = "power-up";
    note("both resets from time 0");
    load_case(small_case);
    u_result_sink.ignore = 1'b1;
    u_ring_master.traffic_percent = 100;
    u_stream_source.junk_mode = FULL;
    u_result_sink.cand_mode = RANDOM;
    u_result_sink.retune_mode = RANDOM;

    // Peak transfers in the first edges, before the reset reaches the logic, may be lost.
    core_cycles(8);
    u_peak_source.offer(0, 3, BACK_TO_BACK);
    #(RESET_MIN_NS - 8 * core_period_ns);
    release_resets();
    u_ring_master.traffic_percent = 0;
    core_cycles(20);
    u_result_sink.ignore = 1'b0;
    recover("power-up");
    read_configuration();
    poll_status(32'h0004_FFFF, 32'h0000_0300, 40, "status after power-up with three peaks waiting", status);
    u_peak_source.expect_ready = 1'b1;
    command(CLEAR);
    poll_status(PEAKS | REJECTED, 32'h0, 40, "CLEAR after power-up", status);

    // from random states
    for (int round = 0; round < 5; round++) begin
      phase = $sformatf("random state %0d", round);
      random_activity(2000 + int'($urandom % 6000));
      u_peak_source.offer(0, 0, BACK_TO_BACK);
      core_cycles(60);
      pulse_both_resets(RESET_MIN_NS);
      after_both_resets();
    end

    // both resets in each cycle of a command transfer
    sweep_command_transfer(2, 0, 80, sweep_step);

    phase = "clean run";
    u_stream_source.junk_mode = GAPS;
    full_run(small_case, FULL, BACK_TO_BACK);
  endtask

  // TEST: RING TRAFFIC DURING A RUN
  task automatic test_ring_traffic();
    logic [31:0] status;
    logic [31:0] value;
    int slots [3];
    logic [47:0] returned;
    logic lost;
    load_case(small_case);
    configure();
    capture(FULL, FULL);
    load_peaks(0, case_peaks, BACK_TO_BACK, case_entries, 1'b0);
    u_ring_master.traffic_percent = 40;
    u_result_sink.cand_mode = RANDOM;
    start_run();

    phase = "status during the run";
    poll_status(RUNNING | PEAKS | CAPTURED, RUNNING | CAPTURED | {16'h0, 8'(case_entries), 8'h0}, 40,
                "status during the run", status);

    phase = "configuration during the run";
    for (int index = 0; index < 7; index++) begin
      u_ring_master.write(8'(CONFIG + 4 * index), ~case_config[index]);
    end
    read_configuration();

    phase = "rejected commands";
    command(CAPTURE);
    poll_status(REJECTED | RUNNING | CAPTURING, REJECTED | RUNNING, 40, "CAPTURE during a run not rejected", status);
    command(CLEAR);
    poll_status(REJECTED | RUNNING | PEAKS, REJECTED | RUNNING | {16'h0, 8'(case_entries), 8'h0}, 40,
                "CLEAR during a run not rejected", status);
    command(START);
    poll_status(REJECTED | RUNNING, REJECTED | RUNNING, 40, "START during a run not rejected", status);
    expect_rejected = 1'b1;

    phase = "unmapped and read-only registers";
    u_ring_master.write(STATUS, 32'hFFFF_FFFF);
    u_ring_master.write(RETUNE, 32'hFFFF_FFFF);
    u_ring_master.write(8'h30, 32'hFFFF_FFFF);
    u_ring_master.write(8'hFC, 32'hFFFF_FFFF);
    u_ring_master.read(COMMAND, value);
    u_ring_master.read(8'h30, value);
    u_ring_master.read(8'hFC, value);
    read_status(status);
    if (status[31:19] != 0 || !status[1]) begin
      fail($sformatf("STATUS after writes to read-only registers: %s", describe_status(status)));
    end

    phase = "run output";
    wait_output(run_limit());
    u_ring_master.traffic_percent = 0;
    check_after_run(0);

    // The second command waits behind the first and is replaced by the third.
    phase = "replaced command";
    u_stream_source.junk_mode = FULL;
    u_ring_master.post({4'd1, 2'b00, 1'b0, 1'b1, COMMAND, 29'b0, CLEAR}, slots[0]);
    ring_cycles(2);
    u_ring_master.post({4'd1, 2'b00, 1'b0, 1'b1, COMMAND, 29'b0, CAPTURE}, slots[1]);
    u_ring_master.post({4'd1, 2'b00, 1'b0, 1'b1, COMMAND, 29'b0, CLEAR}, slots[2]);
    for (int index = 0; index < 3; index++) begin
      u_ring_master.collect(slots[index], returned, lost);
    end
    poll_status(PENDING, 32'h0, 40, "commands still pending", status);
    core_cycles(3000);
    poll_status(CAPTURING | CAPTURED | REJECTED, CAPTURED, 20, "replaced CAPTURE was carried out", status);
    u_result_sink.cand_mode = ALWAYS;

    phase = "run with the changed configuration restored";
    full_run("saturate", GAPS, SPREAD);
  endtask

  // TEST: RESET WHILE THE REGRESSION IS IDLE
  task automatic test_idle_regression();
    int offsets [3];
    load_case(small_case);
    offsets = '{SLOT_CYCLES + 100, 2 * SLOT_CYCLES + 400, (case_entries + 2) * SLOT_CYCLES + 250};
    configure();
    u_stream_source.junk_mode = GAPS;
    for (int round = 0; round < 3; round++) begin
      phase = $sformatf("reset %0d cycles into the run", offsets[round]);
      capture(FULL, GAPS);
      load_peaks(0, case_peaks, BACK_TO_BACK, case_entries, 1'b0);
      start_run();
      core_cycles(offsets[round]);
      if (u_result_sink.retune_seen) begin
        fail("the run ended before the reset: the reset offsets need a longer case");
      end
      u_peak_source.expect_busy = 1'b0;
      pulse_core_reset(RESET_MIN_NS);
      recover("idle regression");
      u_peak_source.expect_ready = 1'b1;
      phase = "clean run";
      capture(FULL, GAPS);
      load_peaks(0, case_peaks, SPREAD, case_entries, 1'b0);
      start_run();
      wait_output(run_limit());
      check_after_run(0);
    end
  endtask

  // TEST: STREAM EDGES
  task automatic test_stream();
    logic [31:0] status;
    logic complete;
    load_case("saturate");
    configure();

    // CAPTURE while a source offers a beat in every cycle: only beats offered after it are stored
    phase = "capture of a running stream";
    u_stream_source.junk_mode = FULL;
    core_cycles(100);
    u_stream_source.arm_any();
    command(CAPTURE);
    u_stream_source.wait_capture(4000, complete);
    poll_status(CAPTURING | CAPTURED, CAPTURED, 40, "capture of a running stream did not end", status);
    core_cycles(500);

    // second command during a capture
    phase = "commands during a capture";
    u_stream_source.stop_junk();
    command(CAPTURE);
    poll_status(CAPTURING | REJECTED, CAPTURING, 40, "CAPTURE not taken", status);
    u_stream_source.arm_file();
    u_stream_source.send_capture(GAPS);
    command(CAPTURE);
    poll_status(REJECTED | CAPTURING, REJECTED | CAPTURING, 40, "CAPTURE during a capture not rejected", status);
    command(START);
    poll_status(REJECTED | CAPTURING | RUNNING, REJECTED | CAPTURING, 40, "START during a capture not rejected",
                status);
    u_stream_source.wait_capture(512 * 12 + 2000, complete);
    u_stream_source.junk_mode = FULL;
    poll_status(CAPTURING | CAPTURED, CAPTURED, 40, "capture did not end", status);

    phase = "run on the capture";
    load_peaks(0, case_peaks, SPREAD, case_entries, 1'b0);
    start_run();
    wait_output(run_limit());
    check_after_run(0);

    phase = "line-rate capture with held beats";
    capture(LINE, FULL);
    load_peaks(0, case_peaks, BACK_TO_BACK, case_entries, 1'b0);
    start_run();
    wait_output(run_limit());
    check_after_run(0);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.9042;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("small=%s", small_case));
    if (test_name == "workload") begin
      watchdog_us = 1500.0;
    end
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($urandom(seed));
    ring_phase_ns = real'($urandom % 10000) / 1000.0;
    $display("INFO test %s seed %0d: core_clk %0.4f ns, ring_clk %0.1f ns starting at %0.3f ns", test_name, seed,
             core_period_ns, ring_period_ns, ring_phase_ns);

    fork
      forever begin
        #(core_period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(ring_period_ns / 2.0);
          ring_clk = ~ring_clk;
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test still running after %0.0f us", watchdog_us));
        end_test();
      end
      forever begin
        @(posedge core_clk);
        if (error_total() >= max_errors) begin
          end_test();
        end
      end
      forever begin
        core_cycles(64 + int'($urandom % 64));
        scan_in = 8'($urandom);
      end
    join_none

    // Both resets stand from time 0, so every flop starts from the reset.
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (test_name == "both_resets") begin
      test_both_resets();
    end else begin
      #(100.0);
      release_resets();
      core_cycles(20);
      recover("power-up");
      case (test_name)
        "workload": test_workload();
        "tones": test_cases("tones,edge,fr2");
        "zero_capture": test_cases("zero");
        "few_peaks": test_cases("peaks0,peaks1,peaks2");
        "overflow": test_overflow();
        "backpressure": test_backpressure();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "ring_traffic": test_ring_traffic();
        "idle_regression": test_idle_regression();
        "stream": test_stream();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    core_cycles(50);
    end_test();
  end

endmodule
