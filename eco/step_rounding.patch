--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -70,6 +70,7 @@
         self.transactions = []
         self.probe = 0
         self.window = (0, 0)
+        self.quality = (0, 0, 0, 0, 0, 0, 0)
         self.notes = []
 
     def extend(self, cycles):
@@ -152,7 +153,7 @@
     # files
     def save(self, folder):
         folder.mkdir(parents=True, exist_ok=True)
-        config = [self.cycles, len(self.transactions), self.probe, self.window[0], self.window[1]]
+        config = [self.cycles, len(self.transactions), self.probe, self.window[0], self.window[1], *self.quality]
         (folder / f"{self.name}.cfg.hex").write_text("".join(f"{value:08x}\n" for value in config))
 
         lines = []
@@ -194,10 +195,17 @@
     return None
 
 
+def decrement(sum8, step):
+    # the update's step shift rounded half to even, of one cycle or of every cycle of a trace
+    if np.ndim(step) == 0:
+        return rs(sum8, int(step), 15)
+    return np.array([rs(row, int(shift), 15) for row, shift in zip(sum8, step)])
+
+
 def saturation_counts(case):
     # updates clamped at either accumulator limit, and tap values clamped by the 8-bit rounding
     trace = case.trace
-    update = trace["acc"] - (trace["sum8"] >> trace["step_core"][:, None])
+    update = trace["acc"] - decrement(trace["sum8"], trace["step_core"])
     active = ((trace["adapt_core"] == 1) & (trace["l3"] == 1))[:, None]
     high = int(np.sum(active & (update > ACC_MAX)))
     low = int(np.sum(active & (update < ACC_MIN)))
@@ -618,11 +626,11 @@
     return first + 5 if first % 2 else first + 6
 
 
-def allowed_edge(kind, first):
+def allowed_edge(kind, first, core_length=CORE_RESET_MIN):
     # first axi edge at which the slave may raise a ready after the resets that fall on line `first`
     edges = []
     if kind in ("core", "both"):
-        release = first + CORE_RESET_MIN + 1
+        release = first + core_length + 1
         edges.append(release + 5 + (release + 5) % 2)
     if kind in ("axi", "both"):
         release = first + AXI_RESET_MIN + 1
@@ -867,7 +875,7 @@
     # accumulators that an update put on a rail, with the update clamped to it
     trace = case.trace
     acc = trace["acc"]
-    update = acc[:-1] - (trace["sum8"][:-1] >> trace["step_core"][:-1, None])
+    update = acc[:-1] - decrement(trace["sum8"][:-1], trace["step_core"][:-1])
     arrived = {}
     for rail, value in (("high", ACC_MAX), ("low", ACC_MIN)):
         clamped = (update > ACC_MAX) if value == ACC_MAX else (update < ACC_MIN)
@@ -886,7 +894,7 @@
         while first > 1 and acc[first - 1][index] == acc[cycle][index]:
             first -= 1
         before = first - 1
-        update = acc[before][index] - (trace["sum8"][before][index] >> trace["step_core"][before])
+        update = acc[before][index] - decrement(trace["sum8"][before], trace["step_core"][before])[index]
         cause = "other"
         if trace["tap_write"][before] == index:
             cause = "write"
@@ -1253,7 +1261,7 @@
 
     # the write puts back the value the accumulator holds, so the rest of the case stays that of settings
     write = case.write(COPIES_WRITE, case.tap_address(COPIES_WRITTEN), int(trace["acc"][act][COPIES_WRITTEN]))
-    update = trace["sum8"][act] >> trace["step_core"][act]
+    update = decrement(trace["sum8"][act], trace["step_core"][act])
     moved = np.clip(trace["acc"][act] - update, ACC_MIN, ACC_MAX) != trace["acc"][act]
     reads = []
     for copy in range(SETTING_COPIES):
@@ -1273,10 +1281,10 @@
     indices = []
     for read in reads:
         index = (read.address - ADDR_TAP) // 4
-        shifted = int(trace["sum8"][act][index] >> trace["step_core"][act])
+        shifted = int(decrement(trace["sum8"][act], trace["step_core"][act])[index])
         stuck = int(np.clip(acc[act][index] - shifted, ACC_MIN, ACC_MAX))
         case.check(shifted != 0 and stuck != acc[act][index],
-                   f"accumulator {index} does not move under a stuck copy (sum8 >>> step is {shifted} at {act})")
+                   f"accumulator {index} does not move under a stuck copy (its decrement is {shifted} at {act})")
         case.check(read.resp == OKAY and read.rdata == int(acc[act][index]) & 0xFFFF_FFFF,
                    f"accumulator {index} reads {read.rdata:#x}")
         indices.append(index)
