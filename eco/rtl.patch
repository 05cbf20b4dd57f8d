--- a/rtl/peel_back_end.sv
+++ b/rtl/peel_back_end.sv
@@ -38,6 +38,7 @@
   output logic [31:0] fit_offset,
   output logic        fit_no_fit,
   output logic        fit_offset_only,
+  output logic        fit_saturated,
 
   // SECOND-PASS CORRECTION
   input  logic        correct_start,
@@ -158,6 +159,7 @@
     .fit_offset        (fit_offset),
     .fit_no_fit        (fit_no_fit),
     .fit_offset_only   (fit_offset_only),
+    .fit_saturated     (fit_saturated),
     .correct_start     (correct_start),
     .correct_frequency (correct_frequency),
     .correct_residual  (correct_residual),
--- a/rtl/peel_cfo.sv
+++ b/rtl/peel_cfo.sv
@@ -98,7 +98,7 @@
   logic         status_take;
   logic         status_request;
   logic         status_acknowledge;
-  logic [98:0]  status_held;
+  logic [99:0]  status_held;
 
   peel_ring_node u_ring_node (
     .clk                (ring_clk),
@@ -121,7 +121,8 @@
     .status_flags       (status_held[98:84]),
     .status_retune      (status_held[83:52]),
     .status_offset      (status_held[51:20]),
-    .status_pass_cycles (status_held[19:0])
+    .status_pass_cycles (status_held[19:0]),
+    .status_saturated   (status_held[99])
   );
 
   // COMMAND HANDSHAKE, RING TO CORE
@@ -154,11 +155,12 @@
   logic [31:0]  status_retune;
   logic [31:0]  status_offset;
   logic [19:0]  status_pass_cycles;
+  logic         status_saturated;
 
   // The status source sends again as soon as the last word is taken.
   /* verilator lint_off PINCONNECTEMPTY */
   peel_cdc_source #(
-    .WIDTH (99),
+    .WIDTH (100),
     .GATED (1'b1)
   ) u_status_source (
     .clk         (core_clk),
@@ -166,7 +168,7 @@
     .scan_en     (scan_en),
     .far_reset   (ring_reset_in_core),
     .send        (1'b1),
-    .send_data   ({status_flags, status_retune, status_offset, status_pass_cycles}),
+    .send_data   ({status_saturated, status_flags, status_retune, status_offset, status_pass_cycles}),
     .start       (),
     .request     (status_request),
     .held_data   (status_held),
@@ -215,6 +217,7 @@
   logic [31:0]  fit_offset;
   logic         fit_no_fit;
   logic         fit_offset_only;
+  logic         fit_saturated;
   logic         correct_start;
   logic [31:0]  correct_frequency;
   logic [29:0]  correct_residual;
@@ -238,6 +241,7 @@
     .status_retune      (status_retune),
     .status_offset      (status_offset),
     .status_pass_cycles (status_pass_cycles),
+    .status_saturated   (status_saturated),
     .peak_data          (peak_data),
     .peak_valid         (peak_valid),
     .peak_ready         (peak_ready_register),
@@ -275,6 +279,7 @@
     .fit_offset         (fit_offset),
     .fit_no_fit         (fit_no_fit),
     .fit_offset_only    (fit_offset_only),
+    .fit_saturated      (fit_saturated),
     .correct_start      (correct_start),
     .correct_frequency  (correct_frequency),
     .correct_residual   (correct_residual),
@@ -341,6 +346,7 @@
     .fit_offset        (fit_offset),
     .fit_no_fit        (fit_no_fit),
     .fit_offset_only   (fit_offset_only),
+    .fit_saturated     (fit_saturated),
     .correct_start     (correct_start),
     .correct_frequency (correct_frequency),
     .correct_residual  (correct_residual),
--- a/rtl/peel_regression.sv
+++ b/rtl/peel_regression.sv
@@ -14,6 +14,7 @@
   output logic [31:0] fit_offset,
   output logic        fit_no_fit,
   output logic        fit_offset_only,
+  output logic        fit_saturated,
   input  logic        correct_start,
   input  logic [31:0] correct_frequency,
   input  logic [29:0] correct_residual,
@@ -397,7 +398,8 @@
     .slope       (fit_slope),
     .offset      (fit_offset),
     .no_fit      (fit_no_fit),
-    .offset_only (fit_offset_only)
+    .offset_only (fit_offset_only),
+    .saturated   (fit_saturated)
   );
 
 endmodule
--- a/rtl/peel_regression_solve.sv
+++ b/rtl/peel_regression_solve.sv
@@ -13,7 +13,8 @@
   output logic [29:0] slope,            // A
   output logic [31:0] offset,           // B
   output logic        no_fit,
-  output logic        offset_only
+  output logic        offset_only,
+  output logic        saturated         // new in 1.3: the slope A was clamped
 );
 
   // The accumulator P and the operand X are eight 16-bit chunks that turn
