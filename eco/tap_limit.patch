diff --git a/model/gen_cases.py b/model/gen_cases.py
index 55f524f..d2b4a87 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,7 +8,7 @@ import numpy as np
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 
 from pol_tracker_model import (ACC_MAX, ACC_MIN, ADDR_CTRL, ADDR_ID, ADDR_START, ADDR_STATUS, ADDR_STEP,
-                               ADDR_TAP, DECERR, LANES, OKAY, SLVERR, PolTracker, Transaction,
+                               ADDR_TAP, DECERR, LANES, OKAY, RELEASES, SLVERR, PolTracker, Transaction,
                                acc_reset_values, pack_word, rs)
 
 ROOT = pathlib.Path(__file__).resolve().parents[1]
@@ -52,10 +52,11 @@ class Source:
 
 
 class Case:
-    def __init__(self, name, cycles, taps, seed):
+    def __init__(self, name, cycles, taps, seed, release="1.0"):
         self.name = name
         self.cycles = cycles
         self.taps = taps
+        self.release = release
         self.tap_count = 8 * taps
         self.rng = np.random.default_rng(seed)
         self.in_valid = np.zeros(cycles, dtype=np.int64)
@@ -71,6 +72,19 @@ class Case:
         self.window = (0, 0)
         self.notes = []
 
+    def extend(self, cycles):
+        # idle lines after the existing ones, drawn after them so the earlier lines stay as they were
+        added = cycles - self.cycles
+        self.in_valid = np.concatenate([self.in_valid, np.zeros(added, dtype=np.int64)])
+        self.in_data = np.concatenate([self.in_data, self.rng.integers(-32, 32, size=(added, LANES, 4))])
+        self.rst_n = np.concatenate([self.rst_n, np.ones(added, dtype=np.int64)])
+        self.axi_rst_n = np.concatenate([self.axi_rst_n, np.ones(added, dtype=np.int64)])
+        self.cycles = cycles
+
+    @property
+    def ident(self):
+        return RELEASES[self.release][0] + self.taps
+
     def check(self, condition, message):
         if not condition:
             raise AssertionError(f"{self.name}: {message}")
@@ -119,7 +133,7 @@ class Case:
             transaction.handshake = transaction.done = transaction.resp = None
             transaction.rdata = 0
             transaction.abandoned = False
-        model = PolTracker(self.taps)
+        model = PolTracker(self.taps, self.release)
         self.out_valid, self.out_data, self.trace = model.run(
             self.in_valid, self.in_data, self.rst_n, self.axi_rst_n, self.transactions, trace=True)
         self.model = model
@@ -251,8 +265,8 @@ def case_shaped(taps):
     return case
 
 
-def case_saturation(taps):
-    case = Case("saturation", 1200, taps, 103)
+def saturation_stimulus(name, taps, release="1.0"):
+    case = Case(name, 1200, taps, 103, release)
     case.write(FIRST_ACCESS, ADDR_STEP, 0)
 
     # full-scale words of four kinds in turn (random, all positive, Y negative, real parts negative)
@@ -272,8 +286,10 @@ def case_saturation(taps):
         words.extend([word] * 150)
     case.send(cycles, np.array(words[:len(cycles)]))
     case.read(1180, case.tap_address(0))
-    case.simulate()
+    return case
 
+
+def check_saturation(case):
     high, low, tap_clamped = saturation_counts(case)
     loaded = case.trace["tile_valid"][:, 2] == 1
     sums = case.trace["sums"][loaded]
@@ -283,6 +299,11 @@ def case_saturation(taps):
     case.check(out_clamped > 0, "no output saturates")
     case.note(f"saturating updates {high} high and {low} low, saturated tap values {tap_clamped}, "
               f"saturated output components {out_clamped}")
+
+
+def case_saturation(taps):
+    case = saturation_stimulus("saturation", taps).simulate()
+    check_saturation(case)
     return case
 
 
@@ -520,8 +541,8 @@ def case_axi_reset(taps):
     return case
 
 
-def case_reset_min(taps):
-    case = Case("reset_min", 1900, taps, 109)
+def reset_min_stimulus(name, taps, release="1.0"):
+    case = Case(name, 1900, taps, 109, release)
     source = Source(case.rng)
     core_length = 8
     axi_length = 8
@@ -554,13 +575,22 @@ def case_reset_min(taps):
         readback.append(case.read(start + 30 + 12 * number, address))
     last = start + 30 + 12 * len(addresses)
     case.stream(source, last + 20, last + 40)
-    case.simulate()
+    return case, scenarios, readback, last
+
 
-    expected = [0x5054_0100 + taps, 0x1, 0x8, 0x20, 0x0]
+def check_reset_min(case, scenarios, readback, last):
+    taps = case.taps
+    expected = [case.ident, 0x1, 0x8, 0x20, 0x0]
     expected += [int(value) & 0xFFFF_FFFF for value in acc_reset_values(taps)]
     case.check([transaction.rdata for transaction in readback] == expected, "register values after reset")
     case.check(all(transaction.resp == OKAY for transaction in readback), "read back responses")
     case.note(f"{len(scenarios)} reset scenarios, {len(readback)} registers read back, last cycle {last + 40}")
+
+
+def case_reset_min(taps):
+    case, scenarios, readback, last = reset_min_stimulus("reset_min", taps)
+    case.simulate()
+    check_reset_min(case, scenarios, readback, last)
     return case
 
 
@@ -750,8 +780,7 @@ def case_reset_read(taps):
     return transfer_resets("reset_read", taps, 112, False)
 
 
-def case_regs(taps):
-    case = Case("regs", 1100, taps, 110)
+def regs_accesses(case):
     count = case.tap_count
     start = FIRST_ACCESS
     plan = []
@@ -792,9 +821,11 @@ def case_regs(taps):
     access(True, ADDR_CTRL, 0x1)
     access(True, ADDR_STEP, 0x8)
     access(True, ADDR_START, 0x20)