@@ -1400,7 +1408,7 @@
 def updates(case, cycle):
     trace = case.trace
     acc = trace["acc"][cycle]
-    return np.clip(acc - (trace["sum8"][cycle] >> trace["step_core"][cycle]), ACC_MIN, ACC_MAX) - acc
+    return np.clip(acc - decrement(trace["sum8"][cycle], trace["step_core"][cycle]), ACC_MIN, ACC_MAX) - acc
 
 
 def rails_at(case, cycle):
@@ -1872,6 +1880,118 @@
     return case
 
 
+# release 2.3 with the step shift rounded half to even
+
+QAM_LEVELS = np.array([-112, -80, -48, -16, 16, 48, 80, 112])
+QUALITY_WORDS = 500
+
+# in thousandths; windows of 500 words differ by about 0.1 under the rounded step shift, while the floored
+# one ends 10 to 15 above the start
+QUALITY_MARGIN = 500
+
+# rst_n low for six lines is first sampled high at r = e + 6, as a legal pulse that lost an edge at each end
+SAMPLED_RESET_MIN = 6
+
+
+def output_quality(out_valid, out_data, first, last):
+    # squared distance of every output component to the nearest 64-QAM level, summed over the valid words
+    # of cycles first to last, and the number of components
+    words = out_data[first:last + 1][out_valid[first:last + 1] == 1].reshape(-1)
+    distances = np.min((words[:, None] - QAM_LEVELS[None, :]) ** 2, axis=1)
+    return int(distances.sum()), len(words)
+
+
+def quality_milli(out_valid, out_data, first, last):
+    # mean squared distance in thousandths, rounded as the bench rounds it
+    total, count = output_quality(out_valid, out_data, first, last)
+    return (1000 * total + count // 2) // count
+
+
+def case_converged_qam(taps):
+    # 64-QAM at unity scale without rotation, so the reset taps are already the solution and must hold
+    case = Case("converged_qam", 1800, taps, 125, "2.3")
+    source = Source(case.rng, angle=0.0, turn=0.0, phase=0.0, noise=0.3)
+    case.write(FIRST_ACCESS, ADDR_START, 1)
+    stream = case.stream(source, 30, case.cycles - 1)
+    case.simulate()
+
+    trace = case.trace
+    running = slice(int(stream[0]), case.cycles)
+    settings = [trace[name][running] for name in ("adapt_core", "step_core", "mode_tile", "start_core")]
+    case.check([set(values.tolist()) for values in settings] == [{1}, {8}, {0}, {1}],
+               "adapt, step and mode not at their reset values or S not 1 during the stream")
+    case.check(not np.any(trace["events"][running, :2]), "overflow or underflow during the stream")
+    first = int(np.nonzero(case.out_valid)[0][0])
+    case.check(np.all(case.out_valid[first:] == 1), f"a cycle without an output word after {first}")
+
+    # quality over the first words and over the last cycles of the case
+    start = (first, first + QUALITY_WORDS - 1)
+    late = (case.cycles - QUALITY_WORDS, case.cycles - 1)
+    figures = [quality_milli(case.out_valid, case.out_data, *window) for window in (start, late)]
+    limit = figures[0] + QUALITY_MARGIN
+    case.check(figures[1] <= limit, f"output quality {figures[1] / 1000:.3f} in cycles {late[0]} to {late[1]}, "
+               f"above the limit {limit / 1000:.3f} from {figures[0] / 1000:.3f} in cycles {start[0]} to {start[1]}")
+    case.quality = (*start, *late, *figures, limit)
+
+    drift = np.abs(trace["acc"][-1] - acc_reset_values(taps))
+    case.note(f"output quality {figures[0] / 1000:.3f} in cycles {start[0]} to {start[1]}, {figures[1] / 1000:.3f} "
+              f"in cycles {late[0]} to {late[1]}, limit {limit / 1000:.3f}")
+    case.note(f"accumulators at most {int(drift.max())} from their reset values at the end")
+    return case
+
+
+def case_core_reset_min(taps):
+    # core resets of six lines, first sampled low at edge e and high at r = e + 6, while a word enters in
+    # every cycle, with an access waiting in some of them
+    case = Case("core_reset_min", 1300, taps, 126, "2.3")
+    source = Source(case.rng)
+    case.write(FIRST_ACCESS, ADDR_START, 1)
+    case.write(FIRST_ACCESS + 10, ADDR_STEP, 6)
+    case.stream(source, 40, case.cycles - 20)
+
+    plans = [(300, None), (501, None), (700, "write"), (901, "read"), (1100, "read")]
+    resets = []
+    for first, access in plans:
+        case.reset_core(first, SAMPLED_RESET_MIN)
+        index = (first // 100) % case.tap_count
+        waiting = None
+        if access == "write":
+            waiting = case.write(first + 4 - first % 2, case.tap_address(index), 40000 - first)
+        elif access == "read":
+            waiting = case.read(first + 4 - first % 2, case.tap_address(index))
+        case.read(first + 40 + first % 2, case.tap_address(index))
+        resets.append((first, waiting))
+    start_read = case.read(case.cycles - 60, ADDR_START)
+    step_read = case.read(case.cycles - 40, ADDR_STEP)
+    case.simulate()
+
+    trace = case.trace
+    for first, waiting in resets:
+        edge = first + 1
+        release = edge + SAMPLED_RESET_MIN
+        label = f"core reset on lines {first} to {first + SAMPLED_RESET_MIN - 1}"
+        held = [int(cycle) for cycle in np.nonzero(trace["l3"][first:release + 10] == 0)[0] + first]
+        case.check(held == list(range(edge + 4, release + 4)),
+                   f"{label}: core reset held in cycles {held}, e {edge} and r {release}")
+        case.check(np.all(case.in_valid[first - 20:release + 20] == 1), f"{label}: a line without a word")
+
+        # the delayed window check of cycle r+4 looks back six cycles, onto the last word taken before the reset
+        case.check(trace["word_valid"][release - 2] == 1 and trace["l3"][release - 2] == 0,
+                   f"{label}: no word valid in cycle {release - 2} with the core in reset")
+        outputs = case.out_valid[edge + 5:release + 13]
+        case.check(not np.any(outputs[:-1]) and outputs[-1] == 1,
+                   f"{label}: first output after the reset not in cycle {release + 12}")
+        if waiting is not None:
+            allowed = allowed_edge("core", first, SAMPLED_RESET_MIN)
+            case.check(allowed == first_allowed_edge(case, waiting.start) and waiting.handshake == allowed + 2,
+                       f"{label}: waiting access served at {waiting.handshake}, first allowed edge {allowed}")
+    case.check(start_read.rdata == 1 and step_read.rdata == 6, "core resets changed START or STEP")
+    served = [str(waiting.handshake) for _, waiting in resets if waiting]
+    case.note(f"{len(resets)} core resets with r = e + {SAMPLED_RESET_MIN} on lines "
+              + ", ".join(str(first) for first, _ in resets) + ", waiting accesses served at " + ", ".join(served))
+    return case
+
+
 CASES = [case_workload, case_shaped, case_saturation, case_gaps_s1, case_gaps_s63, case_settings,
          case_core_reset, case_axi_reset, case_reset_min, case_reset_write, case_reset_read, case_regs]
 
@@ -1885,25 +2005,35 @@
 HOLD_CASES = [case_hold_adapt, case_hold_write, case_hold_meet, case_hold_resets, case_hold_regs,
               case_hold_reset_min]
 
-# the cases of release 2.3, the twins of the 2.2 cases that read ID
-LP_CASES = [case_lp_regs, case_lp_reset_min]
+# the cases of release 2.3, the twins of the 2.2 cases that read ID and those of the step rounding
+LP_CASES = [case_lp_regs, case_lp_reset_min, case_converged_qam, case_core_reset_min]
 
 RELEASE_CASES = {"1.0": CASES, "1.1": LIMIT_CASES, "2.0": GRADE_CASES, "2.2": HOLD_CASES, "2.3": LP_CASES}
 
+# every case that the release 2.3 bench runs
+BENCH_CASES = [case_workload, case_shaped, case_limit_saturation, case_gaps_s1, case_gaps_s63, case_settings,
+               case_core_reset, case_axi_reset, case_lp_reset_min, case_reset_write, case_reset_read, case_lp_regs,
+               case_hold_adapt, case_hold_write, case_hold_meet, case_hold_resets, case_settings_copies,
+               case_converged_qam, case_core_reset_min]
+
 
 def main():
     parser = argparse.ArgumentParser(description="write the bench's test cases from the model")
     parser.add_argument("--taps", type=int, default=3)
-    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
+    # the released cases in tests/cases come from the models before the step rounding, and this model
+    # writes beside them so that it never replaces one
+    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases" / "step_rounding")
     parser.add_argument("--only", nargs="*", default=None)
     parser.add_argument("--list", action="store_true", help="print the scenarios of the transfer-reset cases")
     parser.add_argument("--release", choices=sorted(RELEASE_CASES), default=None,
-                        help="write only the cases of this release (1.0 the released cases, 1.1 the limit_ cases, "
-                             "2.0 the grade's cases, 2.2 the hold_ cases, 2.3 the lp_ cases)")
+                        help="write only the cases of this release, from this model with the rounded step shift "
+                             "(1.0 the first cases, 1.1 the limit_ cases, 2.0 the grade's cases, 2.2 the hold_ "
+                             "cases, 2.3 the lp_ cases and those of the step rounding); without it, every case of "
+                             "the release 2.3 bench")
     arguments = parser.parse_args()
 
     total = 0
-    for make in RELEASE_CASES.get(arguments.release, CASES + LIMIT_CASES + GRADE_CASES + HOLD_CASES + LP_CASES):
+    for make in RELEASE_CASES.get(arguments.release, BENCH_CASES):
         name = make.__name__[len("case_"):]
         if arguments.only and name not in arguments.only:
             continue
--- a/model/pol_tracker_model.py
+++ b/model/pol_tracker_model.py
@@ -514,7 +514,7 @@
         else:
             acc = self.acc
             if self.adapt_core:
-                acc = np.clip(acc - (self.sum8 >> self.step_core), ACC_MIN, ACC_MAX)
+                acc = np.clip(acc - rs(self.sum8, self.step_core, 15), ACC_MIN, ACC_MAX)
             if tap_write:
                 acc = acc.copy()
                 data = self.tap_command_data
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -179,7 +179,8 @@
             updates[cycle + 12] = gradient
             previous = word
         if cycle in updates:
-            acc = [min(max(a - (g >> step), model.ACC_MIN), model.ACC_MAX) for a, g in zip(acc, updates[cycle])]
+            acc = [min(max(a - int(rs(g, step, 15)), model.ACC_MIN), model.ACC_MAX)
+                   for a, g in zip(acc, updates[cycle])]
     return outputs
 
 
@@ -253,7 +254,7 @@
     assert trace["sum8"][act][index] != 0
     assert trace["acc"][act + 1][index] == value
     others = np.arange(24) != index
-    update = trace["acc"][act] - (trace["sum8"][act] >> 2)
+    update = trace["acc"][act] - rs(trace["sum8"][act], 2, 15)
     assert np.array_equal(trace["acc"][act + 1][others], update[others])
 
 
@@ -758,7 +759,7 @@
     assert trace["step_core"][145] == 2 and trace["mode_tile"][166] == 1
     assert trace["adapt_core"][204] == 0 and trace["adapt_core"][205] == 1
     acc = trace["acc"]
-    update = np.clip(acc[205] - (trace["sum8"][205] >> 2), ACC_MIN, ACC_MAX)
+    update = np.clip(acc[205] - rs(trace["sum8"][205], 2, 15), ACC_MIN, ACC_MAX)
     assert np.array_equal(acc[206], update) and np.any(acc[206] != acc[205])
 
 
@@ -851,3 +852,65 @@
         twin.transactions = [t for t in twin.transactions if t.address != ADDR_ID]
     with pytest.raises(AssertionError, match="no ID read"):
         gen_cases.check_id_twin(case, original)
+
+
+# release 2.3 with the step shift rounded half to even
+
+class FlooredStep(PolTracker):
+    # the step shift of the releases before the rounding, towards minus infinity, for blocks without tap writes
+    def step(self, in_valid, in_data, rst_n, axi_rst_n):
+        acc, sum8, shift = self.acc, self.sum8, self.step_core
+        updating = self.adapt_core and self.l3
+        super().step(in_valid, in_data, rst_n, axi_rst_n)
+        if updating:
+            self.acc = np.clip(acc - (sum8 >> shift), ACC_MIN, ACC_MAX)
+
+
+def test_step_shift_rounds_half_to_even():
+    sum8 = np.array([-385, -384, -383, -129, -128, -127, 127, 128, 129, 383, 384, 385, 640])
+    assert list(rs(sum8, 8, 15)) == [-2, -2, -1, -1, 0, 0, 0, 0, 1, 1, 2, 2, 2]
+    assert list(sum8 >> 8) == [-2, -2, -2, -1, -1, -1, 0, 0, 0, 1, 1, 1, 2]
+
+
+def test_output_quality_takes_the_nearest_level():
+    out_data = np.zeros((3, model.LANES, 4), dtype=np.int64)
+    out_data[0, 0] = [16, 31, 32, -1]
+    out_data[1, 0] = [-128, 127, 100, -60]
+    out_data[2] = 50
+    total, count = gen_cases.output_quality(np.array([1, 1, 0]), out_data, 0, 2)
+    assert count == 64
+    assert total == (0 + 225 + 256 + 225) + (256 + 225 + 144 + 144) + 56 * 256
+    assert gen_cases.quality_milli(np.array([1, 1, 0]), out_data, 0, 2) == (1000 * total + 32) // 64
+
+
+@pytest.mark.parametrize("taps", [3, 2])
+def test_rounded_step_holds_a_converged_solution(taps):
+    # clean 64-QAM at the reset settings, for which the reset taps are already the solution
+    cycles = 1600
+    stim = stimulus(cycles)
+    stim[0][30:] = 1
+    source = gen_cases.Source(np.random.default_rng(20 + taps), angle=0.0, turn=0.0, phase=0.0, noise=0.3)
+    stim[1][30:] = source.words(cycles - 30)
+    windows = [(38, 537), (cycles - 500, cycles - 1)]
+    figures = {}
+    for block in (PolTracker(taps, "2.3"), FlooredStep(taps, "2.3")):
+        out_valid, out_data, _ = block.run(*stim, transactions=[write(20, ADDR_START, 1)])
+        assert np.all(out_valid[38:] == 1)
+        figures[type(block).__name__] = [gen_cases.quality_milli(out_valid, out_data, *window) for window in windows]
+    start, late = figures["PolTracker"]
+    assert 1000 < start < 2000 and late <= start + gen_cases.QUALITY_MARGIN
+    start, late = figures["FlooredStep"]
+    assert late > start + 5000
+
+
+def test_converged_qam_check_refuses_the_floored_step(monkeypatch):
+    monkeypatch.setattr(gen_cases, "PolTracker", FlooredStep)
+    with pytest.raises(AssertionError, match="converged_qam: output quality .* above the limit"):
+        gen_cases.case_converged_qam(3)
+
+
+def test_core_reset_min_check_refuses_a_longer_reset(monkeypatch):
+    # with r = e + 7 the word six cycles before the core runs again is no longer valid
+    monkeypatch.setattr(gen_cases, "SAMPLED_RESET_MIN", 7)
+    with pytest.raises(AssertionError, match="no word valid"):
+        gen_cases.case_core_reset_min(3)
--- a/rtl/pol_tracker.sv
+++ b/rtl/pol_tracker.sv
@@ -328,9 +328,13 @@
   assign tap_handshake = s_axi_awvalid & s_axi_awready & s_axi_wvalid & (s_axi_awaddr >= 8'h40)
                          & (s_axi_awaddr < 8'(8'h40 + 4 * TAPS * 8));
 
+  // a word taken before a core reset was never written into the delay line, so the check looks back
+  // only over cycles out of reset. The disable sees the reset's release at its own edge, where the
+  // sampled reset is still low
   delayed_window_aligned: assert property (
     @(posedge clk) disable iff (!rst_n || !core_rst_n)
-    $past(word_valid, 6) |-> ({dq, dprev} == $past({word_q, prev_q}, 6))
+    ($past(word_valid, 6) && $past(core_rst_n, 6) && core_rst_n)
+      |-> ({dq, dprev} == $past({word_q, prev_q}, 6))
   ) else $error("delayed window differs from the feeder window of the same word");
 
   // handshakes happen at axi_clk edges, seen here as the second core cycle of a ready
--- a/rtl/tap_accumulators.sv
+++ b/rtl/tap_accumulators.sv
@@ -35,6 +35,9 @@
     localparam int COPY = i * COPIES / COUNT;
 
     logic signed [14:0] sum_value;
+    logic [3:0]         shift;
+    logic [14:0]        below;
+    logic               round_up;
     logic signed [14:0] decrement;
     logic signed [17:0] accumulator;
     logic signed [18:0] difference;
@@ -45,9 +48,15 @@
     assign sum_value = sum[15*i +: 15];
     assign accumulator = accumulator_q[18*i +: 18];
 
+    // step shift rounded half to even, its round-up taken as the subtraction's carry
+    assign shift = step[4*COPY +: 4];
+    assign below = 15'(sum_value) & ~(15'h7fff << shift);
+    assign round_up = adapt[COPY] & (shift != 4'd0) & sum_value[shift - 4'd1]
+                      & ((|(below & ~(15'h7fff << (shift - 4'd1)))) | decrement[0]);
+
     // update with adapt low subtracts zero, so a tap write to another index holds this one
