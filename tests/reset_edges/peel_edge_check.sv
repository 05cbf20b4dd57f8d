`timescale 1ns/1ps

package peel_edge_check_pkg;

  localparam int PORTS = 5;
  localparam int MAX_MESSAGES = 4;      // failure lines per port and case

  // Level of a port outside its own reset
  localparam int LOW = 0;               // no transfer pending
  localparam int HIGH = 1;              // a transfer is pending or ready is open
  localparam int STREAM = 2;            // ready of a capture, may be low after a beat
  localparam int FOLLOW = 3;            // ring: each accepted word two edges later

  string case_name = "";
  logic armed [PORTS];
  int before_level [PORTS];
  int after_level [PORTS];

  // RESULTS OF ONE CASE
  string names [PORTS];
  int errors [PORTS];
  int edges [PORTS];
  int fall_edge [PORTS];                // edge that first sampled the pin low, -1 if none
  int rise_edge [PORTS];                // edge that first sampled it high again
  int first_low [PORTS];                // first low edge from the fall on, relative to it
  int first_high [PORTS];               // first high edge from the rise on, relative to it
  logic done [PORTS];                   // the edges after the expected rise are checked

  function automatic string level_name(input int level);
    case (level)
      LOW: return "low";
      HIGH: return "high";
      STREAM: return "stream";
      default: return "follow";
    endcase
  endfunction

endpackage

module peel_edge_check #(
  parameter int INDEX = 0,
  parameter string NAME = "",
  parameter int TAIL = 8                // edges checked after the expected rise
) (
  input logic        clk,
  input logic        reset_pin_n,       // reset pin of this port's domain
  input logic        port,
  input logic        partner,           // valid of a ready port, ring_in_valid of the ring
  input logic [47:0] partner_data,
  input logic [47:0] port_data
);

  import peel_edge_check_pkg::*;

  logic was_armed = 1'b0;
  int edge_number = 0;
  int fall = -1;
  int rise = -1;
  logic transfer_before = 1'b0;
  logic [1:0] accepted = '0;            // words taken one and two edges ago
  logic [47:0] word_one;
  logic [47:0] word_two;

  initial begin
    names[INDEX] = NAME;
    armed[INDEX] = 1'b0;
  end

  function automatic string relative(input int number);
    if (fall < 0) begin
      return $sformatf("%0d of the window", number);
    end else if (number < fall) begin
      return $sformatf("F-%0d", fall - number);
    end else if (rise < 0 || number < rise) begin
      return $sformatf("F+%0d", number - fall);
    end
    return $sformatf("R+%0d", number - rise);
  endfunction

  task automatic report(input string what);
    errors[INDEX]++;
    if (errors[INDEX] <= MAX_MESSAGES) begin
      $display("RESET_EDGES FAIL %s %s edge %s (%0.3f ns): %s", case_name, NAME, relative(edge_number), $realtime,
               what);
    end
  endtask

  // The pin and the port are taken as they stand at the edge, before any flop
  // of the edge updates them.
  always @(posedge clk) begin
    logic masked;
    logic window;
    logic released;
    logic expected;
    logic any;
    int level;

    if (armed[INDEX] && !was_armed) begin
      edge_number = 0;
      fall = -1;
      rise = -1;
      transfer_before = 1'b0;
      accepted = '0;
      errors[INDEX] = 0;
      edges[INDEX] = 0;
      fall_edge[INDEX] = -1;
      rise_edge[INDEX] = -1;
      first_low[INDEX] = -1;
      first_high[INDEX] = -1;
      done[INDEX] = 1'b0;
    end
    was_armed = armed[INDEX];

    if (armed[INDEX]) begin
      edge_number++;
      edges[INDEX]++;

      // RESET EDGES
      // F is the first edge that samples the pin low, R the first that
      // samples it high again. The synchronized reset is seen from F+2 to
      // R+1, and R+2 is the first edge that accepts a transfer.
      if (fall < 0 && !reset_pin_n) begin
        fall = edge_number;
        fall_edge[INDEX] = fall;
      end
      if (fall >= 0 && rise < 0 && reset_pin_n) begin
        rise = edge_number;
        rise_edge[INDEX] = rise;
      end
      masked = fall >= 0 && edge_number >= fall + 2 && (rise < 0 || edge_number <= rise + 1);
      window = fall >= 0 && (rise < 0 || edge_number <= rise + 1);
      released = rise >= 0 && edge_number >= rise + 2;
      level = released ? after_level[INDEX] : before_level[INDEX];

      // EXPECTED LEVEL
      any = 1'b0;
      if (masked) begin
        expected = 1'b0;
      end else begin
        case (level)
          LOW: expected = 1'b0;
          HIGH: expected = 1'b1;
          STREAM: begin
            expected = 1'b1;
            any = transfer_before || edge_number == 1;
          end
          default: begin
            expected = accepted[1];
            any = edge_number <= 2;
          end
        endcase
      end

      // CHECKS
      if (port !== 1'b0 && port !== 1'b1) begin
        report($sformatf("%b", port));
      end else if (!any && port !== expected) begin
        if (masked) begin
          report($sformatf("%b, expected 0 in reset", port));
        end else if (released) begin
          report($sformatf("%b, expected %b (%s after the reset)", port, expected, level_name(level)));
        end else begin
          report($sformatf("%b, expected %b (%s)", port, expected, level_name(level)));
        end
      end
      if (level == FOLLOW && !masked && !any && accepted[1] && port === 1'b1) begin
        if (word_two[47:44] == 4'd1 && !word_two[41]) begin
          if (port_data[47:32] !== (word_two[47:32] | 16'h0200)) begin
            report($sformatf("word %h, the word %h of two edges before served", port_data, word_two));
          end
        end else if (port_data !== word_two) begin
          report($sformatf("word %h, the word %h of two edges before passed unchanged", port_data, word_two));
        end
      end

      // OBSERVED EDGES
      if (fall >= 0 && first_low[INDEX] < 0 && port === 1'b0) begin
        first_low[INDEX] = edge_number - fall;
      end
      if (rise >= 0 && first_high[INDEX] < 0 && port === 1'b1) begin
        first_high[INDEX] = edge_number - rise;
      end
      if (rise >= 0 && edge_number >= rise + 2 + TAIL) begin
        done[INDEX] = 1'b1;
      end

      // HISTORY
      // A ring word that arrives in the reset window [F, R+1] is dropped.
      transfer_before = partner === 1'b1 && port === 1'b1;
      accepted = {accepted[0], partner === 1'b1 && !window};
      word_two = word_one;
      word_one = partner_data;
    end
  end

endmodule