-    case.check(start < case.cycles - 20, "regs case too short")
-    case.simulate()
+    return plan, values, start
 
+
+def check_regs(case, plan, values):
+    count = case.tap_count
     errors = {transaction.address: transaction.resp for transaction in plan
               if transaction.resp != OKAY}
     case.check(errors.get(0x14) == DECERR and errors.get(ADDR_ID) == SLVERR, "error responses")
@@ -804,13 +835,412 @@ def case_regs(taps):
         value &= 0x3FFFF
         expected.append((value - (1 << 18) if value >> 17 else value) & 0xFFFF_FFFF)
     case.check(tap_reads == expected, "tap read back")
+    case.check(plan[0].rdata == case.ident and plan[2].rdata == case.ident, "ID read")
     case.note(f"{len(plan)} accesses, {len(errors)} distinct error addresses")
+
+
+def case_regs(taps):
+    case = Case("regs", 1100, taps, 110)
+    plan, values, start = regs_accesses(case)
+    case.check(start < case.cycles - 20, "regs case too short")
+    case.simulate()
+    check_regs(case, plan, values)
+    return case
+
+
+# release 1.1: the tap_limit flag (STATUS bit 2) and the new ID
+
+LIMIT = 0x4
+
+
+def limit_bit(transaction):
+    return (transaction.rdata >> 2) & 1
+
+
+def rails_held(case, first, last):
+    # the rails that any accumulator holds in cycles first to last
+    acc = case.trace["acc"][first:last + 1]
+    return {rail for rail, value in (("high", ACC_MAX), ("low", ACC_MIN)) if np.any(acc == value)}
+
+
+def rail_arrivals(case):
+    # accumulators that an update put on a rail, with the update clamped to it
+    trace = case.trace
+    acc = trace["acc"]
+    update = acc[:-1] - (trace["sum8"][:-1] >> trace["step_core"][:-1, None])
+    arrived = {}
+    for rail, value in (("high", ACC_MAX), ("low", ACC_MIN)):
+        clamped = (update > ACC_MAX) if value == ACC_MAX else (update < ACC_MIN)
+        moved = (acc[1:] == value) & (acc[:-1] != value) & clamped & (trace["tap_write"][:-1, None] < 0)
+        arrived[rail] = sorted(int(index) for index in np.nonzero(np.any(moved, axis=0))[0])
+    return arrived
+
+
+def rail_arrival(case, cycle):
+    # the cycle in which each accumulator on a rail in this cycle reached it, and what put it there
+    trace = case.trace
+    acc = trace["acc"]
+    arrivals = {}
+    for index in np.nonzero((acc[cycle] == ACC_MAX) | (acc[cycle] == ACC_MIN))[0]:
+        first = cycle
+        while first > 1 and acc[first - 1][index] == acc[cycle][index]:
+            first -= 1
+        before = first - 1
+        update = acc[before][index] - (trace["sum8"][before][index] >> trace["step_core"][before])
+        cause = "other"
+        if trace["tap_write"][before] == index:
+            cause = "write"
+        elif trace["adapt_core"][before] and not ACC_MIN <= update <= ACC_MAX:
+            cause = "update"
+        arrivals[int(index)] = (first, cause)
+    return arrivals
+
+
+def tap_place(index, taps):
+    part = index % 2
+    filter_index, tap = divmod(index // 2, taps)
+    return filter_index, tap, part
+
+
+def saturation_windows(case, reserved):
+    # status windows, each a clear acting in cycle act and a read with handshake h, placed from the
+    # rails of a first run (STATUS accesses change no accumulator)
+    events = case.trace["events"][:, 2]
+    last_cycle = case.cycles - 12
+    even = range(FIRST_ACCESS + 20, last_cycle, 2)
+
+    def only(rail):
+        for act in even:
+            if events[act]:
+                continue
+            for handshake in range(act + 10, min(act + 80, last_cycle), 2):
+                held = rails_held(case, act, handshake)
+                if held - {rail}:
+                    break
+                if held:
+                    yield act, handshake
+                    break
+
+    def last(rails=None):
+        for act in even:
+            if events[act] and not np.any(events[act + 1:act + 11]):
+                if rails is None or rails_held(case, act, act) == rails:
+                    yield act, act + 10
+
+    searches = [
+        ("last", last()),
+        ("stays", ((act, act + 10) for act in even if np.all(events[act:act + 4] == 1))),
+        ("high", only("high")),
+        ("low", only("low")),
+        ("last high", last({"high"})),
+        ("last low", last({"low"})),
+    ]
+    chosen = list(reserved)
+    windows = []
+
+    def free(first, last):
+        return all(last + 2 <= other[0] or other[1] + 2 <= first for other in chosen)
+
+    for kind, candidates in searches:
+        for act, handshake in candidates:
+            if free(act - 4, handshake + 4):
+                break
+        else:
+            # the two-tap stimulus leaves no room for some of these, and its coverage is only reported
+            if case.taps != 3 and kind.startswith("last "):
+                case.note(f"no place for a {kind} window")
+                continue
+            raise AssertionError(f"{case.name}: no place for a {kind} window")
+        chosen.append((act - 4, handshake + 4))
+        windows.append((kind, act, handshake))
+
+        # a clear with no rail after each window, while the flag is still set
+        for act in range(handshake + 10, last_cycle - 10, 2):
+            if not np.any(events[act:act + 11]) and free(act - 4, act + 14):
+                chosen.append((act - 4, act + 14))
+                windows.append(("none", act, act + 10))
+                break
+    return sorted(windows, key=lambda window: window[1])
+
+
+def case_limit_saturation(taps):
+    # the last updates of the stimulus reach the high rail after its 1200 lines, so idle lines follow
+    case = saturation_stimulus("limit_saturation", taps, "1.1")
+    case.extend(1280)
+    case.simulate()
+    reserved = [(transaction.start, transaction.start + 8) for transaction in case.transactions]
+    plan = []
+    for kind, act, handshake in saturation_windows(case, reserved):
+        plan.append((kind, case.write(act - 4, ADDR_STATUS, LIMIT), case.read(handshake - 4, ADDR_STATUS)))
+    case.simulate()
+    check_saturation(case)
+
+    trace = case.trace
+    events = trace["events"][:, 2]
+    kinds = []
+    for kind, clear, read in plan:
+        act = clear.start + 4
+        label = f"{kind} window {act}..{read.handshake}"
+        case.check(clear.handshake == act and trace["clear"][act][2] == 1, f"{label}: clear not acting")
+        case.check(read.handshake == read.start + 4, f"{label}: read delayed")
+        held = rails_held(case, act, read.handshake)
+        wanted = {"high": {"high"}, "low": {"low"}, "last high": {"high"}, "last low": {"low"}, "none": set()}
+        wanted = wanted.get(kind, held)
+        case.check(held == wanted and bool(held) == (kind != "none"), f"{label}: rails {sorted(held)}")
+        case.check(limit_bit(read) == int(bool(held)), f"{label}: tap_limit reads {limit_bit(read)}")
+        if kind == "none":
+            case.check(trace["flags"][act][2] == 1, f"{label}: the flag is already clear")
+        if kind == "stays":
+            case.check(np.all(events[act:act + 4] == 1), f"{label}: the rail is left as the clear acts")
+        if kind.startswith("last"):
+            case.check(events[act] == 1 and not np.any(events[act + 1:read.handshake + 1]),
+                       f"{label}: the clear does not meet the last cycle on the rail")
+            causes = {cause for _, cause in rail_arrival(case, act).values()}
+            case.check(causes == {"update"}, f"{label}: rail reached by {sorted(causes)}")
+        kinds.append(f"{kind} {act}")
+
+    # the stimulus reaches fewer accumulators in the two-tap build, whose coverage is only reported
+    for rail, indices in rail_arrivals(case).items():
+        places = [tap_place(index, taps) for index in indices]
+        spread = [len({place[field] for place in places}) for field in range(3)]
+        case.check(taps != 3 or (spread[0] >= 2 and spread[1] >= 2 and spread[2] == 2),
+                   f"updates reach the {rail} rail only at accumulators {indices}")
+        case.note(f"{rail} rail reached by saturating updates at accumulators {indices}")
+    case.note("status windows (kind, clear acting): " + ", ".join(kinds))
+    return case
+
+
+# tap writes whose wdata[17:0] is a rail, in range and outside it, and the value written after
+def rail_writes(count):
+    high = [(0, 0x0001_FFFF, ACC_MAX - 1), (count - 1, 0x0005_FFFF, 1000), (7, 0xFFFD_FFFF, -5),
+            (10, 0x8001_FFFF, ACC_MAX - 2), (15, 0x0001_FFFF, 0), (20 % count, 0x7FFD_FFFF, -70000)]
+    low = [(0, 0xFFFE_0000, ACC_MIN + 1), (count - 1, 0x0002_0000, -1000), (4, 0x7FFE_0000, 5),
+           (9, 0xFFFA_0000, ACC_MIN + 2), (14, 0x0006_0000, 0), (19 % count, 0xFFFE_0000, 70000)]
+    return [("high", *write) for write in high] + [("low", *write) for write in low]
+
+
+RAIL_STREAM = 64
+RAIL_DRAIN = 100
+
+
+def case_limit_regs(taps):
+    case = Case("limit_regs", 1100, taps, 110, "1.1")
+    plan, values, start = regs_accesses(case)
+    case.extend(3400)
+    count = case.tap_count
+    reads = []
+
+    def access(write, address, data=0, expect=None):
+        nonlocal start
+        transaction = case.write(start, address, data) if write else case.read(start, address)
+        if expect is not None:
+            reads.append((transaction, expect))
+        start += 10
+        return transaction
+
+    def status(expect):
+        return access(False, ADDR_STATUS, expect=expect)
+
+    # taps 0 and 1 hold the rails after the register test, and a core reset clears the flag
+    status(LIMIT)
+    first = start + 2
+    case.reset_core(first, CORE_RESET_MIN)
+    allowed = allowed_edge("core", first)
+    start = allowed - 2
+    after_reset = status(0)
+    case.check(start + 2 < case.cycles, "limit_regs case too short")
+
+    # each rail at single accumulators
+    for rail, index, data, off in rail_writes(count):
+        address = case.tap_address(index)
+        access(True, address, data)
+        status(LIMIT)
+        access(False, address, expect=(ACC_MAX if rail == "high" else ACC_MIN) & 0xFFFF_FFFF)
+        access(True, address, off)
+        status(LIMIT)
+        access(True, ADDR_STATUS, LIMIT)
+        status(0)
+
+    # two accumulators on rails at once, on both rails and on one
+    for (index_a, data_a), (index_b, data_b) in (((3, ACC_MAX), (count - 8, ACC_MIN)),
+                                                 ((5, ACC_MIN), (count - 2, ACC_MIN))):
+        access(True, case.tap_address(index_a), data_a)
+        access(True, case.tap_address(index_b), data_b)
+        access(True, ADDR_STATUS, LIMIT)
+        status(LIMIT)
+        access(True, case.tap_address(index_a), 0)
+        access(True, ADDR_STATUS, LIMIT)
+        status(LIMIT)
+        access(True, case.tap_address(index_b), 0)
+        access(True, ADDR_STATUS, LIMIT)
+        status(0)
+
+    # overflow and underflow next to tap_limit, with adaptation off so the taps hold
+    source = Source(case.rng)
+    access(True, ADDR_CTRL, 0x4)
+    access(True, ADDR_START, 1)
+    case.stream(source, start, start + 69)
+    start += 80
+    access(True, ADDR_CTRL, 0x0)
+    start += 70
+    status(0x3)
+    index = 11 % count
+    address = case.tap_address(index)
+    access(True, address, ACC_MAX)
+    access(True, address, 0)
+    status(0x7)
+    access(True, ADDR_STATUS, LIMIT)
+    status(0x3)
+    access(True, address, ACC_MIN)
+    access(True, address, 0)
+    status(0x7)
+    access(True, ADDR_STATUS, 0x1)
+    status(0x6)
+    access(True, ADDR_STATUS, 0x2)
+    status(LIMIT)
+    access(True, ADDR_STATUS, 0x3)
+    status(LIMIT)
+
+    # a clear while the accumulator stays on the rail, then after it has left
+    access(True, address, ACC_MAX)
+    access(True, ADDR_STATUS, LIMIT)
+    status(LIMIT)
+    access(True, address, ACC_MAX - 1)
+    status(LIMIT)
+    access(True, ADDR_STATUS, LIMIT)
+    status(0)
+    access(True, ADDR_CTRL, 0x1)
+    access(True, ADDR_START, 0x20)
+    access(False, ADDR_ID, expect=case.ident)
+
+    # a clear in the last cycle on a rail that a tap write reached, then one with no rail held
+    line = start + 2
+    case.reset_core(line, CORE_RESET_MIN)
+    start = allowed_edge("core", line) + 8
+    windows = []
+    for rail, index in (("high", 4), ("low", 9)):
+        value = ACC_MAX if rail == "high" else ACC_MIN
+        write = access(True, case.tap_address(index), value)
+
+        # adaptation is on and no word is in flight, so the accumulator stays on the rail until the
+        # first update of the stream takes it off; the stream moves by one line to make that cycle even
+        words = source.words(RAIL_STREAM)
+        for shift in (0, 1):
+            case.in_valid[start:start + RAIL_STREAM + 1] = 0
+            stream = np.arange(start + shift, start + shift + RAIL_STREAM)
+            case.send(stream, words)
+            case.simulate()
+            held = case.trace["acc"][:, index] == value
+            leave = next((cycle for cycle in range(start, case.cycles - 1) if held[cycle] and not held[cycle + 1]),
+                         None)
+            case.check(leave is not None, f"accumulator {index} stays on the {rail} rail")
+            if leave % 2 == 0:
+                break
+        case.check(leave % 2 == 0, f"accumulator {index} leaves the {rail} rail in an odd cycle")
+
+        start = leave - 4
+        clear = access(True, ADDR_STATUS, LIMIT)
+        kept = status(LIMIT)
+        again = access(True, ADDR_STATUS, LIMIT)
+        cleared = status(0)
+        windows.append((rail, index, write, leave, clear, kept, again, cleared))
+
+        # the stream ends in an underflow
+        start = max(start, int(stream[-1]) + RAIL_DRAIN)
+        access(True, ADDR_STATUS, 0x2)
+
+    case.check(start < case.cycles - 20, "limit_regs case too short")
+    case.simulate()
+    check_regs(case, plan, values)
+
+    case.check(after_reset.handshake == allowed + 2 and allowed == first_allowed_edge(case, first + CORE_RESET_MIN),
+               "STATUS read not served at the first allowed edge")
+    wrong = [(transaction.start, transaction.rdata, expect) for transaction, expect in reads
+             if transaction.rdata != expect or transaction.resp != OKAY]
+    case.check(not wrong, f"reads (start, read, expected): {wrong[:4]}")
+    case.check(case.trace["flags"].shape[1] == 3, "model without tap_limit")
+
+    trace = case.trace
+    events = trace["events"][:, 2]
+    kinds = []
+    for rail, index, write, leave, clear, kept, again, cleared in windows:
+        label = f"{rail} rail window at {leave}"
+        acc = trace["acc"][:, index]
+        value = ACC_MAX if rail == "high" else ACC_MIN
+        case.check(rail_arrival(case, leave).get(index) == (write.handshake + 1, "write"),
+                   f"{label}: rail not reached by the tap write")
+        case.check(rails_held(case, leave, leave) == {rail} and acc[leave + 1] != value,
+                   f"{label}: accumulator {index} not leaving the rail alone")
+        case.check(clear.handshake == leave and trace["clear"][leave][2] == 1, f"{label}: clear not acting")
+        case.check(kept.handshake == leave + 10 and not np.any(events[leave + 1:again.handshake]),
+                   f"{label}: a rail held after the last cycle")
+        case.check(limit_bit(kept) == 1 and trace["flags"][leave + 1][2] == 1, f"{label}: the clear wins")
+        act = again.handshake
+        case.check(trace["clear"][act][2] == 1 and trace["flags"][act][2] == 1 and
+                   not np.any(events[act:cleared.handshake + 1]), f"{label}: second clear at {act}")
+        case.check(limit_bit(cleared) == 0, f"{label}: tap_limit reads 1 after the second clear")
+        kinds.append(f"{rail} {index} {leave}")
+    case.note(f"{len(reads)} checked reads, {len(rail_writes(count))} single-rail tap writes, "
+              f"ID 0x{case.ident:08x}")
+    case.note("clears in the last cycle on a written rail (rail, accumulator, cycle): " + ", ".join(kinds))
+    return case
+
+
+def case_limit_reset_min(taps):
+    case, scenarios, readback, last = reset_min_stimulus("limit_reset_min", taps, "1.1")
+    case.extend(2200)
+    count = case.tap_count
+    start = last + 80
+    checks = []
+
+    # the flag kept by the core alone while the accumulator has left the rail
+    for kind, index, data, off in (("axi", 5, 0x0001_FFFF, 1000), ("core", 12 % count, 0xFFFE_0000, None),
+                                   ("both", 18 % count, 0x0005_FFFF, -1000)):
+        address = case.tap_address(index)
+        case.write(start, address, data)
+        start += 10
+        if off is not None:
+            case.write(start, address, off)
+            start += 10
+        before = case.read(start, ADDR_STATUS)
+        first = start + 12
+        if kind in ("core", "both"):
+            case.reset_core(first, CORE_RESET_MIN)
+        if kind in ("axi", "both"):
+            case.reset_axi(first, AXI_RESET_MIN)
+        allowed = allowed_edge(kind, first)
+        after = case.read(allowed - 2, ADDR_STATUS)
+        tap = case.read(allowed + 8, address)
+        case.write(allowed + 18, ADDR_STATUS, 0x7)
+        checks.append((kind, first, before, after, tap, allowed, off))
+        start = allowed + 40
+    case.check(start < case.cycles - 20, "limit_reset_min case too short")
+    case.simulate()
+    check_reset_min(case, scenarios, readback, last)
+
+    reset_taps = acc_reset_values(taps)
+    results = []
+    for kind, first, before, after, tap, allowed, off in checks:
+        label = f"{kind} reset at {first}"
+        case.check(after.handshake == allowed + 2 and allowed == first_allowed_edge(case, first + CORE_RESET_MIN),
+                   f"{label}: STATUS read not served at the first allowed edge")
+        case.check(limit_bit(before) == 1, f"{label}: tap_limit not set before the reset")
+        kept = int(kind == "axi")
+        case.check(limit_bit(after) == kept, f"{label}: tap_limit reads {limit_bit(after)} after it")
+        index = (tap.address - ADDR_TAP) // 4
+        value = off if kind == "axi" else int(reset_taps[index])
+        case.check(tap.rdata == value & 0xFFFF_FFFF, f"{label}: tap {index} reads {tap.rdata}")
+        results.append(f"{kind} {limit_bit(after)}")
+    case.note("tap_limit at the first allowed edge after the resets: " + ", ".join(results))
     return case
 
 
 CASES = [case_workload, case_shaped, case_saturation, case_gaps_s1, case_gaps_s63, case_settings,
          case_core_reset, case_axi_reset, case_reset_min, case_reset_write, case_reset_read, case_regs]
 
+# the cases of release 1.1 that differ from those of release 1.0
+LIMIT_CASES = [case_limit_saturation, case_limit_reset_min, case_limit_regs]
+
 
 def main():
     parser = argparse.ArgumentParser(description="write the bench's test cases from the model")
@@ -818,10 +1248,13 @@ def main():
     parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
     parser.add_argument("--only", nargs="*", default=None)
     parser.add_argument("--list", action="store_true", help="print the scenarios of the transfer-reset cases")
+    parser.add_argument("--release", choices=sorted(RELEASES), default=None,
+                        help="write only the cases of this release (1.0 the released cases, 1.1 the limit_ cases)")
     arguments = parser.parse_args()
 
+    makers = {"1.0": CASES, "1.1": LIMIT_CASES}
     total = 0
-    for make in CASES:
+    for make in makers.get(arguments.release, CASES + LIMIT_CASES):
         name = make.__name__[len("case_"):]
         if arguments.only and name not in arguments.only:
             continue
diff --git a/model/pol_tracker_model.py b/model/pol_tracker_model.py
index 57e0cbd..8b42e69 100644
--- a/model/pol_tracker_model.py
+++ b/model/pol_tracker_model.py
@@ -21,6 +21,9 @@ RAIL_RADIUS = 9472
 RING_RADII = np.array([512, 2560, 4608, 6656, 8704, 12800, 14848, 18944, 25088], dtype=np.int64)
 RING_THRESHOLDS = np.array([1536, 3584, 5632, 7680, 10752, 13824, 16896, 22016], dtype=np.int64)
 
+# register map releases, each with its ID base and the number of status flags
+RELEASES = {"1.0": (0x5054_0100, 2), "1.1": (0x5054_0200, 3)}
+
 CTRL_RESET = 0x1
 STEP_RESET = 0x8
 START_RESET = 0x20
@@ -165,12 +168,16 @@ class Transaction:
 
 
 class PolTracker:
-    def __init__(self, taps=3):
+    def __init__(self, taps=3, release="1.1"):
         if taps not in (2, 3):
             raise ValueError("TAPS must be 2 or 3")
+        if release not in RELEASES:
+            raise ValueError(f"release must be one of {', '.join(RELEASES)}")
         self.taps = taps
         self.tap_count = FILTERS * taps * 2
-        self.ident = 0x5054_0100 + taps
+        self.release = release
+        ident_base, self.flag_count = RELEASES[release]
+        self.ident = ident_base + taps
         self.cycle = 0
         self.transactions = []
         self.next_transaction = 0
@@ -218,7 +225,7 @@ class PolTracker:
         self.prev = np.zeros((2, 4), dtype=np.int64)
         self.fifo = np.zeros((FIFO_DEPTH, LANES, 4), dtype=np.int64)
         self.fifo_out = zero_word.copy()
-        self.flags = np.zeros(2, dtype=np.int64)
+        self.flags = np.zeros(self.flag_count, dtype=np.int64)
 
         # delay line
         self.dptr = 0
@@ -254,8 +261,8 @@ class PolTracker:
         self.sum8 = np.zeros(self.tap_count, dtype=np.int64)
 
         # values of the last cycle stepped, for traces
-        self.last_events = np.zeros(2, dtype=np.int64)
-        self.last_clear = np.zeros(2, dtype=np.int64)
+        self.last_events = np.zeros(self.flag_count, dtype=np.int64)
+        self.last_clear = np.zeros(self.flag_count, dtype=np.int64)
         self.last_tap_write = -1
 
     # outputs held in the current cycle
@@ -309,7 +316,7 @@ class PolTracker:
         if name == "start":
             return OKAY, self.start_level
         if name == "status":
-            return OKAY, int(self.flags[0]) | (int(self.flags[1]) << 1)
+            return OKAY, sum(int(flag) << bit for bit, flag in enumerate(self.flags))
         if name == "tap":
             return OKAY, int(self.acc[index]) & 0xFFFF_FFFF
         return DECERR, 0
@@ -392,7 +399,7 @@ class PolTracker:
                 else:
                     resp = SLVERR
             elif name == "status":
-                state.update(clear_command=1, clear_command_mask=wdata & 0x3)
+                state.update(clear_command=1, clear_command_mask=wdata & ((1 << self.flag_count) - 1))
             elif name == "tap":
                 state.update(tap_command=1, tap_command_index=index, tap_command_data=wdata & 0x3FFFF)
             elif name == "id":
@@ -445,7 +452,7 @@ class PolTracker:
         phase = self.phase
         tap_write = bool(self.tap_command and phase)
         clear_mask = self.clear_command_mask if (self.clear_command and phase) else 0
-        clear = np.array([clear_mask & 1, (clear_mask >> 1) & 1], dtype=np.int64)
+        clear = np.array([(clear_mask >> bit) & 1 for bit in range(self.flag_count)], dtype=np.int64)
 
         # feeder decisions
         fill = self.fill
@@ -454,7 +461,11 @@ class PolTracker:
         underflow = bool(self.started and not self.hold_core and fill == 0)
         overflow = bool(self.in_valid_q and fill == FIFO_DEPTH)
         wr = bool(self.in_valid_q and fill != FIFO_DEPTH)
-        events = np.array([overflow, underflow], dtype=np.int64)
+        events = [overflow, underflow]
+        if self.flag_count > 2:
+            # tap_limit, any accumulator on either rail in this cycle
+            events.append(bool(np.any((self.acc == ACC_MAX) | (self.acc == ACC_MIN))))
+        events = np.array(events, dtype=np.int64)
 
         # memories are read before they are written
         next_state["fifo_out"] = self.fifo[self.rptr].copy() if rd_en else self.fifo_out
@@ -469,7 +480,7 @@ class PolTracker:
         if core_reset:
             next_state.update(in_valid_q=0, fill=0, wptr=0, rptr=0, started=0, rd_valid=0, word_valid=0,
                        word=np.zeros((LANES, 4), dtype=np.int64), prev=np.zeros((2, 4), dtype=np.int64),
-                       dptr=0, top_valid=[0, 0, 0, 0], flags=np.zeros(2, dtype=np.int64))
+                       dptr=0, top_valid=[0, 0, 0, 0], flags=np.zeros(self.flag_count, dtype=np.int64))
         else:
             next_state.update(in_valid_q=int(bool(in_valid)),
                        fill=fill + int(wr) - int(rd_en),
diff --git a/model/test_model.py b/model/test_model.py
index e2a4c0f..3f82a4d 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,8 +9,8 @@ sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 
 import gen_cases
 import pol_tracker_model as model
-from pol_tracker_model import (ADDR_CTRL, ADDR_ID, ADDR_START, ADDR_STATUS, ADDR_STEP, ADDR_TAP, DECERR,
-                               OKAY, SLVERR, PolTracker, Transaction, acc_reset_values, rs)
+from pol_tracker_model import (ACC_MAX, ACC_MIN, ADDR_CTRL, ADDR_ID, ADDR_START, ADDR_STATUS, ADDR_STEP,
+                               ADDR_TAP, DECERR, OKAY, SLVERR, PolTracker, Transaction, acc_reset_values, rs)
 
 RESET_LINES = 16
 
@@ -23,8 +23,8 @@ def stimulus(cycles):
     return in_valid, in_data, rst_n, rst_n.copy()
 
 
-def run(taps, stim, transactions=()):
-    block = PolTracker(taps)
+def run(taps, stim, transactions=(), release="1.1"):
+    block = PolTracker(taps, release)
     out_valid, out_data, trace = block.run(*stim, transactions=list(transactions), trace=True)
     return out_valid, out_data, trace
 
@@ -287,7 +287,7 @@ def test_axi_timing_and_responses():
     assert trace["mode_core"][45] == 1 and trace["mode_tile"][45] == 0 and trace["mode_tile"][46] == 1
     assert trace["acc"][64][3] == 0 and trace["acc"][65][3] == -1
     assert transactions[3].rdata == 0xFFFF_FFFF
-    assert transactions[4].rdata == 0x5054_0103
+    assert transactions[4].rdata == 0x5054_0203
     responses = [t.resp for t in transactions]
     assert responses == [OKAY, OKAY, OKAY, OKAY, OKAY, SLVERR, SLVERR, SLVERR, OKAY, DECERR, DECERR, OKAY,
                          OKAY, OKAY]
@@ -456,7 +456,115 @@ def test_transfer_outcome_rule_matches_the_model(kind, master, ready_delay):
 def test_two_tap_block_registers():
     transactions = [read(20, ADDR_ID), read(40, ADDR_TAP + 4 * 15), read(60, ADDR_TAP + 4 * 16)]
     _, _, trace = run(2, stimulus(100), transactions)
-    assert transactions[0].rdata == 0x5054_0102
+    assert transactions[0].rdata == 0x5054_0202
     assert transactions[1].resp == OKAY and transactions[2].resp == DECERR
     assert trace["acc"].shape[1] == 16
     assert list(np.nonzero(trace["acc"][50])[0]) == [2, 14]
+
+
+# release 1.1, the tap_limit flag
+
+@pytest.mark.parametrize("taps, release, ident", [(3, "1.1", 0x5054_0203), (2, "1.1", 0x5054_0202),
+                                                  (3, "1.0", 0x5054_0103), (2, "1.0", 0x5054_0102)])
+def test_id_of_each_release(taps, release, ident):
+    transactions = [read(20, ADDR_ID)]
+    run(taps, stimulus(60), transactions, release)
+    assert transactions[0].rdata == ident and transactions[0].resp == OKAY
+
+
+@pytest.mark.parametrize("wdata, rail", [(0x1FFFF, ACC_MAX), (0xFFFE_0000, ACC_MIN), (0x0005_FFFF, ACC_MAX),
+                                         (0x0002_0000, ACC_MIN), (0xFFFD_FFFF, ACC_MAX), (0x7FFE_0000, ACC_MIN)])
+def test_tap_write_of_a_rail_sets_the_flag(wdata, rail):
+    transactions = [write(20, ADDR_TAP + 4 * 9, wdata), read(40, ADDR_STATUS), read(60, ADDR_TAP + 4 * 9)]
+    _, _, trace = run(3, stimulus(100), transactions)
+
+    # write acting in cycle 24, accumulator on the rail from 25, flag from 26
+    assert trace["acc"][25][9] == rail
+    assert list(trace["events"][23:27, 2]) == [0, 0, 1, 1]
+    assert list(trace["flags"][24:28, 2]) == [0, 0, 1, 1]
+    assert transactions[1].rdata == 0x4
+    assert transactions[2].rdata == rail & 0xFFFF_FFFF
+
+
+def test_flag_is_sticky_and_cleared_by_bit_2():
+    transactions = [write(20, ADDR_TAP + 4 * 23, ACC_MIN), write(40, ADDR_TAP + 4 * 23, 5),
+                    read(60, ADDR_STATUS), write(80, ADDR_STATUS, 0x3), read(100, ADDR_STATUS),
+                    write(120, ADDR_STATUS, 0x4), read(140, ADDR_STATUS)]
+    _, _, trace = run(3, stimulus(180), transactions)
+    assert np.all(trace["events"][25:45, 2] == 1) and not np.any(trace["events"][45:, 2])
+    assert [t.rdata for t in transactions if not t.write] == [0x4, 0x4, 0x0]
+    assert trace["flags"][124, 2] == 1 and trace["flags"][125, 2] == 0
+
+
+def test_clear_while_on_the_rail_leaves_the_flag_set():
+    transactions = [write(20, ADDR_TAP, ACC_MAX), write(40, ADDR_STATUS, 0x4), read(60, ADDR_STATUS)]
+    _, _, trace = run(3, stimulus(100), transactions)
+    assert trace["clear"][44][2] == 1 and trace["events"][44][2] == 1
+    assert np.all(trace["flags"][26:100, 2] == 1)
+    assert transactions[-1].rdata == 0x4
+
+
+def test_event_wins_over_a_clear_in_its_last_cycle():
+    # a saturating update takes the accumulator off the rail: the clear acting in the last cycle
+    # on the rail leaves the flag set, one axi cycle later it clears
+    stim = stimulus(400)
+    stim[0][60:340] = 1
+    stim[1][60:340] = 31
+    _, _, reference = run(3, stim, [write(20, ADDR_STEP, 0)])
+    events = reference["events"][:, 2]
+    last = next(c for c in range(100, 330, 2) if events[c] and not np.any(events[c + 1:c + 12]))
+
+    for act, flag in ((last, 1), (last + 2, 0)):
+        transactions = [write(20, ADDR_STEP, 0), write(act - 4, ADDR_STATUS, 0x4), read(act + 6, ADDR_STATUS)]
+        _, _, trace = run(3, stim, transactions)
+        assert trace["clear"][act][2] == 1
+        assert trace["flags"][act + 1][2] == flag
+        assert (transactions[-1].rdata >> 2) & 1 == flag
+
+
+@pytest.mark.parametrize("index, rail", [(4, ACC_MAX), (9, ACC_MIN)])
+def test_event_wins_over_a_clear_on_a_written_rail(index, rail):
+    # with no words in flight the written accumulator stays on the rail until the first update of a
+    # stream takes it off, which the stream's start line puts in an even cycle
+    words = random_words(np.random.default_rng(7), 80)
+    for first in (100, 101):
+        stim = stimulus(400)
+        stim[0][first:first + 80] = 1
+        stim[1][first:first + 80] = words
+        _, _, reference = run(3, stim, [write(20, ADDR_TAP + 4 * index, rail)])
+        held = reference["acc"][:, index] == rail
+        leave = next(cycle for cycle in range(first, 399) if held[cycle] and not held[cycle + 1])
+        if leave % 2 == 0:
+            break
+    assert leave % 2 == 0 and np.all(held[25:leave + 1])
+    assert not np.any(reference["events"][leave + 1:leave + 12, 2])
+
+    for act, flag in ((leave, 1), (leave + 2, 0)):
+        transactions = [write(20, ADDR_TAP + 4 * index, rail), write(act - 4, ADDR_STATUS, 0x4),
+                        read(act + 6, ADDR_STATUS)]
+        _, _, trace = run(3, stim, transactions)
+        assert trace["clear"][act][2] == 1 and trace["events"][act][2] == flag
+        assert trace["flags"][act + 1][2] == flag
+        assert transactions[-1].rdata == flag << 2
+
+
+def test_core_reset_clears_the_flag_and_axi_reset_keeps_it():
+    stim = stimulus(300)
+    stim[3][100:108] = 0
+    stim[2][200:208] = 0
+    transactions = [write(20, ADDR_TAP + 4 * 5, ACC_MAX), write(40, ADDR_TAP + 4 * 5, 0),
+                    read(120, ADDR_STATUS), write(140, ADDR_TAP + 4 * 6, ACC_MIN), read(240, ADDR_STATUS)]
+    _, _, trace = run(3, stim, transactions)
+    assert np.all(trace["flags"][26:200, 2] == 1)
+    assert transactions[2].rdata == 0x4 and transactions[4].rdata == 0x0
+    reset_edge = int(np.nonzero(trace["l3"][200:] == 0)[0][0]) + 200
+    assert trace["events"][reset_edge][2] == 1 and trace["flags"][reset_edge + 1][2] == 0
+    assert not np.any(trace["flags"][reset_edge + 1:, 2])
+
+
+def test_release_1_0_has_no_limit_flag():
+    transactions = [write(20, ADDR_TAP, ACC_MAX), read(40, ADDR_STATUS), write(60, ADDR_STATUS, 0x7),
+                    read(80, ADDR_STATUS)]
+    _, _, trace = run(3, stimulus(120), transactions, "1.0")
+    assert trace["flags"].shape[1] == 2 and trace["events"].shape[1] == 2
+    assert transactions[1].rdata == 0 and transactions[3].rdata == 0
diff --git a/rtl/axi_regfile.sv b/rtl/axi_regfile.sv
index bd80209..90bea8e 100644
--- a/rtl/axi_regfile.sv
+++ b/rtl/axi_regfile.sv
@@ -44,7 +44,7 @@ module axi_regfile #(
 );
 
   localparam int COUNT = TAPS * 8;
