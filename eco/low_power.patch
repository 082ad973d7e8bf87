diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1836,6 +1836,42 @@
     return case
 
 
+# release 2.3: the function of release 2.2 in a new layout, with the ID 0x5054_0400 + TAPS
+
+def check_id_twin(case, original):
+    # every line and access as in the release 2.2 case, and every read alike but those of ID
+    same = np.array_equal(case.out_valid, original.out_valid) and np.array_equal(case.out_data, original.out_data)
+    case.check(same, f"outputs differ from those of {original.name}")
+    case.check(len(case.transactions) == len(original.transactions), f"accesses differ from {original.name}")
+    reads = []
+    for mine, theirs in zip(case.transactions, original.transactions):
+        fields = [(transaction.start, transaction.write, transaction.address, transaction.wdata,
+                   transaction.handshake, transaction.resp, transaction.abandoned) for transaction in (mine, theirs)]
+        case.check(fields[0] == fields[1], f"transaction at {mine.start} differs from {original.name}")
+        name, _ = case.model.decode(mine.address)
+        if name == "id" and not mine.write and not mine.abandoned:
+            case.check(mine.rdata == case.ident and theirs.rdata == original.ident,
+                       f"ID read at {mine.start} returns 0x{mine.rdata:08x}, 0x{theirs.rdata:08x} in {original.name}")
+            reads.append(str(mine.start))
+            continue
+        case.check(mine.rdata == theirs.rdata, f"read of 0x{mine.address:02x} at {mine.start} differs from "
+                   f"{original.name}")
+    case.check(reads, "no ID read with a response")
+    case.note(f"ID reads, 0x{case.ident:08x} where {original.name} reads 0x{original.ident:08x}: " + ", ".join(reads))
+
+
+def case_lp_regs(taps):
+    case = case_limit_regs(taps, "lp_regs", "2.3")
+    check_id_twin(case, case_hold_regs(taps))
+    return case
+
+
+def case_lp_reset_min(taps):
+    case = case_limit_reset_min(taps, "lp_reset_min", "2.3")
+    check_id_twin(case, case_hold_reset_min(taps))
+    return case
+
+
 CASES = [case_workload, case_shaped, case_saturation, case_gaps_s1, case_gaps_s63, case_settings,
          case_core_reset, case_axi_reset, case_reset_min, case_reset_write, case_reset_read, case_regs]
 
@@ -1849,7 +1885,10 @@
 HOLD_CASES = [case_hold_adapt, case_hold_write, case_hold_meet, case_hold_resets, case_hold_regs,
               case_hold_reset_min]
 
-RELEASE_CASES = {"1.0": CASES, "1.1": LIMIT_CASES, "2.0": GRADE_CASES, "2.2": HOLD_CASES}
+# the cases of release 2.3, the twins of the 2.2 cases that read ID
+LP_CASES = [case_lp_regs, case_lp_reset_min]
+
+RELEASE_CASES = {"1.0": CASES, "1.1": LIMIT_CASES, "2.0": GRADE_CASES, "2.2": HOLD_CASES, "2.3": LP_CASES}
 
 
 def main():
@@ -1860,11 +1899,11 @@
     parser.add_argument("--list", action="store_true", help="print the scenarios of the transfer-reset cases")
     parser.add_argument("--release", choices=sorted(RELEASE_CASES), default=None,
                         help="write only the cases of this release (1.0 the released cases, 1.1 the limit_ cases, "
-                             "2.0 the grade's cases, 2.2 the hold_ cases)")
+                             "2.0 the grade's cases, 2.2 the hold_ cases, 2.3 the lp_ cases)")
     arguments = parser.parse_args()
 
     total = 0
-    for make in RELEASE_CASES.get(arguments.release, CASES + LIMIT_CASES + GRADE_CASES + HOLD_CASES):
+    for make in RELEASE_CASES.get(arguments.release, CASES + LIMIT_CASES + GRADE_CASES + HOLD_CASES + LP_CASES):
         name = make.__name__[len("case_"):]
         if arguments.only and name not in arguments.only:
             continue
diff --git a/model/pol_tracker_model.py b/model/pol_tracker_model.py
--- a/model/pol_tracker_model.py
+++ b/model/pol_tracker_model.py
@@ -22,10 +22,10 @@
 RING_THRESHOLDS = np.array([1536, 3584, 5632, 7680, 10752, 13824, 16896, 22016], dtype=np.int64)
 
 # register map releases, each with its ID base and the number of status flags
-RELEASES = {"1.0": (0x5054_0100, 2), "1.1": (0x5054_0200, 3), "2.2": (0x5054_0300, 3)}
+RELEASES = {"1.0": (0x5054_0100, 2), "1.1": (0x5054_0200, 3), "2.2": (0x5054_0300, 3), "2.3": (0x5054_0400, 3)}
 
-# CTRL fields of each release, release 2.2 adds limit_hold as bit 3
-CTRL_MASKS = {"1.0": 0x7, "1.1": 0x7, "2.2": 0xF}
+# CTRL fields of each release, release 2.2 adds limit_hold as bit 3 and 2.3 keeps it
+CTRL_MASKS = {"1.0": 0x7, "1.1": 0x7, "2.2": 0xF, "2.3": 0xF}
 
 CTRL_RESET = 0x1
 STEP_RESET = 0x8
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -777,3 +777,77 @@
     for name in ("acc", "adapt_core", "flags"):
         assert np.array_equal(results["1.1"][2][name], results["2.2"][2][name])
     assert [(t.resp, t.rdata) for t in results["1.1"][3]] == [(t.resp, t.rdata) for t in results["2.2"][3]]