-    assign decrement = adapt[COPY] ? (sum_value >>> step[4*COPY +: 4]) : 15'sd0;
-    assign difference = 19'(accumulator) - 19'(decrement);
+    assign decrement = adapt[COPY] ? (sum_value >>> shift) : 15'sd0;
+    assign difference = 19'(accumulator) + ~19'(decrement) + 19'(!round_up);
 
     always_comb begin
       if (difference[18] != difference[17]) begin
--- a/tb/pol_tracker_tb.sv
+++ b/tb/pol_tracker_tb.sv
@@ -79,7 +79,12 @@
   int           probe_line;
   int           window_first;
   int           window_last;
-  logic [31:0]  case_config [0:4];
+  int           quality_first [2];
+  int           quality_last [2];
+  int           quality_model [2];
+  int           quality_limit;
+  logic         quality_measured = 1'b0;
+  logic [31:0]  case_config [0:11];
   logic [199:0] stimulus [0:MAX_CYCLES-1];
   logic [259:0] expected [0:MAX_CYCLES-1];
   logic [159:0] transactions [0:MAX_TRANSACTIONS-1];
@@ -142,8 +147,9 @@
   task automatic load_case();
     string base;
 
-    base = {"tests/cases/", test_name};
-    if (!check_length({base, ".cfg.hex"}, 5)) begin
+    // the released cases come from the model before the step rounding, so these are kept apart
+    base = {"tests/cases/step_rounding/", test_name};
+    if (!check_length({base, ".cfg.hex"}, 12)) begin
       return;
     end
     $readmemh({base, ".cfg.hex"}, case_config);
