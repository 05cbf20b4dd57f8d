// Scan shift through every chain of the placed or final netlist.
`timescale 1ns/1ps

module peel_scan_tb;

  `include "scan_chains.svh"

  // CLOCKS
  // Both clocks shift at 100 MHz, with ring_clk 3 ns behind core_clk.
  localparam real HALF_PERIOD_NS = 5.0;
  localparam real RING_DELAY_NS = 3.0;
  bit core_clk = 1'b0;
  bit ring_clk = 1'b0;

  initial forever #(HALF_PERIOD_NS) core_clk = ~core_clk;

  initial begin
    #(RING_DELAY_NS);
    forever #(HALF_PERIOD_NS) ring_clk = ~ring_clk;
  end

  // DUT
  // Shift mode, with both resets held asserted and every other input low.
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  peel_cfo dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (1'b0),
    .ring_rst_n    (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (128'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .peak_data     (32'd0),
    .peak_valid    (1'b0),
    .peak_ready    (),
    .cand_data     (),
    .cand_valid    (),
    .cand_ready    (1'b0),
    .retune_word   (),
    .retune_valid  (),
    .retune_ready  (1'b0),
    .ring_in_data  (48'd0),
    .ring_in_valid (1'b0),
    .ring_out_data (),
    .ring_out_valid()
  );

  // PATTERN
  // A chain of length L is shifted with L zeros, L ones, then pseudo-random
  // bits, each bit a hash of its position so that the expected bit needs no
  // stored history.
  function automatic bit pattern_bit(int unsigned chain, int unsigned position, int unsigned length);
    bit [31:0] mixed;
    if (position < length) return 1'b0;
    if (position < 2 * length) return 1'b1;
    mixed = (position * 32'h9E37_79B1) ^ ((chain + 1) * 32'h85EB_CA6B);
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h7FEB_352D;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h846C_A68B;
    mixed = mixed ^ (mixed >> 16);
    return mixed[31];
  endfunction

  function automatic string clock_name(int chain);
    return ON_RING_CLOCK[chain] ? "ring_clk" : "core_clk";
  endfunction

  function automatic string polarity(int chain);
    return INVERTED[chain] ? "inverted" : "true";
  endfunction

  // CHAINS
  // Each chain drives scan_in and reads scan_out on the falling edge of its
  // own clock. After n rising edges, scan_out holds the bit that went in L
  // edges earlier, inverted once for every flop and inverter on the way.
  int reporting = -1;
  wire [CHAINS-1:0] finished;
  wire [CHAINS-1:0] failed;

  for (genvar c = 0; c < CHAINS; c++) begin : chain
    localparam int unsigned LENGTH = LENGTHS[32 * c +: 32];
    localparam int unsigned CYCLES = 4 * LENGTH + 64;   // L + 64 random bits reach scan_out
    wire clock = ON_RING_CLOCK[c] ? ring_clk : core_clk;

    int unsigned shifts = 0;      // rising edges so far
    int unsigned compared = 0;
    int unsigned mismatches = 0;
    int unsigned first_shift = 0;
    bit first_expected = 1'b0;
    logic first_seen = 1'b0;
    logic serial_in = 1'b0;
    bit expected;

    always @(posedge clock) shifts <= shifts + 1;

    always @(negedge clock) begin
      if (shifts >= LENGTH && shifts < CYCLES) begin
        expected = pattern_bit(c, shifts - LENGTH, LENGTH) ^ INVERTED[c];
        compared = compared + 1;
        if (scan_out[c] !== expected) begin
          if (mismatches == 0) begin
            first_shift = shifts;
            first_expected = expected;
            first_seen = scan_out[c];
          end
          mismatches = mismatches + 1;
        end
      end
      serial_in <= pattern_bit(c, shifts, LENGTH);
    end

    assign scan_in[c] = serial_in;
    assign finished[c] = shifts >= CYCLES;
    assign failed[c] = mismatches != 0 || compared != CYCLES - LENGTH;

    always @(reporting) begin
      if (reporting == c) begin
        if (failed[c]) begin
          $display("chain %0d FAIL length %0d %s, %0d of %0d bits wrong, first mismatch after %0d shifts: expected %b, got %b",
                   c, LENGTH, clock_name(c), mismatches, compared,
                   first_shift, first_expected, first_seen);
        end else begin
          $display("chain %0d PASS length %0d %s, %0d of %0d bits right, scan_out %s, first mismatch none",
                   c, LENGTH, clock_name(c), compared, compared, polarity(c));
        end
      end
    end
  end

  // REPORT
  initial begin
    wait (&finished);
    for (int c = 0; c < CHAINS; c++) begin
      reporting = c;
      #1;
    end
    $display("scan shift: %s", |failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
