diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-24 18:36:08.777853130 +0000
+++ b/model/gen_cases.py	2026-12-24 18:45:58.785670635 +0000
@@ -366,8 +366,8 @@
     return case
 
 
-def case_settings(taps):
-    case = Case("settings", 2600, taps, 106)
+def case_settings(taps, name="settings", release="1.0"):
+    case = Case(name, 2600, taps, 106, release)
     source = Source(case.rng, angle=0.2)
     case.write(FIRST_ACCESS, ADDR_STEP, 5)
     pauses = [899, 1599, 2299]
@@ -1235,12 +1235,81 @@
     return case
 
 
+# release 2.0: the core's adapt and step in eight copies, accumulator i on copy i * 8 / count
+
+SETTING_COPIES = 8
+COPIES_WRITE = 610
+COPIES_WRITTEN = 0
+
+
+def case_settings_copies(taps):
+    # adapt is 0 from 605 to 705 in settings, and the accumulators' gate then opens only for a tap write,
+    # so a copy stuck at 1 moves its accumulators in that cycle alone
+    settings = case_settings(taps)
+    case = case_settings(taps, "settings_copies", "1.1")
+    count = case.tap_count
+    trace = case.trace
+    act = COPIES_WRITE + 4
+
+    # the write puts back the value the accumulator holds, so the rest of the case stays that of settings
+    write = case.write(COPIES_WRITE, case.tap_address(COPIES_WRITTEN), int(trace["acc"][act][COPIES_WRITTEN]))
+    update = trace["sum8"][act] >> trace["step_core"][act]
+    moved = np.clip(trace["acc"][act] - update, ACC_MIN, ACC_MAX) != trace["acc"][act]
+    reads = []
+    for copy in range(SETTING_COPIES):
+        group = [index for index in range(count)
+                 if index * SETTING_COPIES // count == copy and index != COPIES_WRITTEN and moved[index]]
+        case.check(group, f"no accumulator of copy {copy} moves by an update at {act}")
+        reads.append(case.read(COPIES_WRITE + 10 * (copy + 1), case.tap_address(group[0])))
+    case.simulate()
+
+    trace = case.trace
+    acc = trace["acc"]
+    last = reads[-1].done
+    case.check(write.handshake == act and trace["tap_write"][act] == COPIES_WRITTEN,
+               f"tap write acts at {write.handshake}")
+    case.check(not np.any(trace["adapt_core"][act:last + 1]), f"adapt returns before the last read at {last}")
+    case.check(np.all(trace["tap_write"][act + 1:last + 1] < 0), "another tap write before the last read")
+    indices = []
+    for read in reads:
+        index = (read.address - ADDR_TAP) // 4
+        shifted = int(trace["sum8"][act][index] >> trace["step_core"][act])
+        stuck = int(np.clip(acc[act][index] - shifted, ACC_MIN, ACC_MAX))
+        case.check(shifted != 0 and stuck != acc[act][index],
+                   f"accumulator {index} does not move under a stuck copy (sum8 >>> step is {shifted} at {act})")
+        case.check(read.resp == OKAY and read.rdata == int(acc[act][index]) & 0xFFFF_FFFF,
+                   f"accumulator {index} reads {read.rdata:#x}")
+        indices.append(index)
+    copies = sorted({index * SETTING_COPIES // count for index in indices})
+    case.check(copies == list(range(SETTING_COPIES)), f"reads cover copies {copies}")
+
+    # everything of settings, with the same outputs, accumulators and responses
+    added = {id(transaction) for transaction in [write] + reads}
+    kept = [transaction for transaction in case.transactions if id(transaction) not in added]
+
+    def fields(transactions):
+        return [(transaction.start, transaction.write, transaction.address, transaction.wdata, transaction.handshake,
+                 transaction.resp, transaction.rdata) for transaction in transactions]
+
+    case.check(np.array_equal(case.out_valid, settings.out_valid), "output valids differ from those of settings")
+    case.check(np.array_equal(case.out_data, settings.out_data), "outputs differ from those of settings")
+    case.check(np.array_equal(acc, settings.trace["acc"]), "accumulators differ from those of settings")
+    case.check(fields(kept) == fields(settings.transactions), "transactions of settings differ")
+    case.note(f"tap write to {COPIES_WRITTEN} at {act} with adapt 0, accumulators {indices} read by {last}")
+    return case
+
+
 CASES = [case_workload, case_shaped, case_saturation, case_gaps_s1, case_gaps_s63, case_settings,
          case_core_reset, case_axi_reset, case_reset_min, case_reset_write, case_reset_read, case_regs]
 
 # the cases of release 1.1 that differ from those of release 1.0
 LIMIT_CASES = [case_limit_saturation, case_limit_reset_min, case_limit_regs]
 
+# the cases of release 2.0 that test its setting copies
+GRADE_CASES = [case_settings_copies]
+
+RELEASE_CASES = {"1.0": CASES, "1.1": LIMIT_CASES, "2.0": GRADE_CASES}
+
 
 def main():
     parser = argparse.ArgumentParser(description="write the bench's test cases from the model")
@@ -1248,13 +1317,13 @@
     parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
     parser.add_argument("--only", nargs="*", default=None)
     parser.add_argument("--list", action="store_true", help="print the scenarios of the transfer-reset cases")
-    parser.add_argument("--release", choices=sorted(RELEASES), default=None,
-                        help="write only the cases of this release (1.0 the released cases, 1.1 the limit_ cases)")
+    parser.add_argument("--release", choices=sorted(RELEASE_CASES), default=None,
+                        help="write only the cases of this release (1.0 the released cases, 1.1 the limit_ cases, "
+                             "2.0 the grade's cases)")
     arguments = parser.parse_args()
 
-    makers = {"1.0": CASES, "1.1": LIMIT_CASES}
     total = 0
-    for make in makers.get(arguments.release, CASES + LIMIT_CASES):
+    for make in RELEASE_CASES.get(arguments.release, CASES + LIMIT_CASES + GRADE_CASES):
         name = make.__name__[len("case_"):]
         if arguments.only and name not in arguments.only:
             continue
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