-  localparam logic [31:0] IDENTITY = 32'h5054_0100 + 32'(TAPS);
+  localparam logic [31:0] IDENTITY = 32'h5054_0200 + 32'(TAPS);
 
   localparam logic [5:0] ADDRESS_ID = 6'h00;
   localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
@@ -100,8 +100,9 @@ module axi_regfile #(
 
   logic        phase_q;
   logic        phase;
-  logic [1:0]  clear;
-  logic [1:0]  flag_q;
+  logic        limit_event;
+  logic [2:0]  clear;
+  logic [2:0]  flag_q;
 
   // address decode
   assign is_id = (address_q == ADDRESS_ID);
@@ -227,7 +228,7 @@ module axi_regfile #(
     end else if (is_start) begin
       read_value[5:0] = start_q;
     end else if (is_status) begin
-      read_value[1:0] = flag_q;
+      read_value[2:0] = flag_q;
     end else if (is_tap) begin
       read_value = 32'(signed'(tap_value));
     end else begin
@@ -312,14 +313,24 @@ module axi_regfile #(
   assign tap_write = tap_command & phase;
   assign tap_index = tap_offset[4:0];
   assign tap_data = data_q;
-  assign clear = data_q[1:0] & {2{clear_command & phase}};
+  assign clear = data_q[2:0] & {3{clear_command & phase}};
+
+  // an accumulator on either rail
+  always_comb begin
+    limit_event = 1'b0;
+    for (int i = 0; i < COUNT; i++) begin
+      if (accumulator_q[18*i +: 18] == 18'h1ffff || accumulator_q[18*i +: 18] == 18'h20000) begin
+        limit_event = 1'b1;
+      end
+    end
+  end
 
   // status flags, core domain
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
-      flag_q <= 2'b00;
+      flag_q <= 3'b000;
     end else begin