@@ -444,4 +445,12 @@
     end
   end
 
+  // Only the slope step writes the clamp flag. A solve that ends with no fit
+  // or with the offset alone leaves an older flag, which the sequencer masks.
+  always_ff @(posedge clk) begin
+    if (running && step_action == DO_SLOPE) begin
+      saturated <= overflow || multiplier[29];
+    end
+  end
+
 endmodule
--- a/rtl/peel_ring_node.sv
+++ b/rtl/peel_ring_node.sv
@@ -26,7 +26,8 @@
   input  logic [14:0]  status_flags,      // STATUS bits 17:8, 6 and 3:0
   input  logic [31:0]  status_retune,
   input  logic [31:0]  status_offset,
-  input  logic [19:0]  status_pass_cycles
+  input  logic [19:0]  status_pass_cycles,
+  input  logic         status_saturated   // STATUS bit 19, new in 1.3
 );
 
   localparam logic [3:0] NODE = 4'd1;
@@ -61,6 +62,7 @@
   logic [31:0] copy_retune;
   logic [31:0] copy_offset;
   logic [19:0] copy_pass_cycles;
+  logic        copy_saturated;
   logic [31:0] status_value;
 
   // INPUT STAGE
@@ -137,15 +139,17 @@
       copy_retune <= '0;
       copy_offset <= '0;
       copy_pass_cycles <= '0;
+      copy_saturated <= 1'b0;
     end else if (status_take) begin
       copy_flags <= status_flags;
       copy_retune <= status_retune;
       copy_offset <= status_offset;
       copy_pass_cycles <= status_pass_cycles;
+      copy_saturated <= status_saturated;
     end
   end
 
-  assign status_value = {13'd0, waiting | command_request, copy_flags[14:5], core_reset, copy_flags[4],
+  assign status_value = {12'd0, copy_saturated, waiting | command_request, copy_flags[14:5], core_reset, copy_flags[4],
                          copy_retune[30], copy_retune[31], copy_flags[3:0]};
 
   // READ
--- a/rtl/peel_sequencer.sv
+++ b/rtl/peel_sequencer.sv
@@ -20,6 +20,7 @@
   output logic [31:0]  status_retune,
   output logic [31:0]  status_offset,
   output logic [19:0]  status_pass_cycles,
+  output logic         status_saturated,  // STATUS bit 19, new in 1.3
 
   // COARSE PEAKS
   input  logic [31:0]  peak_data,
@@ -67,6 +68,7 @@
   input  logic [31:0]  fit_offset,
   input  logic         fit_no_fit,
   input  logic         fit_offset_only,
+  input  logic         fit_saturated,
   output logic         correct_start,
   output logic [31:0]  correct_frequency,
   output logic [29:0]  correct_residual,
@@ -229,7 +231,8 @@
 
   // COMMAND DECODE
   assign accept_capture = command_pending & command_code[0] & ~running & ~capturing;
-  assign accept_start = command_pending & command_code[1] & ~running & ~capturing;
+  // From 1.3 a START also needs a full capture in the banks.
+  assign accept_start = command_pending & command_code[1] & ~running & ~capturing & captured;
   assign accept_clear = command_pending & command_code[2] & ~running;
 
   always_ff @(posedge clk) begin
@@ -655,6 +658,16 @@
 
   assign retune_word = status_retune;
 
+  // The saturated flag of STATUS (new in 1.3) is the last solve's, as are
+  // no_fit and offset_only, and clears with them in reset.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      status_saturated <= 1'b0;
+    end else if (solved) begin
+      status_saturated <= fit_saturated & ~fit_no_fit & ~fit_offset_only;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       retune_valid <= 1'b0;
