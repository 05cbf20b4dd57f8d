// Four-state check of the control outputs from an all-X start through both resets.
`timescale 1ns/1ps

module peel_cfo_xprop_tb;

  localparam real CORE_PERIOD_NS = 0.9042;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.1;
  localparam real RESET_NS = 48.0;

  // The synchronized reset reaches the port masks at the second edge of each
  // clock, so every edge from the third one on must see known outputs.
  localparam int FIRST_CHECKED_EDGE = 3;

  localparam logic [7:0] COMMAND = 8'h00;
  localparam logic [7:0] CONFIG = 8'h04;
  localparam logic [7:0] LO_LOW = 8'h08;
  localparam logic [7:0] ORIGIN_LOW = 8'h10;
  localparam logic [7:0] STEP = 8'h18;
  localparam logic [7:0] RECIP = 8'h1C;
  localparam logic [7:0] STATUS = 8'h20;

  localparam logic [31:0] CAPTURE = 32'd1;
  localparam logic [31:0] START = 32'd2;
  localparam int PEAKS = 2;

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
  // Data inputs stay X while their valid is low, as a source may leave them.
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = 'x;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [31:0]  peak_data = 'x;
  logic         peak_valid = 1'b0;
  logic         peak_ready;
  logic [95:0]  cand_data;
  logic         cand_valid;
  logic         cand_ready = 1'b0;
  logic [31:0]  retune_word;
  logic         retune_valid;
  logic         retune_ready = 1'b0;
  logic [47:0]  ring_in_data = 'x;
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

  // CHECKS
  int core_edge = 0;
  int ring_edge = 0;
  int checks = 0;
  int failures = 0;

  task automatic report_unknown(input string name, input logic value, input string clock, input int edge_number);
    failures++;
    if (failures <= 20) begin
      $display("XPROP unknown %s = %b at %s edge %0d, %0.3f ns", name, value, clock, edge_number, $realtime);
    end
  endtask

  always @(posedge core_clk) begin
    core_edge++;
    if (core_edge >= FIRST_CHECKED_EDGE) begin
      checks++;
      if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready", s_axis_tready, "core_clk", core_edge);
      if ($isunknown(peak_ready)) report_unknown("peak_ready", peak_ready, "core_clk", core_edge);
      if ($isunknown(cand_valid)) report_unknown("cand_valid", cand_valid, "core_clk", core_edge);
      if ($isunknown(retune_valid)) report_unknown("retune_valid", retune_valid, "core_clk", core_edge);
    end
  end

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_edge >= FIRST_CHECKED_EDGE) begin
      checks++;
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", ring_out_valid, "ring_clk", ring_edge);
    end
  end

  // RING ACCESS
  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    @(negedge ring_clk);
    ring_in_data = {4'd1, 2'b00, 1'b0, write, address, data};
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_data = 'x;
    ring_in_valid = 1'b0;
    value = 'x;
    repeat (4) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1 && ring_out_data[39:32] == address) begin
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
    $display("XPROP stimulus stuck: %s, last STATUS %h", what, status);
    failures++;
  endtask

  // STIMULUS
  int beats = 0;
  int results = 0;
  logic retune_seen = 1'b0;

  always @(posedge core_clk) begin
    if (cand_valid === 1'b1 && cand_ready) begin
      results++;
    end
    if (retune_valid === 1'b1 && retune_ready) begin
      retune_seen = 1'b1;
    end
  end

  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // configuration
    ring_write(CONFIG, 32'd0);
    ring_write(LO_LOW, 32'h7555_5555);
    ring_write(ORIGIN_LOW, 32'h6800_0000);
    ring_write(STEP, 32'h0300_0000);
    ring_write(RECIP, 32'h0055_5555);

    // capture, one beat in every cycle that allows it
    ring_write(COMMAND, CAPTURE);
    wait_status(32'h0004_0001, 32'h0000_0001, "capture not started");
    while (beats < 512) begin
      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {4{16'(beats * 37), 16'(beats * 11 - 5000)}};
      @(posedge core_clk);
      if (s_axis_tready === 1'b1) begin
        beats++;
      end
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    wait_status(32'h0000_0005, 32'h0000_0004, "capture not complete");

    // peaks and a short run, with the outputs stalled at first
    for (int index = 0; index < PEAKS; index++) begin
      @(negedge core_clk);
      peak_valid = 1'b1;
      peak_data = {20'd1000, 1'b0, 11'(40 + 300 * index)};
      @(posedge core_clk);
      for (int cycle = 0; cycle < 100 && peak_ready !== 1'b1; cycle++) begin
        @(posedge core_clk);
      end
    end
    @(negedge core_clk);
    peak_valid = 1'b0;
    peak_data = 'x;
    ring_write(COMMAND, START);
    repeat (3000) @(posedge core_clk);
    @(negedge core_clk);
    cand_ready = 1'b1;
    retune_ready = 1'b1;
    for (int cycle = 0; cycle < 4000 && results < PEAKS; cycle++) begin
      @(posedge core_clk);
    end
    wait_status(32'h0004_0002, 32'h0000_0000, "run not finished");
    repeat (20) @(posedge core_clk);

    if (!retune_seen || results != PEAKS) begin
      $display("XPROP stimulus incomplete: retune word %0d, %0d of %0d results", retune_seen, results, PEAKS);
      failures++;
    end
    finish();
  end

  task automatic finish();
    $display("XPROP %0d core and %0d ring edges, %0d edge checks from edge %0d, %0d beats, %0d results",
             core_edge, ring_edge, checks, FIRST_CHECKED_EDGE, beats, results);
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d unknown outputs or stimulus faults", failures);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(100000.0);
    $display("XPROP watchdog at %0.0f ns", $realtime);
    failures++;
    finish();
  end

endmodule