-      flag_q <= {underflow, overflow} | (flag_q & ~clear);
+      flag_q <= {limit_event, underflow, overflow} | (flag_q & ~clear);
     end
   end
 
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index da6b0b0..ae90bef 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -1,17 +1,22 @@
 #!/usr/bin/env bash
-# usage: tb/run_bench.sh [build folder, default build/bench]
+# usage: tb/run_bench.sh [build folder, default build/bench] [project root, default the sources' own]
 set -u
 
-cd "$(dirname "$0")/.."
+# the sources are the ones beside this script; a patched copy under build/ reads the case files of the
+# project root given as the second argument
+source=$(cd "$(dirname "$0")/.." && pwd)
+root=$(cd "${2:-$source}" && pwd)
+cd "$root"
 build=${1:-build/bench}
 mkdir -p "$build"
+build=$(cd "$build" && pwd)
 
 # the clock gate wrapper instantiates a kit cell, whose model is read from the kit
 cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
 
-if ! verilator --binary --timing -Wno-fatal --build-jobs 4 \
+if ! (cd "$source" && verilator --binary --timing -Wno-fatal --build-jobs 4 \
     --top-module pol_tracker_tb -Mdir "$build/obj" -o ../pol_tracker_tb \
-    -f tb/pol_tracker_tb.f "$cells" >"$build/build.log" 2>&1; then
+    -f tb/pol_tracker_tb.f "$cells") >"$build/build.log" 2>&1; then
   tail -n 30 "$build/build.log"
   echo "build failed, see $build/build.log"
   exit 1
