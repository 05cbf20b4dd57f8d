package peel_gate_check_pkg;

  localparam int MAX_GATES = 32;

  int registered = 0;
  int failures = 0;
  string names [MAX_GATES];
  int reset_edges [MAX_GATES];
  int scan_edges [MAX_GATES];
  int work_edges [MAX_GATES];
  int held_edges [MAX_GATES];
  bit resets [MAX_GATES];

  function automatic int register(input string name, input bit reset);
    int number;
    number = registered;
    if (number < MAX_GATES) begin
      names[number] = name;
      resets[number] = reset;
    end
    registered++;
    return number;
  endfunction

endpackage

module peel_gate_check #(
  parameter bit RESET = 1'b1            // a reset clears registers behind the gate
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic enable,                   // the wrapper's enable pin
  input logic work,                     // a register behind the gate loads at this edge
  input logic gated_clk
);

  import peel_gate_check_pkg::*;

  int index;
  logic armed = 1'b0;
  logic reset_before;
  logic scan_before;
  logic enable_before;
  logic work_before;
  logic passed = 1'b0;

  initial begin
    index = register($sformatf("%m"), RESET);
  end

  // The terms are taken before the edge, where the gate's latch closes.
  always @(posedge clk) begin
    armed <= 1'b1;
    reset_before <= RESET & rst;
    scan_before <= scan_en;
    enable_before <= enable;
    work_before <= work;
  end

  always @(posedge gated_clk) begin
    passed = 1'b1;
  end

  always @(negedge clk) begin
    if (armed && index < MAX_GATES) begin
      if ((reset_before || scan_before || work_before) && !passed) begin
        failures++;
        if (failures <= 20) begin
          $display("GATES FAIL %0.3f ns %s: edge held while %s", $realtime, names[index],
                   reset_before ? "the reset was asserted" : scan_before ? "scan_en was high" :
                   "a register behind the gate loads");
        end
      end
      if (!(reset_before || scan_before || work_before) && passed) begin
        failures++;
        if (failures <= 20) begin
          $display("GATES FAIL %0.3f ns %s: edge passed with no register behind the gate to load", $realtime,
                   names[index]);
        end
      end
      if (!(reset_before || scan_before || enable_before) && passed) begin
        failures++;
        if (failures <= 20) begin
          $display("GATES FAIL %0.3f ns %s: edge passed with the enable, the reset and scan_en low", $realtime,
                   names[index]);
        end
      end
      if (reset_before) begin
        reset_edges[index]++;
      end else if (scan_before) begin
        scan_edges[index]++;
      end else if (enable_before) begin
        work_edges[index]++;
      end else begin
        held_edges[index]++;
      end
    end
    passed = 1'b0;
  end

endmodule

// A register behind a gate that passes more than its own loads must still
// change only at those loads.
module peel_load_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,            // the register's gated clock
  input logic             load,
  input logic [WIDTH-1:0] value
);

  import peel_gate_check_pkg::*;

  logic [WIDTH-1:0] held;
  logic load_before;
  logic armed = 1'b0;

  always @(posedge clk) begin
    armed <= 1'b1;
    held <= value;
    load_before <= load;
  end

  always @(negedge clk) begin
    if (armed && !load_before && value !== held) begin
      failures++;
      if (failures <= 20) begin
        $display("GATES FAIL %0.3f ns %m: the register changed at an edge without its load", $realtime);
      end
    end
  end

endmodule
