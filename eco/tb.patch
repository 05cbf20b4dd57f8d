--- a/tb/peel_cfo_tb.sv
+++ b/tb/peel_cfo_tb.sv
@@ -24,6 +24,7 @@
   localparam logic [31:0] PEAKS = 32'h0000_FF00;
   localparam logic [31:0] PASSES = 32'h0003_0000;
   localparam logic [31:0] PENDING = 32'h0004_0000;
+  localparam logic [31:0] SATURATED = 32'h0008_0000;
 
   localparam real RESET_MIN_NS = 48.0;
   localparam int SLOT_CYCLES = 544;
@@ -159,9 +160,27 @@
     .errors       (result_errors)
   );
 
+  // The cases are read from the tests/ folder beside this file's tb/, so that
+  // a patched copy of the bench reads the patched cases.
+  function automatic string case_folder();
+    string path;
+    int slashes;
+    path = `__FILE__;
+    slashes = 0;
+    for (int index = path.len() - 1; index >= 0; index--) begin
+      if (path[index] == "/") begin
+        slashes++;
+        if (slashes == 2) begin
+          return {path.substr(0, index), "tests/cases"};
+        end
+      end
+    end
+    return "tests/cases";
+  endfunction
+
   // RUN STATE
   string test_name = "workload";
-  string case_root = "tests/cases";
+  string case_root = case_folder();
   string phase = "start";
   int seed = 1;
   int max_errors = 1;
@@ -169,6 +188,13 @@
   real watchdog_us = 400.0;
   int sweep_step = 1;
   string small_case = "pass2";
+  string clamp_high_case = "saturate";
+  string clamp_low_case = "saturate_low";
+  string clamp_first_case = "saturate_first";
+  string clamp_none_case = "peaks2";
+  string clamp_edge_high_case = "saturate_edge";
+  string clamp_edge_low_case = "saturate_edge_low";
+  int tests_run = 0;
 
   string case_name = "";
   string case_path = "";
@@ -211,9 +237,9 @@
   endtask
 
   function automatic string describe_status(input logic [31:0] status);
-    return $sformatf("STATUS 0x%08h (capturing %0d running %0d captured %0d overflow %0d no_fit %0d offset_only %0d rejected %0d core_reset %0d peaks %0d passes %0d pending %0d)",
+    return $sformatf("STATUS 0x%08h (capturing %0d running %0d captured %0d overflow %0d no_fit %0d offset_only %0d rejected %0d core_reset %0d peaks %0d passes %0d pending %0d saturated %0d)",
                      status, status[0], status[1], status[2], status[3], status[4], status[5], status[6], status[7],
-                     status[15:8], status[17:16], status[18]);
+                     status[15:8], status[17:16], status[18], status[19]);
   endfunction
 
   // WAITS
@@ -307,7 +333,7 @@
     u_stream_source.load({case_path, "/capture.hex"});
     u_peak_source.load({case_path, "/peaks.hex"}, case_peaks);
     u_result_sink.load(case_path, case_entries);
-    case_flags = u_result_sink.expect_retune[2] & (OVERFLOW | NO_FIT | OFFSET_ONLY);
+    case_flags = u_result_sink.expect_retune[2] & (OVERFLOW | NO_FIT | OFFSET_ONLY | SATURATED);
     case_passes = int'(u_result_sink.expect_retune[3]);
     note($sformatf("case %s: %0d peaks offered, %0d passes, retune 0x%08h", name, case_peaks, case_passes,
                    u_result_sink.expect_retune[0]));
@@ -392,9 +418,9 @@
     u_peak_source.expect_ready = 1'b1;
     poll_status(RUNNING | PENDING | PEAKS | OVERFLOW, {16'h0, 8'(peaks_after), 8'h0}, 60,
                 "status after the run", status);
-    if ((status & (NO_FIT | OFFSET_ONLY)) != (case_flags & (NO_FIT | OFFSET_ONLY))) begin
-      fail($sformatf("no_fit/offset_only after the run: expected no_fit %0d offset_only %0d, %s", case_flags[4],
-                     case_flags[5], describe_status(status)));
+    if ((status & (NO_FIT | OFFSET_ONLY | SATURATED)) != (case_flags & (NO_FIT | OFFSET_ONLY | SATURATED))) begin
+      fail($sformatf("no_fit/offset_only/saturated after the run: expected no_fit %0d offset_only %0d saturated %0d, %s",
+                     case_flags[4], case_flags[5], case_flags[19], describe_status(status)));
     end
     if (int'((status & PASSES) >> 16) != case_passes) begin
       fail($sformatf("passes: expected %0d, %s", case_passes, describe_status(status)));
@@ -409,6 +435,10 @@
     if (value != u_result_sink.expect_retune[0]) begin
       fail($sformatf("RETUNE register 0x%08h, expected 0x%08h", value, u_result_sink.expect_retune[0]));
     end
+    if (status[19] && value[29:0] != 30'h1FFF_FFFF && value[29:0] != 30'h2000_0000) begin
+      fail($sformatf("saturated set, but the slope %0d of RETUNE 0x%08h is not a clamp value", $signed(value[29:0]),
+                     value));
+    end
     u_ring_master.read(OFFSET, value);
     if (value != u_result_sink.expect_retune[1]) begin
       fail($sformatf("OFFSET register %0d, expected %0d", $signed(value), $signed(u_result_sink.expect_retune[1])));
@@ -640,8 +670,8 @@
     u_peak_source.expect_busy = 1'b0;
     pulse_core_reset(RESET_MIN_NS);
     recover("mid-pass");
-    poll_status(PEAKS | CAPTURED | OVERFLOW | NO_FIT | OFFSET_ONLY | REJECTED, 32'h0, 40, "flags after the reset",
-                status);
+    poll_status(PEAKS | CAPTURED | OVERFLOW | NO_FIT | OFFSET_ONLY | REJECTED | SATURATED, 32'h0, 40,
+                "flags after the reset", status);
     core_cycles(2000);
     u_peak_source.expect_ready = 1'b1;
 
@@ -802,6 +832,11 @@
       u_peak_source.peak_words[index] = $urandom;
     end
     u_peak_source.offer(0, 40, SPREAD);
+
+    // The reset before each round clears the stored capture, and a START
+    // without one is refused, so the round captures first to let its random
+    // STARTs run.
+    u_ring_master.write(COMMAND, {29'b0, CAPTURE});
     repeat (cycles / 200) begin
       core_cycles(200);
       case ($urandom % 4)
@@ -821,7 +856,7 @@
     core_cycles(20);
     recover("both resets");
     read_configuration();
-    poll_status(32'h0004_00FF, 32'h0, 40, "status flags after both resets", status);
+    poll_status(SATURATED | 32'h0004_00FF, 32'h0, 40, "status flags after both resets", status);
     u_peak_source.expect_ready = 1'b1;
     u_peak_source.offer(0, 0, BACK_TO_BACK);
     command(CLEAR);
@@ -920,7 +955,7 @@
     u_ring_master.read(8'h30, value);
     u_ring_master.read(8'hFC, value);
     read_status(status);
-    if (status[31:19] != 0 || !status[1]) begin
+    if (status[31:20] != 0 || !status[1]) begin
       fail($sformatf("STATUS after writes to read-only registers: %s", describe_status(status)));
     end
 
@@ -1024,8 +1059,265 @@
     check_after_run(0);
   endtask
 
+  // TEST: START NEEDS A STORED CAPTURE
+  // A refused START leaves everything as it was but STATUS.rejected:
+  // peak_ready stays high, no retune word or result comes out, and the
+  // table, passes, flags, RETUNE and OFFSET keep their values.
+  task automatic refused_start(input string what);
+    logic [31:0] status_before;
+    logic [31:0] status;
+    logic [31:0] retune_before;
+    logic [31:0] offset_before;
+    logic [31:0] value;
+    logic [31:0] kept;
+    phase = {what, ": START"};
+    kept = PEAKS | PASSES | OVERFLOW | NO_FIT | OFFSET_ONLY | SATURATED;
+    poll_status(RUNNING | CAPTURING | CAPTURED | PENDING, 32'h0, 40, "core busy or a capture stored before the START",
+                status_before);
+    u_ring_master.read(RETUNE, retune_before);
+    u_ring_master.read(OFFSET, offset_before);
+    u_peak_source.expect_ready = 1'b1;
+    u_peak_source.expect_busy = 1'b0;
+    u_result_sink.disarm();
+    command(START);
+    poll_status(REJECTED | RUNNING | CAPTURED, REJECTED, 40, "START without a stored capture not rejected", status);
+
+    // A run of this table would have ended its first pass by now.
+    core_cycles((case_entries + 2) * SLOT_CYCLES);
+    read_status(status);
+    if ((status & (kept | RUNNING | CAPTURING | CAPTURED | REJECTED)) != ((status_before & kept) | REJECTED)) begin
+      fail($sformatf("refused START changed the status: before %s, after %s", describe_status(status_before),
+                     describe_status(status)));
+    end
+    u_ring_master.read(RETUNE, value);
+    if (value != retune_before) begin
+      fail($sformatf("refused START changed RETUNE from 0x%08h to 0x%08h", retune_before, value));
+    end
+    u_ring_master.read(OFFSET, value);
+    if (value != offset_before) begin
+      fail($sformatf("refused START changed OFFSET from 0x%08h to 0x%08h", offset_before, value));
+    end
+
+    // The next accepted command clears rejected.
+    phase = {what, ": CLEAR after the refused START"};
+    command(CLEAR);
+    poll_status(REJECTED | PEAKS | RUNNING, 32'h0, 40, "CLEAR after a refused START", status);
+  endtask
+
+  task automatic test_start_power_up();
+    if (tests_run != 0) begin
+      fail("start_power_up must be the first test of its run");
+    end
+    load_case(small_case);
+    configure();
+    load_peaks(0, case_peaks, BACK_TO_BACK, case_entries, case_peaks > 128);
+    refused_start("power-up");
+  endtask
+
+  task automatic test_start_core_reset();
+    load_case(small_case);
+    configure();
+    capture(FULL, IDLE);
+    phase = "core reset after a full capture";
+    pulse_core_reset(RESET_MIN_NS);
+    recover("core reset after a full capture");
+    load_peaks(0, case_peaks, BACK_TO_BACK, case_entries, case_peaks > 128);
+    refused_start("core reset after a full capture");
+  endtask
+
+  task automatic test_start_cut_capture();
+    logic [31:0] status;
+    load_case(small_case);
+    configure();
+    phase = "capture cut short by a core reset";
+    u_stream_source.stop_junk();
+    command(CAPTURE);
+    poll_status(CAPTURING | CAPTURED | REJECTED, CAPTURING, 40, "CAPTURE not taken", status);
+    u_stream_source.arm_file();
+    u_stream_source.send_capture(FULL);
+    while (u_stream_source.stored_count < 256 && !u_stream_source.capture_aborted) begin
+      core_cycles(1);
+    end
+    pulse_core_reset(RESET_MIN_NS);
+    if (!u_stream_source.capture_aborted) begin
+      fail("capture not seen as stopped by the reset");
+    end
+    recover("capture cut short");
+    load_peaks(0, case_peaks, BACK_TO_BACK, case_entries, case_peaks > 128);
+    refused_start("capture cut short by a core reset");
+  endtask
+
+  task automatic test_start_captured();
+    phase = "START after a full capture";
+    full_run(small_case, FULL, BACK_TO_BACK);
+  endtask
+
+  // TEST: SATURATED FIT
+  // STATUS.saturated is set when the last solve clamped the slope A. Each
+  // case's outcome is checked against the model by check_after_run, and the
+  // case must have the outcome that the test is about.
+  task automatic saturated_run(input string name, input logic saturated, input logic offset_clamped);
+    logic [31:0] status;
+    logic slope_clamped;
+    full_run(name, FULL, BACK_TO_BACK);
+    slope_clamped = u_result_sink.expect_retune[0][29:0] == 30'h1FFF_FFFF ||
+                    u_result_sink.expect_retune[0][29:0] == 30'h2000_0000;
+    if (case_flags[19] != saturated || (saturated && !slope_clamped)) begin
+      fail($sformatf("case %s: model flags 0x%08h and slope %0d, the test needs a run with saturated %0d", name,
+                     case_flags, $signed(u_result_sink.expect_retune[0][29:0]), saturated));
+    end
+    if (offset_clamped && u_result_sink.expect_retune[1] != 32'h7FFF_FFFF &&
+        u_result_sink.expect_retune[1] != 32'h8000_0000) begin
+      fail($sformatf("case %s: the model's offset %0d is not clamped", name, $signed(u_result_sink.expect_retune[1])));
+    end
+    read_status(status);
+    if (status[19] != saturated) begin
+      fail($sformatf("case %s: saturated should read %0d after the run, %s", name, saturated, describe_status(status)));
+    end
+  endtask
+
+  task automatic test_saturation_high();
+    phase = "slope clamped high";
+    saturated_run(clamp_high_case, 1'b1, 1'b0);
+  endtask
+
+  task automatic test_saturation_low();
+    phase = "slope and offset clamped low";
+    saturated_run(clamp_low_case, 1'b1, 1'b1);
+  endtask
+
+  // Slopes that clamp from bit 29 of the solve's quotient alone, one of each
+  // sign: the cases' slopes before the clamp lie in [2^29, 2^30) in
+  // magnitude, below the 2^30 that the steeper cases pass (make eco_clamp_edge
+  // checks that range in the model). Neither offset clamps.
+  task automatic test_saturation_edge();
+    phase = "slope clamped high from bit 29 alone";
+    saturated_run(clamp_edge_high_case, 1'b1, 1'b0);
+    if (u_result_sink.expect_retune[0][29:0] != 30'h1FFF_FFFF) begin
+      fail($sformatf("case %s: the model's slope %0d is not clamped high", clamp_edge_high_case,
+                     $signed(u_result_sink.expect_retune[0][29:0])));
+    end
+    phase = "slope clamped low from bit 29 alone";
+    saturated_run(clamp_edge_low_case, 1'b1, 1'b0);
+    if (u_result_sink.expect_retune[0][29:0] != 30'h2000_0000) begin
+      fail($sformatf("case %s: the model's slope %0d is not clamped low", clamp_edge_low_case,
+                     $signed(u_result_sink.expect_retune[0][29:0])));
+    end
+  endtask
+
+  task automatic test_saturation_none();
+    phase = "nothing clamped";
+    saturated_run(clamp_none_case, 1'b0, 1'b0);
+  endtask
+
+  // The flag is the last solve's, so a solve with no fit or with the offset
+  // alone clears it.
+  task automatic test_saturation_cleared();
+    phase = "no fit after a clamped slope";
+    saturated_run(clamp_high_case, 1'b1, 1'b0);
+    saturated_run("peaks0", 1'b0, 1'b0);
+    phase = "offset only after a clamped slope";
+    saturated_run(clamp_low_case, 1'b1, 1'b1);
+    saturated_run("peaks1", 1'b0, 1'b0);
+  endtask
+
+  // The flag is the last solve's, so it reads 1 during the second pass of a
+  // run whose first solve clamped, and 0 once the second solve has not.
+  task automatic test_saturation_two_pass();
+    logic [31:0] status;
+    logic polling;
+    logic seen;
+    load_case(clamp_first_case);
+    if (case_passes != 2 || case_flags[19]) begin
+      fail($sformatf("case %s: %0d passes and flags 0x%08h, the test needs two passes whose second solve clamps nothing",
+                     clamp_first_case, case_passes, case_flags));
+    end
+    configure();
+    capture(FULL, IDLE);
+    load_peaks(0, case_peaks, BACK_TO_BACK, case_entries, case_peaks > 128);
+    poll_status(SATURATED, 32'h0, 40, "saturated set before the run", status);
+    start_run();
+    phase = "two passes, the first solve clamped";
+    seen = 1'b0;
+    polling = 1'b1;
+    fork
+      begin
+        wait_output(run_limit());
+        polling = 1'b0;
+      end
+      while (polling) begin
+        read_status(status);
+        seen = seen | status[19];
+      end
+    join
+    check_after_run(0);
+    if (!seen) begin
+      fail("saturated never read 1 during the run, although its first solve clamped the slope");
+    end
+  endtask
+
+  // A ring reset leaves the core's flag, which the next status snapshot
+  // brings back, and a core reset clears it.
+  task automatic test_saturation_resets();
+    logic [31:0] status;
+    phase = "slope clamped before the resets";
+    saturated_run(clamp_high_case, 1'b1, 1'b0);
+    phase = "ring reset";
+    pulse_ring_reset(RESET_MIN_NS);
+    poll_status(SATURATED, SATURATED, 40, "saturated lost by a ring reset", status);
+    phase = "core reset";
+    pulse_core_reset(RESET_MIN_NS);
+    recover("core reset after a clamped fit");
+    poll_status(SATURATED, 32'h0, 40, "saturated not cleared by a core reset", status);
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload": test_workload();
+      "tones": test_cases("tones,edge,fr2");
+      "zero_capture": test_cases("zero");
+      "few_peaks": test_cases("peaks0,peaks1,peaks2");
+      "overflow": test_overflow();
+      "backpressure": test_backpressure();
+      "core_reset": test_core_reset();
+      "ring_reset": test_ring_reset();
+      "ring_traffic": test_ring_traffic();
+      "idle_regression": test_idle_regression();
+      "stream": test_stream();
+      "start_power_up": test_start_power_up();
+      "start_core_reset": test_start_core_reset();
+      "start_cut_capture": test_start_cut_capture();
+      "start_captured": test_start_captured();
+      "start_rules": begin
+        test_start_power_up();
+        test_start_core_reset();
+        test_start_cut_capture();
+        test_start_captured();
+      end
+      "saturation_high": test_saturation_high();
+      "saturation_low": test_saturation_low();
+      "saturation_none": test_saturation_none();
+      "saturation_edge": test_saturation_edge();
+      "saturation_cleared": test_saturation_cleared();
+      "saturation_two_pass": test_saturation_two_pass();
+      "saturation_resets": test_saturation_resets();
+      "saturation": begin
+        test_saturation_high();
+        test_saturation_none();
+        test_saturation_low();
+        test_saturation_edge();
+        test_saturation_cleared();
+        test_saturation_resets();
+        test_saturation_two_pass();
+      end
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+    tests_run++;
+  endtask
+
   // MAIN
   initial begin
+    int start;
     if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
       core_period_ns = 0.9042;
     end
@@ -1035,6 +1327,12 @@
     void'($value$plusargs("max_errors=%d", max_errors));
     void'($value$plusargs("sweep_step=%d", sweep_step));
     void'($value$plusargs("small=%s", small_case));
+    void'($value$plusargs("clamp_high=%s", clamp_high_case));
+    void'($value$plusargs("clamp_low=%s", clamp_low_case));
+    void'($value$plusargs("clamp_first=%s", clamp_first_case));
+    void'($value$plusargs("clamp_none=%s", clamp_none_case));
+    void'($value$plusargs("clamp_edge_high=%s", clamp_edge_high_case));
+    void'($value$plusargs("clamp_edge_low=%s", clamp_edge_low_case));
     if (test_name == "workload") begin
       watchdog_us = 1500.0;
     end
@@ -1043,6 +1341,7 @@
     ring_phase_ns = real'($urandom % 10000) / 1000.0;
     $display("INFO test %s seed %0d: core_clk %0.4f ns, ring_clk %0.1f ns starting at %0.3f ns", test_name, seed,
              core_period_ns, ring_period_ns, ring_phase_ns);
+    $display("INFO cases from %s", case_root);
 
     fork
       forever begin
@@ -1083,20 +1382,15 @@
       release_resets();
       core_cycles(20);
       recover("power-up");
-      case (test_name)
-        "workload": test_workload();
-        "tones": test_cases("tones,edge,fr2");
-        "zero_capture": test_cases("zero");
-        "few_peaks": test_cases("peaks0,peaks1,peaks2");
-        "overflow": test_overflow();
-        "backpressure": test_backpressure();
-        "core_reset": test_core_reset();
-        "ring_reset": test_ring_reset();
-        "ring_traffic": test_ring_traffic();
-        "idle_regression": test_idle_regression();
-        "stream": test_stream();
-        default: fail($sformatf("unknown test %s", test_name));
-      endcase
+
+      // +test=a,b runs the tests in that order.
+      start = 0;
+      for (int index = 0; index <= test_name.len(); index++) begin
+        if (index == test_name.len() || test_name[index] == ",") begin
+          run_test(test_name.substr(start, index - 1));
+          start = index + 1;
+        end
+      end
     end
     core_cycles(50);
     end_test();
--- a/tb/peel_tb_ring_master.sv
+++ b/tb/peel_tb_ring_master.sv
@@ -39,7 +39,7 @@
       3: return 32'h0000_00FF;
       5: return 32'h0000_00FF;
       6: return 32'h3FFF_FFFF;
-      8: return 32'h0007_FFFF;
+      8: return 32'h000F_FFFF;
       default: return 32'hFFFF_FFFF;
     endcase
   endfunction
--- /dev/null
+++ b/tests/ports/peel_start_monitor.sv
@@ -0,0 +1,59 @@
+`timescale 1ns/1ps
+
+module peel_start_monitor (
+  input logic       clk,
+  input logic       rst,
+  input logic       command_pending,
+  input logic [2:0] command_code,
+  input logic       running,
+  input logic       capturing,
+  input logic       captured,
+  input logic       accept_start
+);
+
+  // The sequencer's decision on every START and the state that it rests on,
+  // written beside the port monitor's trace, with core_clk edges counted as
+  // that monitor counts them. The port comparison of release 1.3 tells from
+  // it a START refused for want of a stored capture.
+  int starts = 0;
+  string trace_path;
+  longint edges = 0;
+
+  initial begin
+    if (!$value$plusargs("ports_trace=%s", trace_path)) begin
+      $fatal(1, "PORTS no +ports_trace=FILE");
+    end
+    starts = $fopen({trace_path, ".starts"}, "w");
+    if (starts == 0) begin
+      $fatal(1, "PORTS cannot write %s.starts", trace_path);
+    end
+    $fdisplay(starts, "# edge time_ns code running capturing captured accepted");
+  end
+
+  final begin
+    if (starts != 0) begin
+      $fdisplay(starts, "# end %0d core_clk edges", edges);
+      $fclose(starts);
+    end
+  end
+
+  always @(posedge clk) begin
+    edges = edges + 1;
+    if (rst === 1'b0 && command_pending === 1'b1 && command_code[1] === 1'b1) begin
+      $fdisplay(starts, "start %0d %0.3f %b %b %b %b %b", edges, $realtime, command_code, running, capturing, captured,
+                accept_start);
+    end
+  end
+
+endmodule
+
+bind peel_sequencer peel_start_monitor u_start_monitor (
+  .clk             (clk),
+  .rst             (rst),
+  .command_pending (command_pending),
+  .command_code    (command_code),
+  .running         (running),
+  .capturing       (capturing),
+  .captured        (captured),
+  .accept_start    (accept_start)
+);
--- a/tests/reset_edges/peel_reset_edges_tb.sv
+++ b/tests/reset_edges/peel_reset_edges_tb.sv
@@ -290,12 +290,17 @@
     peak_valid = 1'b1;
   endtask
 
-  // A run of the given table, with the output ports stalled as asked.
+  // A run of the given table, with the output ports stalled as asked. A core
+  // reset clears the stored capture, and a START without one is refused.
+  // Every run here follows a core reset (the first one the idle resets and the
+  // capture that core_capture cuts short), so it captures again first.
   task automatic start_run(input int peaks, input logic retune_open, input logic cand_open);
     @(negedge core_clk);
     peak_valid = 1'b0;
     retune_ready = retune_open;
     cand_ready = cand_open;
+    command(CAPTURE);
+    wait_status(CAPTURING | CAPTURED, CAPTURED, "capture not complete");
     command(CLEAR);
     wait_status(PEAKS, 32'd0, "table not emptied");
     load_peaks(peaks);