+
+
+# release 2.3, the 2.2 function with its own ID
+
+@pytest.mark.parametrize("taps, ident", [(3, 0x5054_0403), (2, 0x5054_0402)])
+def test_id_and_ctrl_of_release_2_3(taps, ident):
+    transactions = [read(20, ADDR_ID), write(40, ADDR_ID, 0x5054_0303), read(60, ADDR_ID),
+                    write(80, ADDR_CTRL, 0xFFFF_FFFF), read(100, ADDR_CTRL)]
+    run(taps, stimulus(160), transactions, "2.3")
+    assert [(t.resp, t.rdata) for t in transactions] == [(OKAY, ident), (SLVERR, 0), (OKAY, ident), (OKAY, 0),
+                                                          (OKAY, 0xF)]
+    assert (ident >> 8) & 0xFF == 0x04 and ident & 0xFF == taps
+
+
+def test_release_2_3_is_release_2_2_but_for_id():
+    # a rail written with the hold armed, a clear, limit_hold written 0, and reads of every register kind
+    stim = traffic(400, 40, 390)
+    transactions = [read(20, ADDR_ID), write(40, ADDR_CTRL, 0x1 | HOLD), write(100, ADDR_TAP + 4 * 3, ACC_MAX),
+                    read(140, ADDR_STATUS), read(160, ADDR_ID), write(180, ADDR_STATUS, 0x4), read(200, ADDR_CTRL),
+                    read(220, ADDR_TAP + 4 * 3), write(240, ADDR_CTRL, 0x1), read(260, ADDR_TAP + 4 * 7),
+                    read(280, ADDR_ID), read(300, 0x14)]
+    results = {}
+    for release in ("2.2", "2.3"):
+        copies = [Transaction(t.start, t.write, t.address, t.wdata) for t in transactions]
+        out_valid, out_data, trace = run(3, stim, copies, release)
+        results[release] = (out_valid, out_data, trace, copies)
+    assert not np.any(results["2.3"][2]["adapt_core"][107:245]) and np.all(results["2.3"][2]["adapt_core"][245:])
+    assert np.array_equal(results["2.2"][0], results["2.3"][0])
+    assert np.array_equal(results["2.2"][1], results["2.3"][1])
+    for name in ("acc", "adapt_core", "flags", "ctrl"):
+        assert np.array_equal(results["2.2"][2][name], results["2.3"][2][name])
+    older, newer = results["2.2"][3], results["2.3"][3]
+    identity = [index for index, t in enumerate(transactions) if t.address == ADDR_ID]
+    assert [older[index].rdata for index in identity] == [0x5054_0303] * 3
+    assert [newer[index].rdata for index in identity] == [0x5054_0403] * 3
+    others = [index for index in range(len(transactions)) if index not in identity]
+    assert [(older[index].resp, older[index].rdata) for index in others] == \
+        [(newer[index].resp, newer[index].rdata) for index in others]
+
+
+def id_twins(release, ctrl=0x1 | HOLD):
+    cases = []
+    for name, version in (("lp_probe", "2.3"), ("probe", release)):
+        case = gen_cases.Case(name, 200, 3, 1, version)
+        case.read(20, ADDR_ID)
+        case.write(40, ADDR_CTRL, ctrl)
+        case.read(60, ADDR_CTRL)
+        case.read(80, ADDR_ID)
+        cases.append(case.simulate())
+    return cases
+
+
+def test_id_twin_check_admits_only_the_id_reads():
+    case, original = id_twins("2.2")
+    gen_cases.check_id_twin(case, original)
+    assert case.notes == ["ID reads, 0x50540403 where probe reads 0x50540303: 20, 80"]
+
+    # CTRL bit 3 of release 1.1, a read changed and a twin without an ID read must be refused
+    case, original = id_twins("1.1")
+    with pytest.raises(AssertionError, match="read of 0x04 at 60 differs"):
+        gen_cases.check_id_twin(case, original)
+    case, original = id_twins("2.2")
+    original.transactions[2].rdata ^= 0x2
+    with pytest.raises(AssertionError, match="read of 0x04 at 60 differs"):
+        gen_cases.check_id_twin(case, original)
+    case, original = id_twins("2.2")
+    case.transactions[3].rdata = original.ident
+    with pytest.raises(AssertionError, match="ID read at 80"):
+        gen_cases.check_id_twin(case, original)
+    case, original = id_twins("2.2")
+    for twin in (case, original):
+        twin.transactions = [t for t in twin.transactions if t.address != ADDR_ID]
+    with pytest.raises(AssertionError, match="no ID read"):
+        gen_cases.check_id_twin(case, original)
diff --git a/rtl/axi_regfile.sv b/rtl/axi_regfile.sv
index 09e9acc..77465a5 100644
--- a/rtl/axi_regfile.sv
+++ b/rtl/axi_regfile.sv
@@ -45,7 +45,7 @@ module axi_regfile #(
 );
 
   localparam int COUNT = TAPS * 8;
-  localparam logic [31:0] IDENTITY = 32'h5054_0300 + 32'(TAPS);
+  localparam logic [31:0] IDENTITY = 32'h5054_0400 + 32'(TAPS);
 
   localparam logic [5:0] ADDRESS_ID = 6'h00;
   localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -24,8 +24,8 @@
 
 passed=0
 failed=0
-for test in workload shaped limit_saturation gaps_s1 gaps_s63 settings core_reset axi_reset hold_reset_min \
-    reset_write reset_read hold_regs hold_adapt hold_write hold_meet hold_resets; do
+for test in workload shaped limit_saturation gaps_s1 gaps_s63 settings core_reset axi_reset lp_reset_min \
+    reset_write reset_read lp_regs hold_adapt hold_write hold_meet hold_resets; do
   log=$build/$test.log
   start=$(date +%s%N)
   "$build/pol_tracker_tb" +test=$test >"$log" 2>&1