@@ -152,6 +158,12 @@
     probe_line = int'(case_config[2]);
     window_first = int'(case_config[3]);
     window_last = int'(case_config[4]);
+    for (int window = 0; window < 2; window++) begin
+      quality_first[window] = int'(case_config[5 + 2 * window]);
+      quality_last[window] = int'(case_config[6 + 2 * window]);
+      quality_model[window] = int'(case_config[9 + window]);
+    end
+    quality_limit = int'(case_config[11]);
 
     if (cycles < 1 || cycles > MAX_CYCLES) begin
       fail($sformatf("case has %0d cycles, the bench holds 1 to %0d", cycles, MAX_CYCLES));
@@ -171,6 +183,15 @@
     if (test_name == "workload" && (probe_line == 0 || window_last == 0)) begin
       fail("the workload case must give a loop probe and a throughput window");
     end
+    quality_measured = (quality_last[1] != 0);
+    for (int window = 0; window < 2; window++) begin
+      if (quality_measured && (quality_first[window] > quality_last[window] || quality_last[window] >= cycles)) begin
+        fail($sformatf("quality window %0d..%0d outside the case", quality_first[window], quality_last[window]));
+      end
+    end
+    if (test_name == "converged_qam" && (!quality_measured || quality_limit == 0)) begin
+      fail("the converged_qam case must give two quality windows and a limit");
+    end
 
     if (!check_length({base, ".stim.hex"}, cycles)) begin
       return;
