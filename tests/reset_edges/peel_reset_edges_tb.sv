`timescale 1ns/1ps

module peel_reset_edges_tb;

  import peel_edge_check_pkg::*;

  localparam real CORE_PERIOD_NS = 0.9042;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.1;
  localparam real RESET_NS = 48.0;
  localparam real CLEARANCE_NS = 0.05;  // least distance of a pin change from any clock edge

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

  localparam logic [31:0] CAPTURING = 32'h0000_0001;
  localparam logic [31:0] RUNNING = 32'h0000_0002;
  localparam logic [31:0] CAPTURED = 32'h0000_0004;
  localparam logic [31:0] CORE_RESET = 32'h0000_0080;
  localparam logic [31:0] PEAKS = 32'h0000_FF00;
  localparam logic [31:0] PENDING = 32'h0004_0000;

  // port indices
  localparam int TREADY = 0;
  localparam int PEAK_READY = 1;
  localparam int CAND_VALID = 2;
  localparam int RETUNE_VALID = 3;
  localparam int RING_OUT_VALID = 4;

  localparam int CORE = 0;
  localparam int RING = 1;
  localparam real NO_RESET = -1.0;      // length of a reset that is not asserted in a case

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  realtime last_core_edge = 0.0;
  realtime last_ring_edge = 0.0;
  realtime core_period = CORE_PERIOD_NS;

  initial begin
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // The half period rounds to the time precision, so the core period is measured.
  always @(posedge core_clk) begin
    if (last_core_edge > 0.0) begin
      core_period = $realtime - last_core_edge;
    end
    last_core_edge = $realtime;
  end

  always @(posedge ring_clk) begin
    last_ring_edge = $realtime;
  end

  // DUT
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [31:0]  peak_data = {20'd1000, 1'b0, 11'd40};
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // EDGE CHECKERS
  peel_edge_check #(.INDEX(TREADY), .NAME("s_axis_tready")) u_tready_check (
    .clk          (core_clk),
    .reset_pin_n  (core_rst_n),
    .port         (s_axis_tready),
    .partner      (s_axis_tvalid),
    .partner_data ('0),
    .port_data    ('0)
  );

  peel_edge_check #(.INDEX(PEAK_READY), .NAME("peak_ready")) u_peak_check (
    .clk          (core_clk),
    .reset_pin_n  (core_rst_n),
    .port         (peak_ready),
    .partner      (peak_valid),
    .partner_data ('0),
    .port_data    ('0)
  );

  peel_edge_check #(.INDEX(CAND_VALID), .NAME("cand_valid")) u_cand_check (
    .clk          (core_clk),
    .reset_pin_n  (core_rst_n),
    .port         (cand_valid),
    .partner      (cand_ready),
    .partner_data ('0),
    .port_data    ('0)
  );

  peel_edge_check #(.INDEX(RETUNE_VALID), .NAME("retune_valid")) u_retune_check (
    .clk          (core_clk),
    .reset_pin_n  (core_rst_n),
    .port         (retune_valid),
    .partner      (retune_ready),
    .partner_data ('0),
    .port_data    ('0)
  );

  peel_edge_check #(.INDEX(RING_OUT_VALID), .NAME("ring_out_valid"), .TAIL(6)) u_ring_check (
    .clk          (ring_clk),
    .reset_pin_n  (ring_rst_n),
    .port         (ring_out_valid),
    .partner      (ring_in_valid),
    .partner_data (ring_in_data),
    .port_data    (ring_out_data)
  );

  int stimulus_faults = 0;
  int cases_failed = 0;

  task automatic stimulus_fault(input string what);
    stimulus_faults++;
    $display("RESET_EDGES FAIL stimulus %s at %0.3f ns", what, $realtime);
  endtask

  // SAMPLE STREAM
  // The source offers a new beat in every cycle, so ready is tested whenever it matters.
  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      s_axis_tdata <= {4{s_axis_tdata[31:16] + 16'd37, s_axis_tdata[15:0] + 16'd11}};
    end
  end

  // REGISTER RING
  // A word goes in on every ring edge. Filler words go to node 2 and pass
  // through, every fourth one reads STATUS of this node, and a word of the
  // register tasks goes in between. Reserved bits 43:42 tell them apart.
  logic        access_request = 1'b0;
  logic [47:0] access_word;
  logic [47:0] access_answer;
  logic        access_answered = 1'b0;
  int          filler = 0;

  always @(negedge ring_clk) begin
    if (access_request) begin
      ring_in_data = access_word;
      access_request = 1'b0;
    end else if (filler % 4 == 1) begin
      ring_in_data = {4'd1, 2'b10, 1'b0, 1'b0, STATUS, 32'(filler)};
    end else begin
      ring_in_data = {4'd2, 2'b00, 1'b0, 1'b0, 8'h00, 32'(filler)};
    end
    filler++;
    ring_in_valid = 1'b1;
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_data[47:41] == {4'd1, 2'b01, 1'b1}) begin
      access_answer = ring_out_data;
      access_answered = 1'b1;
    end
  end

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    @(posedge ring_clk);
    access_word = {4'd1, 2'b01, 1'b0, write, address, data};
    access_answered = 1'b0;
    access_request = 1'b1;
    value = 'x;
    for (int cycle = 0; cycle < 6; cycle++) begin
      @(posedge ring_clk);
      #0.01;
      if (access_answered && access_answer[39:32] == address) begin
        value = access_answer[31:0];
        return;
      end
    end
    stimulus_fault($sformatf("ring access to 0x%02h lost", address));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_access(1'b1, address, data, unused);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_access(1'b0, STATUS, 32'd0, status);
      if ((status & mask) == value) begin
        return;
      end
    end
    stimulus_fault($sformatf("%s, last STATUS %h", what, status));
  endtask

  task automatic configure();
    ring_write(CONFIG, 32'd0);
    ring_write(LO_LOW, 32'h7555_5555);
    ring_write(ORIGIN_LOW, 32'h6800_0000);
    ring_write(STEP, 32'h0300_0000);
    ring_write(RECIP, 32'h0055_5555);
  endtask

  task automatic command(input logic [31:0] bits);
    ring_write(COMMAND, bits);
    wait_status(PENDING, 32'd0, $sformatf("command %0d still pending", bits));
  endtask

  // CORE STATES
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_valid(input int index);
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(posedge core_clk);
      if ((index == CAND_VALID ? cand_valid : retune_valid) === 1'b1) begin
        return;
      end
    end
    stimulus_fault({names[index], " never rose"});
  endtask

  task automatic load_peaks(input int count);
    int taken;
    taken = 0;
    while (taken < count) begin
      @(negedge core_clk);
      peak_valid = 1'b1;
      @(posedge core_clk);
      if (peak_ready === 1'b1) begin
        taken++;
      end
    end
    @(negedge core_clk);
    peak_valid = 1'b0;
  endtask

  task automatic hold_peak();
    @(negedge core_clk);
    peak_valid = 1'b1;
  endtask

  // A run of the given table, with the output ports stalled as asked.
  task automatic start_run(input int peaks, input logic retune_open, input logic cand_open);
    @(negedge core_clk);
    peak_valid = 1'b0;
    retune_ready = retune_open;
    cand_ready = cand_open;
    command(CLEAR);
    wait_status(PEAKS, 32'd0, "table not emptied");
    load_peaks(peaks);
    command(START);
    wait_status(RUNNING, RUNNING, "run not started");
  endtask

  // A run stalled on its retune word or on its first result, with a peak
  // offered. The peak port opens at R+2 and the held port stays low after F+2.
  task automatic hold_output(input int index);
    if (index == RETUNE_VALID) begin
      start_run(0, 1'b0, 1'b1);
    end else begin
      start_run(1, 1'b1, 1'b0);
    end
    wait_valid(index);
    hold_peak();
    expect_idle();
    expect_port(PEAK_READY, LOW, HIGH);
    expect_port(index, HIGH, LOW);
  endtask

  task automatic finish_run();
    @(negedge core_clk);
    retune_ready = 1'b1;
    cand_ready = 1'b1;
    wait_status(RUNNING, 32'd0, "run not finished");
  endtask

  task automatic core_back();
    wait_status(CORE_RESET | PENDING | RUNNING | CAPTURING, 32'd0, "core not back after its reset");
  endtask

  task automatic idle_core();
    @(negedge core_clk);
    retune_ready = 1'b1;
    cand_ready = 1'b1;
    peak_valid = 1'b1;
  endtask

  task automatic expect_port(input int index, input int level, input int level_after);
    before_level[index] = level;
    after_level[index] = level_after;
  endtask

  task automatic expect_idle();
    expect_port(TREADY, HIGH, HIGH);
    expect_port(PEAK_READY, HIGH, HIGH);
    expect_port(CAND_VALID, LOW, LOW);
    expect_port(RETUNE_VALID, LOW, LOW);
    expect_port(RING_OUT_VALID, FOLLOW, FOLLOW);
  endtask

  // RESETS
  // A pin never changes within CLEARANCE_NS of an edge of either clock, so
  // that the edge that first samples it is well defined.
  task automatic settle();
    realtime now;
    now = $realtime;
    while (now - last_core_edge < CLEARANCE_NS || last_core_edge + core_period - now < CLEARANCE_NS ||
           now - last_ring_edge < CLEARANCE_NS || last_ring_edge + RING_PERIOD_NS - now < CLEARANCE_NS) begin
      #0.01;
      now = $realtime;
    end
  endtask

  task automatic pulse(input int domain, input real delay, input real length);
    if (length < 0.0) begin
      return;
    end
    #(delay);
    settle();
    if (domain == CORE) begin
      core_rst_n = 1'b0;
    end else begin
      ring_rst_n = 1'b0;
    end
    #(length);
    settle();
    if (domain == CORE) begin
      core_rst_n = 1'b1;
    end else begin
      ring_rst_n = 1'b1;
    end
  endtask

  // Observed edges: the first low one from F on and the first high one from R on.
  function automatic string port_result(input int index);
    string text;
    text = names[index];
    if (fall_edge[index] < 0) begin
      case (before_level[index])
        LOW: text = {text, " low throughout"};
        HIGH: text = {text, " high throughout"};
        STREAM: text = {text, " streaming"};
        default: text = {text, " follows ring_in_valid"};
      endcase
    end else if (first_low[index] == 0 && first_high[index] < 0) begin
      text = {text, " low throughout"};
    end else begin
      if (first_low[index] == 0) begin
        text = {text, " low at F"};
      end else begin
        text = {text, $sformatf(" falls F+%0d", first_low[index])};
      end
      if (first_high[index] < 0) begin
        text = {text, " stays low"};
      end else begin
        text = {text, $sformatf(" rises R+%0d", first_high[index])};
      end
    end
    if (errors[index] == 0) begin
      text = {text, " ok"};
    end else begin
      text = {text, $sformatf(" FAIL(%0d)", errors[index])};
    end
    return text;
  endfunction

  function automatic string reset_text(input string domain, input real at, input real length);
    string text;
    text = $sformatf("%s %0.1f ns", domain, length);
    if (at > 0.0) begin
      text = {text, $sformatf(" from +%0.1f ns", at)};
    end
    return text;
  endfunction

  // One case: the ports are held to their levels from a few edges before the
  // first assertion to a few edges after the expected rise. The anchor clock
  // and offset place the first assertion; the other times count from it.
  task automatic reset_case(input string name, input int anchor, input real offset,
                            input real core_at, input real core_length, input real ring_at, input real ring_length);
    int failures;
    string line;

    case_name = name;
    @(negedge core_clk);
    for (int index = 0; index < PORTS; index++) begin
      armed[index] = 1'b1;
    end
    repeat (3) @(posedge ring_clk);

    if (anchor == CORE) begin
      @(posedge core_clk);
    end else begin
      @(posedge ring_clk);
    end
    #(offset);
    fork
      pulse(CORE, core_at, core_length);
      pulse(RING, ring_at, ring_length);
    join

    for (int edge_count = 0; edge_count < 200; edge_count++) begin
      @(posedge ring_clk);
      if ((core_length < 0.0 || done[TREADY] && done[PEAK_READY] && done[CAND_VALID] && done[RETUNE_VALID]) &&
          (ring_length < 0.0 || done[RING_OUT_VALID])) begin
        break;
      end
    end
    @(negedge core_clk);
    for (int index = 0; index < PORTS; index++) begin
      armed[index] = 1'b0;
    end

    // A reset that did not reach its ports, or one that did not end, fails the case.
    failures = 0;
    for (int index = 0; index < PORTS; index++) begin
      logic reset_here;
      reset_here = index == RING_OUT_VALID ? ring_length >= 0.0 : core_length >= 0.0;
      failures += errors[index];
      if (reset_here && !done[index]) begin
        failures++;
        $display("RESET_EDGES FAIL %s %s: reset window not completed (fall edge %0d, rise edge %0d)", name,
                 names[index], fall_edge[index], rise_edge[index]);
      end
      if (edges[index] < 8) begin
        failures++;
        $display("RESET_EDGES FAIL %s %s: only %0d edges checked", name, names[index], edges[index]);
      end
      if (!reset_here && fall_edge[index] >= 0) begin
        failures++;
        $display("RESET_EDGES FAIL %s %s: reset seen where none was asserted", name, names[index]);
      end
    end
    if (failures != 0) begin
      cases_failed++;
    end

    line = {"RESET_EDGES case ", name, " ("};
    if (core_length >= 0.0) begin
      line = {line, reset_text("core", core_at, core_length), ", "};
    end
    if (ring_length >= 0.0) begin
      line = {line, reset_text("ring", ring_at, ring_length), ", "};
    end
    if (anchor == CORE) begin
      line = {line, $sformatf("at core_clk edge +%0.2f ns):", offset)};
    end else begin
      line = {line, $sformatf("at ring_clk edge +%0.2f ns):", offset)};
    end
    for (int index = 0; index < PORTS; index++) begin
      line = {line, " ", port_result(index)};
      if (index < PORTS - 1) begin
        line = {line, ","};
      end
    end
    if (failures == 0) begin
      $display("%s: PASS", line);
    end else begin
      $display("%s: FAIL", line);
    end
  endtask

  task automatic core_case(input string name, input real offset, input real length);
    reset_case(name, CORE, offset, 0.0, length, 0.0, NO_RESET);
  endtask

  task automatic ring_case(input string name, input real offset, input real length);
    reset_case(name, RING, offset, 0.0, NO_RESET, 0.0, length);
  endtask

  // STIMULUS
  initial begin
    #(RESET_NS);
    settle();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(negedge core_clk);
    s_axis_tvalid = 1'b1;
    configure();

    // one capture, so that the runs below read known samples
    command(CAPTURE);
    wait_status(CAPTURING | CAPTURED, CAPTURED, "capture not complete");

    // CORE RESET ALONE
    // Idle core: beats and a peak are offered in every cycle, so both ready
    // ports fall at F+2 and rise at R+2. No result is pending, so the two
    // valid ports are low throughout, which is all that can be checked.
    idle_core();
    expect_idle();
    core_case("core_idle_early", 0.10, RESET_NS);
    core_back();
    core_case("core_idle_middle", 0.40, RESET_NS + 7.5);
    core_back();
    core_case("core_idle_late", 0.70, 500.0);
    core_back();

    // mid-capture, where ready may be low at F and F+1 after a stored beat
    command(CAPTURE);
    wait_status(CAPTURING, CAPTURING, "capture not started");
    core_cycles(150);
    expect_port(TREADY, STREAM, HIGH);
    core_case("core_capture", 0.30, RESET_NS);
    core_back();

    // mid-run: peak_ready is low anyway at the fall and must open at R+2
    start_run(1, 1'b1, 1'b1);
    core_cycles(300);
    hold_peak();
    expect_idle();
    expect_port(PEAK_READY, LOW, HIGH);
    core_case("core_run", 0.60, RESET_NS);
    core_back();

    // output held by back-pressure
    // The reset abandons the run, so a held valid port has nothing to send
    // after it and is only checked to stay low from F+2 on.
    hold_output(RETUNE_VALID);
    core_case("core_retune_held", 0.15, RESET_NS);
    core_back();

    hold_output(CAND_VALID);
    core_case("core_cand_held", 0.75, RESET_NS);
    core_back();

    // RING RESET ALONE
    // Words arrive on every ring edge, reads of this node among them. The
    // words of R and R+1 come before the node accepts and are dropped, so
    // ring_out_valid is also low at R+2 and R+3 and the word of R+2 leaves at
    // R+4. The core ports must not notice.
    idle_core();
    expect_idle();
    ring_case("ring_idle_early", 0.5, RESET_NS);
    configure();
    ring_case("ring_idle_middle", 5.0, RESET_NS + 12.0);
    configure();

    hold_output(CAND_VALID);
    ring_case("ring_cand_held", 9.3, RESET_NS);
    configure();
    @(negedge core_clk);
    peak_valid = 1'b0;
    finish_run();

    // BOTH TOGETHER
    idle_core();
    expect_idle();
    reset_case("both_idle", CORE, 0.20, 0.0, RESET_NS, 0.0, RESET_NS);
    core_back();
    configure();

    hold_output(CAND_VALID);
    reset_case("both_cand_held", CORE, 0.35, 0.0, RESET_NS, 0.0, RESET_NS);
    core_back();
    configure();

    hold_output(RETUNE_VALID);
    reset_case("both_retune_held", RING, 7.0, 0.0, 100.0, 0.0, 100.0);
    core_back();
    configure();

    // OVERLAPPING
    // Core first or ring first, and the first one released first or last.
    hold_output(RETUNE_VALID);
    reset_case("core_then_ring", CORE, 0.55, 0.0, RESET_NS, 25.0, 60.0);
    core_back();
    configure();

    hold_output(CAND_VALID);
    reset_case("ring_then_core", RING, 2.5, 20.0, 60.0, 0.0, RESET_NS);
    core_back();
    configure();

    idle_core();
    expect_idle();
    reset_case("core_within_ring", RING, 8.0, 15.0, RESET_NS, 0.0, 90.0);
    core_back();
    configure();
    reset_case("ring_within_core", CORE, 0.82, 0.0, 120.0, 30.0, RESET_NS);
    core_back();
    configure();

    finish();
  end

  task automatic finish();
    $display("RESET_EDGES %0d cases failed, %0d stimulus faults", cases_failed, stimulus_faults);
    if (cases_failed == 0 && stimulus_faults == 0) begin
      $display("RESET_EDGES PASS");
    end else begin
      $display("RESET_EDGES FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(400000.0);
    stimulus_fault("watchdog");
    finish();
  end

endmodule
