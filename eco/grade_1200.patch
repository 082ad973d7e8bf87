diff -ru a/rtl/axi_regfile.sv b/rtl/axi_regfile.sv
--- a/rtl/axi_regfile.sv	2026-12-24 17:14:46.281116415 +0000
+++ b/rtl/axi_regfile.sv	2026-12-24 17:14:51.854568855 +0000
@@ -1,5 +1,6 @@
 module axi_regfile #(
-  parameter int TAPS = pol_tracker_config::TAPS
+  parameter int TAPS = pol_tracker_config::TAPS,
+  parameter int COPIES = pol_tracker_config::SETTING_COPIES
 ) (
   input  logic                 clk,
   input  logic                 core_rst_n,
@@ -33,10 +34,10 @@
   input  logic [TAPS*8*18-1:0] accumulator_q,
   input  logic                 overflow,
   input  logic                 underflow,
-  output logic                 adapt,
+  output logic [COPIES-1:0]    adapt,
   output logic                 mode,
   output logic                 hold,
-  output logic [3:0]           step,
+  output logic [COPIES*4-1:0]  step,
   output logic [5:0]           start_level,
   output logic                 tap_write,
   output logic [4:0]           tap_index,
@@ -300,13 +301,17 @@
   end
 
   // core copies and phase
+  // adapt and step are copied for each share of the accumulators, so that no copy drives the shifters
+  // of all 24
   always_ff @(posedge clk) begin
     phase_q <= axi_tick;
-    adapt <= adapt_q;
     mode <= mode_q;
     hold <= hold_q;
-    step <= step_q;
     start_level <= start_q;
+    for (int copy = 0; copy < COPIES; copy++) begin
+      adapt[copy] <= adapt_q;
+      step[4*copy +: 4] <= step_q;
+    end
   end
 
   assign phase = phase_q ^ axi_tick;
diff -ru a/rtl/gradient_reduce.sv b/rtl/gradient_reduce.sv
--- a/rtl/gradient_reduce.sv	2026-12-24 17:14:46.273814523 +0000
+++ b/rtl/gradient_reduce.sv	2026-12-24 17:14:51.855054686 +0000
@@ -1,12 +1,13 @@
 module gradient_reduce #(
-  parameter int TAPS = pol_tracker_config::TAPS
+  parameter int TAPS = pol_tracker_config::TAPS,
+  parameter int COPIES = pol_tracker_config::SETTING_COPIES
 ) (
   input  logic                    clk,
   input  logic                    rst_n,
   input  logic                    scan_en,
   input  logic [8*TAPS*8*12-1:0]  gradient,
-  input  logic                    adapt,
-  input  logic [3:0]              step,
+  input  logic [COPIES-1:0]       adapt,
+  input  logic [COPIES*4-1:0]     step,
   input  logic                    tap_write,
   input  logic [4:0]              tap_index,
   input  logic [17:0]             tap_data,
diff -ru a/rtl/pol_tracker.sv b/rtl/pol_tracker.sv
--- a/rtl/pol_tracker.sv	2026-12-24 17:14:46.274097243 +0000
+++ b/rtl/pol_tracker.sv	2026-12-24 17:14:54.729085644 +0000
@@ -50,10 +50,10 @@
   logic [TILES-1:0]              tile_rst_n;
   logic                          axi_rst_n_sync;
 
-  logic                          adapt;
+  logic [pol_tracker_config::SETTING_COPIES-1:0]   adapt;
   logic                          mode;
   logic                          hold;
-  logic [3:0]                    step;
+  logic [pol_tracker_config::SETTING_COPIES*4-1:0] step;
   logic [5:0]                    start_level;
   logic                          tap_write;
   logic [4:0]                    tap_index;
diff -ru a/rtl/pol_tracker_config.sv b/rtl/pol_tracker_config.sv
--- a/rtl/pol_tracker_config.sv	2026-12-24 17:14:46.274161914 +0000
+++ b/rtl/pol_tracker_config.sv	2026-12-24 17:14:51.854243445 +0000
@@ -3,4 +3,7 @@
   // taps per filter, 2 or 3; both levels take it from here, so the hardened tile needs no override
   localparam int TAPS = 3;
 
+  // copies of the core's adapt and step registers, each for an equal share of the accumulators
+  localparam int SETTING_COPIES = 8;
+
 endpackage
diff -ru a/rtl/tap_accumulators.sv b/rtl/tap_accumulators.sv
--- a/rtl/tap_accumulators.sv	2026-12-24 17:14:46.274946295 +0000
+++ b/rtl/tap_accumulators.sv	2026-12-24 17:14:51.855246125 +0000
@@ -1,11 +1,12 @@
 module tap_accumulators #(
-  parameter int TAPS = pol_tracker_config::TAPS
+  parameter int TAPS = pol_tracker_config::TAPS,
+  parameter int COPIES = pol_tracker_config::SETTING_COPIES
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
   input  logic                  scan_en,
-  input  logic                  adapt,
-  input  logic [3:0]            step,
+  input  logic [COPIES-1:0]     adapt,
+  input  logic [COPIES*4-1:0]   step,
   input  logic [TAPS*8*15-1:0]  sum,
   input  logic                  tap_write,
   input  logic [4:0]            tap_index,
@@ -24,13 +25,14 @@
 
   clock_gate u_accumulator_gate (
     .clk         (clk),
-    .enable      (adapt | tap_write | ~rst_n),
+    .enable      (adapt[0] | tap_write | ~rst_n),
     .test_enable (scan_en),
     .gated_clk   (accumulator_clk)
   );
 
   for (genvar i = 0; i < COUNT; i++) begin : g_tap
     localparam logic [17:0] RESET_VALUE = (i == XX_UNITY_INDEX || i == YY_UNITY_INDEX) ? UNITY : 18'd0;
+    localparam int COPY = i * COPIES / COUNT;
 
     logic signed [14:0] sum_value;
     logic signed [14:0] decrement;
@@ -44,7 +46,7 @@
     assign accumulator = accumulator_q[18*i +: 18];
 
     // update with adapt low subtracts zero, so a tap write to another index holds this one
-    assign decrement = adapt ? (sum_value >>> step) : 15'sd0;
+    assign decrement = adapt[COPY] ? (sum_value >>> step[4*COPY +: 4]) : 15'sd0;
     assign difference = 19'(accumulator) - 19'(decrement);
 
     always_comb begin
