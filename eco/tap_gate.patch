diff --git a/rtl/tap_filter.sv b/rtl/tap_filter.sv
--- a/rtl/tap_filter.sv
+++ b/rtl/tap_filter.sv
@@ -18,8 +18,25 @@ module tap_filter #(
   logic [TAPS-1:0][3:0][5:0] symbol_q;
   logic                      symbol_valid_q;
 
+  // taps move only when an accumulator crosses a step of its rounded value, so each tap's register runs
+  // on a clock gated by a change of that tap. A gate for all 192 bits would not meet its enable setup
+  // behind the tap_in budget. The gates also open during reset, so that the taps leave reset known.
+  for (genvar t = 0; t < TAP_COUNT; t++) begin : g_tap_gate
+    logic tap_clk;
+
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      ((tap_in[8*t +: 8] != tap_q[t]) | ~rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (tap_clk)
+    );
+
+    always_ff @(posedge tap_clk) begin
+      tap_q[t] <= tap_in[8*t +: 8];
+    end
+  end
+
   always_ff @(posedge clk) begin
-    tap_q <= tap_in;
     symbol_q <= sym_in;
   end
 