@@ -19,7 +24,8 @@ fi
 
 passed=0
 failed=0
-for test in workload shaped saturation gaps_s1 gaps_s63 settings core_reset axi_reset reset_min reset_write reset_read regs; do
+for test in workload shaped limit_saturation gaps_s1 gaps_s63 settings core_reset axi_reset limit_reset_min \
+    reset_write reset_read limit_regs; do
   log=$build/$test.log
   start=$(date +%s%N)
   "$build/pol_tracker_tb" +test=$test >"$log" 2>&1
@@ -30,10 +36,10 @@ for test in workload shaped saturation gaps_s1 gaps_s63 settings core_reset axi_
   last=$(grep -v '^- ' "$log" | tail -n 1)
   if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
     passed=$((passed + 1))
-    printf '%-11s PASS %6d ms  %s\n' "$test" "$milliseconds" "$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | paste -sd' ')"
+    printf '%-16s PASS %6d ms  %s\n' "$test" "$milliseconds" "$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | paste -sd' ')"
   else
     failed=$((failed + 1))
-    printf '%-11s FAIL %6d ms  %s\n' "$test" "$milliseconds" "$(grep -m 1 -E '^(ERROR|MISMATCH)' "$log")"
+    printf '%-16s FAIL %6d ms  %s\n' "$test" "$milliseconds" "$(grep -m 1 -E '^(ERROR|MISMATCH)' "$log")"
   fi
 done
 
