`timescale 1ns/1ps

module peel_port_monitor (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         ring_clk,
  input logic         ring_rst_n,
  input logic         s_axis_tready,
  input logic         peak_ready,
  input logic [95:0]  cand_data,
  input logic         cand_valid,
  input logic [31:0]  retune_word,
  input logic         retune_valid,
  input logic [47:0]  ring_out_data,
  input logic         ring_out_valid,
  input logic [7:0]   scan_out
);

  // The state before the first reset is random, so lines up to the end of
  // that reset start with '#' and are not compared. It ends once both pins
  // are high, three ring_clk edges have passed (two for the ring's own
  // synchronizer and one for the core reset that crosses into the ring) and
  // then two core_clk edges (the ring reset crossing into the core).
  localparam int RING_EDGES_TO_SETTLE = 3;
  localparam int CORE_EDGES_TO_SETTLE = 2;

  int trace = 0;
  string trace_path;
  longint core_edges = 0;
  longint ring_edges = 0;
  int ring_edges_released = 0;
  int core_edges_settling = 0;
  bit settled = 1'b0;

  initial begin
    if (!$value$plusargs("ports_trace=%s", trace_path)) begin
      $fatal(1, "PORTS no +ports_trace=FILE");
    end
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $fatal(1, "PORTS cannot write %s", trace_path);
    end
    $fdisplay(trace, "# clock edge time_ns s_axis_tready peak_ready cand_valid cand_data retune_valid retune_word ring_out_valid ring_out_data scan_out");
  end

  final begin
    if (trace != 0) begin
      $fdisplay(trace, "# end %0.3f ns: %0d core_clk edges, %0d ring_clk edges, settled %0d", $realtime,
                core_edges, ring_edges, settled);
      $fclose(trace);
    end
  end

  // A line holds the values that a receiving flop samples at the edge, so
  // the block reads the ports before the edge's own updates.
  function automatic string ports();
    return $sformatf("%b %b %b %h %b %h %b %h %h", s_axis_tready, peak_ready, cand_valid, cand_data, retune_valid,
                     retune_word, ring_out_valid, ring_out_data, scan_out);
  endfunction

  // CORE CLOCK
  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    if (!settled) begin
      if (core_rst_n !== 1'b1 || ring_rst_n !== 1'b1) begin
        core_edges_settling = 0;
      end else if (ring_edges_released >= RING_EDGES_TO_SETTLE) begin
        core_edges_settling = core_edges_settling + 1;
      end
    end
    if (!settled && core_edges_settling > CORE_EDGES_TO_SETTLE) begin
      settled = 1'b1;
      $fdisplay(trace, "# settled at core_clk edge %0d, ring_clk edge %0d, %0.3f ns", core_edges, ring_edges, $realtime);
    end
    if (settled) begin
      $fdisplay(trace, "core %0d %0.3f %s", core_edges, $realtime, ports());
    end else begin
      $fdisplay(trace, "# core %0d %0.3f %s", core_edges, $realtime, ports());
    end
  end

  // RING CLOCK
  always @(posedge ring_clk) begin
    ring_edges = ring_edges + 1;
    if (!settled) begin
      if (core_rst_n !== 1'b1 || ring_rst_n !== 1'b1) begin
        ring_edges_released = 0;
        core_edges_settling = 0;
      end else begin
        ring_edges_released = ring_edges_released + 1;
      end
    end
    if (settled) begin
      $fdisplay(trace, "ring %0d %0.3f %s", ring_edges, $realtime, ports());
    end else begin
      $fdisplay(trace, "# ring %0d %0.3f %s", ring_edges, $realtime, ports());
    end
  end

endmodule

bind peel_cfo peel_port_monitor u_port_monitor (
  .core_clk       (core_clk),
  .core_rst_n     (core_rst_n),
  .ring_clk       (ring_clk),
  .ring_rst_n     (ring_rst_n),
  .s_axis_tready  (s_axis_tready),
  .peak_ready     (peak_ready),
  .cand_data      (cand_data),
  .cand_valid     (cand_valid),
  .retune_word    (retune_word),
  .retune_valid   (retune_valid),
  .ring_out_data  (ring_out_data),
  .ring_out_valid (ring_out_valid),
  .scan_out       (scan_out)
);