@@ -295,6 +316,31 @@
     end
   endtask
 
+  // output quality, the mean squared distance of each component to the nearest 64-QAM level
+  longint       quality_sum [2] = '{0, 0};
+  longint       quality_count [2] = '{0, 0};
+
+  task automatic measure_quality(int c);
+    logic signed [7:0] component;
+    int                distance;
+
+    for (int window = 0; window < 2; window++) begin
+      if (quality_measured && c >= quality_first[window] && c <= quality_last[window]) begin
+        for (int index = 0; index < 32; index++) begin
+          // the three upper bits select the nearest of -112, -80, ... 112, the distance is -16 to 15
+          component = out_data[8*index +: 8];
+          distance = int'(component) - (int'(component >>> 5) * 32 + 16);
+          quality_sum[window] += distance * distance;
+        end
+        quality_count[window] += 32;
+      end
+    end
+  endtask
+
+  function automatic int quality_milli(int window);
+    return int'((1000 * quality_sum[window] + quality_count[window] / 2) / quality_count[window]);
+  endfunction
+
   // word order, loop probe and throughput
   logic [191:0] accepted_words [0:MAX_CYCLES-1];
   int           input_count = 0;
@@ -359,6 +405,7 @@
       if (window_last != 0 && c >= window_first && c <= window_last) begin
         window_outputs++;
       end
