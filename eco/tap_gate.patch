diff --git a/rtl/tap_accumulators.sv b/rtl/tap_accumulators.sv
--- a/rtl/tap_accumulators.sv
+++ b/rtl/tap_accumulators.sv
@@ -22,6 +22,7 @@ module tap_accumulators #(
   localparam logic [17:0] UNITY = 18'd65536;
 
   logic accumulator_clk;
+  logic [COUNT*8-1:0] rounded_all;
 
   clock_gate u_accumulator_gate (
     .clk         (clk),
@@ -79,9 +80,22 @@ module tap_accumulators #(
       .result (rounded)
     );
 
-    always_ff @(posedge clk) begin
-      tap_q[8*i +: 8] <= rounded;
-    end
+    assign rounded_all[8*i +: 8] = rounded;
+  end
+
+  // the broadcast changes only when a rounded tap does, so its register runs on a clock gated by a
+  // change; it also loads during reset so that it leaves reset known
+  logic broadcast_clk;
+
+  clock_gate u_broadcast_gate (
+    .clk         (clk),
+    .enable      ((rounded_all != tap_q) | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (broadcast_clk)
+  );
+
+  always_ff @(posedge broadcast_clk) begin
+    tap_q <= rounded_all;
   end
 
 endmodule
diff --git a/rtl/tap_filter.sv b/rtl/tap_filter.sv
--- a/rtl/tap_filter.sv
+++ b/rtl/tap_filter.sv
@@ -18,8 +18,25 @@ module tap_filter #(
   logic [TAPS-1:0][3:0][5:0] symbol_q;
   logic                      symbol_valid_q;
 
-  always_ff @(posedge clk) begin
+  // taps move only when an accumulator crosses a step of its rounded value, so their register runs
+  // on a clock gated by a change; it also loads during reset so that it leaves reset known
+  logic tap_change;
+  logic tap_clk;
+
+  assign tap_change = (tap_in != tap_q) | ~rst_n;
+
+  clock_gate u_tap_gate (
+    .clk         (clk),
+    .enable      (tap_change),
+    .test_enable (scan_en),
+    .gated_clk   (tap_clk)
+  );
+
+  always_ff @(posedge tap_clk) begin
     tap_q <= tap_in;
+  end
+
+  always_ff @(posedge clk) begin
     symbol_q <= sym_in;
   end
 
