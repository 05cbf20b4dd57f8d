// Mixer latency of lane 0, from the bank address register to the decimator input register.
`timescale 1ns/1ps

module peel_latency_tb;

  localparam real PERIOD_NS = 0.9042;
  localparam logic signed [15:0] SAMPLE_I = 16'sd12345;
  localparam logic signed [15:0] SAMPLE_Q = -16'sd6789;
  localparam logic [31:0] WORD = 32'h0123_4567;
  localparam int LOOK_EDGES = 60;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         capture_start = 1'b0;
  logic         capturing;
  logic         banks_busy = 1'b0;
  logic         cand_start = 1'b0;
  logic         cand_buffer = 1'b0;
  logic         cand_written;
  logic [63:0]  zoom_read_data;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  peel_front_end dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .capture_start     (capture_start),
    .capturing         (capturing),
    .banks_busy        (banks_busy),
    .cand_start        (cand_start),
    .cand_word         (WORD),
    .cand_buffer       (cand_buffer),
    .cand_written      (cand_written),
    .zoom_read_enable  (1'b0),
    .zoom_read_buffer  (1'b0),
    .zoom_read_address (6'd0),
    .zoom_read_data    (zoom_read_data)
  );

  // REFERENCE ROTATION
  // Sample 0 of lane 0 is mixed with phase 0, whatever the NCO word.
  function automatic logic [35:0] rotate_phase_zero(input logic signed [17:0] x_in, input logic signed [17:0] y_in);
    localparam int ANGLES [16] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic signed [17:0] z;
    logic signed [17:0] next_x;
    x = x_in;
    y = y_in;
    z = '0;
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        next_x = x - (y >>> i);
        y = y + (x >>> i);
        z = z - 18'(ANGLES[i]);
      end else begin
        next_x = x + (y >>> i);
        y = y - (x >>> i);
        z = z + 18'(ANGLES[i]);
      end
      x = next_x;
    end
    return {x, y};
  endfunction

  // STAGE PROBES
  logic        address_loaded;
  logic        bank_output;
  logic        read_register;
  logic        transport_register;
  logic [35:0] decimator_input;
  logic [35:0] expected;

  assign address_loaded = dut.lane[0].u_channel.bank_enable[0] && dut.lane[0].u_channel.bank_address[0] == 8'd0;
  assign bank_output = dut.lane[0].u_channel.output_valid[0];
  assign read_register = dut.lane[0].u_channel.sample == {SAMPLE_Q, SAMPLE_I};
  assign transport_register = dut.lane[0].u_mixer.u_cordic.quadrant_x == 18'(SAMPLE_I)
                              && dut.lane[0].u_mixer.u_cordic.quadrant_y == 18'(SAMPLE_Q);
  assign decimator_input = {dut.lane[0].u_mixer.u_decimator.sample_i, dut.lane[0].u_mixer.u_decimator.sample_q};

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("LATENCY FAIL %s", message);
  endtask

  task automatic start_candidate();
    @(negedge clk);
    cand_start = 1'b1;
    @(posedge clk);
    @(negedge clk);
    cand_start = 1'b0;
  endtask

  // STIMULUS
  int beats = 0;
  int first_address = -1;
  int first_output = -1;
  int first_read = -1;
  int first_transport = -1;
  int first_decimator = -1;

  initial begin
    expected = rotate_phase_zero(18'(SAMPLE_I), 18'(SAMPLE_Q));
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Capture of one non-zero sample, sample 0 of beat 0
    @(negedge clk);
    capture_start = 1'b1;
    @(negedge clk);
    capture_start = 1'b0;
    while (beats < 512) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beats == 0 ? {96'd0, SAMPLE_Q, SAMPLE_I} : '0;
      @(posedge clk);
      if (s_axis_tready && capturing) begin
        beats++;
      end
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
    repeat (20) @(negedge clk);
    if (capturing) begin
      fail("capture did not end after 512 beats");
    end
    banks_busy = 1'b1;

    // The first candidate leaves zero results of the last samples in the
    // pipeline, so that the second one starts from a known state.
    start_candidate();
    repeat (600) @(negedge clk);
    if (decimator_input != '0) begin
      fail($sformatf("decimator input %h after the first candidate, expected zero", decimator_input));
    end

    // Edge 0 samples cand_start. After edge n the probes show what it loaded.
    @(negedge clk);
    cand_start = 1'b1;
    for (int edge_number = 0; edge_number < LOOK_EDGES; edge_number++) begin
      @(posedge clk);
      @(negedge clk);
      cand_start = 1'b0;
      if (address_loaded && first_address < 0) first_address = edge_number;
      if (bank_output && first_output < 0) first_output = edge_number;
      if (read_register && first_read < 0) first_read = edge_number;
      if (transport_register && first_transport < 0) first_transport = edge_number;
      if (decimator_input == expected && first_decimator < 0) first_decimator = edge_number;
    end

    $display("LATENCY bank address register loads at edge %0d", first_address);
    $display("LATENCY bank output valid after edge %0d", first_output);
    $display("LATENCY read register holds the sample after edge %0d", first_read);
    $display("LATENCY transport register holds it after edge %0d", first_transport);
    $display("LATENCY decimator input register holds its CORDIC output (%h) after edge %0d", expected,
             first_decimator);
    if (first_address != 0) begin
      fail("the edge that samples cand_start did not load the bank address register");
    end
    if (first_decimator < 0) begin
      fail($sformatf("the CORDIC output %h never reached the decimator input register within %0d edges", expected,
                     LOOK_EDGES));
    end
    if (errors == 0) begin
      $display("LATENCY cycles %0d", first_decimator - first_address);
    end
    $finish;
  end

  initial begin
    #(20000.0);
    fail("watchdog");
    $finish;
  end

endmodule