+      measure_quality(c);
       observe_output(c);
     end
 
@@ -644,6 +691,7 @@
   task automatic final_checks();
     real   symbols_per_clock;
     string spans;
+    int    quality [2];
 
     if (!outputs_known || judged_cycles == 0) begin
       fail("the core reset never reached the outputs, so nothing was compared");
@@ -686,6 +734,35 @@
       symbols_per_clock = 8.0 * window_outputs / (window_last - window_first + 1);
       $display("FIGURE symbols_per_clock %0.3f", symbols_per_clock);
     end
+
+    // the late quality must stay near that of the start, and both must be the model's
+    if (quality_measured) begin
+      for (int window = 0; window < 2; window++) begin
+        if (quality_count[window] == 0) begin
+          fail($sformatf("no output word in the quality window %0d..%0d", quality_first[window],
+                         quality_last[window]));
+        end
+      end
+      if (quality_count[0] != 0 && quality_count[1] != 0) begin
+        for (int window = 0; window < 2; window++) begin
+          quality[window] = quality_milli(window);
+        end
+        $display("FIGURE output_quality_start %0.3f", quality[0] / 1000.0);
+        $display("FIGURE output_quality_late %0.3f", quality[1] / 1000.0);
+        for (int window = 0; window < 2; window++) begin
+          if (quality[window] != quality_model[window]) begin
+            fail($sformatf("output quality %0.3f in cycles %0d to %0d, the model gives %0.3f",
+                           quality[window] / 1000.0, quality_first[window], quality_last[window],
+                           quality_model[window] / 1000.0));
+          end
+        end
+        if (quality[1] > quality_limit) begin
+          fail($sformatf("output quality %0.3f in cycles %0d to %0d, above the limit %0.3f from %0.3f at the start",
+                         quality[1] / 1000.0, quality_first[1], quality_last[1], quality_limit / 1000.0,
+                         quality[0] / 1000.0));
+        end
+      end
+    end
   endtask
 
   initial begin : watchdog
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -25,7 +25,7 @@
 passed=0
 failed=0
 for test in workload shaped limit_saturation gaps_s1 gaps_s63 settings core_reset axi_reset lp_reset_min \
-    reset_write reset_read lp_regs hold_adapt hold_write hold_meet hold_resets; do
+    reset_write reset_read lp_regs hold_adapt hold_write hold_meet hold_resets converged_qam core_reset_min; do
   log=$build/$test.log
   start=$(date +%s%N)
   "$build/pol_tracker_tb" +test=$test >"$log" 2>&1
@@ -39,7 +39,7 @@
     printf '%-16s PASS %6d ms  %s\n' "$test" "$milliseconds" "$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | paste -sd' ')"
   else
     failed=$((failed + 1))
-    printf '%-16s FAIL %6d ms  %s\n' "$test" "$milliseconds" "$(grep -m 1 -E '^(ERROR|MISMATCH)' "$log")"
+    printf '%-16s FAIL %6d ms  %s\n' "$test" "$milliseconds" "$(grep -m 1 -E '^(ERROR|MISMATCH)|%Error' "$log")"
   fi
 done
 
