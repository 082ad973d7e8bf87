diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -127,13 +127,13 @@
         return ADDR_TAP + 4 * index
 
     # model run
-    def simulate(self):
+    def simulate(self, block=None):
         self.transactions.sort(key=lambda transaction: transaction.start)
         for transaction in self.transactions:
             transaction.handshake = transaction.done = transaction.resp = None
             transaction.rdata = 0
             transaction.abandoned = False
-        model = PolTracker(self.taps, self.release)
+        model = block or PolTracker(self.taps, self.release)
         self.out_valid, self.out_data, self.trace = model.run(
             self.in_valid, self.in_data, self.rst_n, self.axi_rst_n, self.transactions, trace=True)
         self.model = model
@@ -1023,8 +1023,8 @@
 RAIL_DRAIN = 100
 
 
-def case_limit_regs(taps):
-    case = Case("limit_regs", 1100, taps, 110, "1.1")
+def case_limit_regs(taps, name="limit_regs", release="1.1"):
+    case = Case(name, 1100, taps, 110, release)
     plan, values, start = regs_accesses(case)
     case.extend(3400)
     count = case.tap_count
@@ -1186,8 +1186,8 @@
     return case
 
 
-def case_limit_reset_min(taps):
-    case, scenarios, readback, last = reset_min_stimulus("limit_reset_min", taps, "1.1")
+def case_limit_reset_min(taps, name="limit_reset_min", release="1.1"):
+    case, scenarios, readback, last = reset_min_stimulus(name, taps, release)
     case.extend(2200)
     count = case.tap_count
     start = last + 80
@@ -1299,6 +1299,543 @@
     return case
 
 
+
+
+
+
+
+
+
+
+
+
+
+
+
+
+
+
+
+
+# release 2.2: the limit hold, CTRL bit 3, which stops every adapt copy while tap_limit is set
+
+HOLD = 0x8
+PITCH = 10
+
+
+class ShiftedHold(PolTracker):
+    # the stop term of the adapt copies taken one cycle early (shift -1) or late (+1) in cycles first to
+    # last, a block that every hold case must tell from the specified one
+    def __init__(self, taps, release, shift, first, last):
+        super().__init__(taps, release)
+        self.shift = shift
+        self.first = first
+        self.last = last
+        self.stop_before = 0
+
+    def stop_term(self):
+        return int(self.limit_hold and self.flags[2])
+
+    def step(self, in_valid, in_data, rst_n, axi_rst_n):
+        cycle = self.cycle
+        adapt = self.ctrl & 1
+        stop = self.stop_term()
+        before = self.stop_before
+        super().step(in_valid, in_data, rst_n, axi_rst_n)
+        if self.first <= cycle <= self.last:
+            used = before if self.shift > 0 else self.stop_term()
+            self.adapt_core = int(adapt and not used)
+        self.stop_before = stop
+
+
+class Accesses:
+    # AXI accesses one after another, each PITCH lines after the one before and acting four lines after
+    # its start
+    def __init__(self, case, start):
+        self.case = case
+        self.start = start
+        self.expected = []
+
+    @property
+    def acts(self):
+        return self.start + 4
+
+    def write(self, address, data):
+        transaction = self.case.write(self.start, address, data)
+        self.start += PITCH
+        return transaction
+
+    def read(self, address, expect=None):
+        transaction = self.case.read(self.start, address)
+        if expect is not None:
+            self.expected.append((transaction, expect))
+        self.start += PITCH
+        return transaction
+
+    def act_at(self, cycle):
+        self.start = cycle - 4
+
+
+def full_scale_words(case, count):
+    # the saturation stimulus's four kinds of full-scale words, 150 of each in turn
+    words = []
+    while len(words) < count:
+        kind = len(words) // 150 % 4
+        if kind == 0:
+            words.extend(np.where(case.rng.integers(0, 2, size=(150, LANES, 4)) == 1, 31, -32))
+            continue
+        word = np.full((LANES, 4), 31)
+        if kind == 2:
+            word[:, 2:] = -32
+        elif kind == 3:
+            word[:, 0::2] = -32
+        words.extend([word] * 150)
+    return np.array(words[:count])
+
+
+def copy_of(case, index):
+    return index * SETTING_COPIES // case.tap_count
+
+
+def updates(case, cycle):
+    trace = case.trace
+    acc = trace["acc"][cycle]
+    return np.clip(acc - (trace["sum8"][cycle] >> trace["step_core"][cycle]), ACC_MIN, ACC_MAX) - acc
+
+
+def rails_at(case, cycle):
+    acc = case.trace["acc"][cycle]
+    return [int(index) for index in np.nonzero((acc == ACC_MAX) | (acc == ACC_MIN))[0]]
+
+
+def expect_updates(case, label, kind, cycle, until=None):
+    # "last": the update of this cycle acts and the next one does not, "first": the reverse, "none": no
+    # update acts from this cycle to until, "all": every update acts
+    case.holds.append((label, kind, cycle, until))
+
+
+def gate_reads(case, accesses, written):
+    # a tap write while held opens the accumulators' gate for one cycle, in which a copy that ignored the
+    # stop would move its accumulators. The write puts back the value held, and one accumulator of each
+    # copy that the update of that cycle would move is read after it.
+    act = accesses.acts
+    value = int(case.trace["acc"][act][written])
+    write = accesses.write(case.tap_address(written), value)
+    moved = updates(case, act)
+    reads = []
+    for copy in range(SETTING_COPIES):
+        group = [index for index in range(case.tap_count) if copy_of(case, index) == copy and index != written]
+        index = max(group, key=lambda index: abs(int(moved[index])))
+        reads.append(accesses.read(case.tap_address(index)))
+    case.gates.append((write, reads))
+    return write, reads
+
+
+def stop_terms(trace):
+    return ((trace["ctrl"] >> 3) & 1) & trace["flags"][:, 2]
+
+
+def check_hold(case, accesses):
+    trace = case.trace
+    adapt = trace["adapt_core"]
+    for label, kind, cycle, until in case.holds:
+        if kind == "none":
+            case.check(not np.any(adapt[cycle:until + 1]), f"{label}: an update acts in cycles {cycle} to {until}")
+            continue
+        if kind == "all":
+            case.check(np.all(adapt[cycle:until + 1]), f"{label}: an update is lost in cycles {cycle} to {until}")
+            continue
+        pair = [int(adapt[cycle]), int(adapt[cycle + 1])] if kind == "last" else \
+            [int(adapt[cycle - 1]), int(adapt[cycle])]
+        wanted = [1, 0] if kind == "last" else [0, 1]
+        case.check(pair == wanted, f"{label}: adapt copies {pair} around cycle {cycle}, {kind} update expected there")
+
+    wrong = [(transaction.start, transaction.rdata, expect) for transaction, expect in accesses.expected
+             if transaction.rdata != expect or transaction.resp != OKAY]
+    case.check(not wrong, f"reads (start, read, expected): {wrong[:4]}")
+
+    # a copy that ignored the stop would move each read accumulator in the cycle of the write
+    for write, reads in case.gates:
+        act = write.handshake
+        case.check(trace["tap_write"][act] >= 0 and not adapt[act], f"tap write at {act} not acting while held")
+        case.check(not np.any(adapt[act:reads[-1].handshake + 2]), f"adaptation resumes before the reads after {act}")
+        moved = updates(case, act)
+        still = [(read.address - ADDR_TAP) // 4 for read in reads if moved[(read.address - ADDR_TAP) // 4] == 0]
+        if still and case.taps != 3:
+            # the two-tap build has fewer accumulators a copy, and its coverage is only reported
+            case.note(f"accumulators {still} would not move in cycle {act}")
+            continue
+        case.check(not still, f"accumulators {still} would not move in cycle {act}")
+
+    # every hold transition, the stop term one cycle early or late, must change what the bench sees
+    stop = stop_terms(trace)
+    running = trace["l3"] == 1
+    changes = [int(cycle) for cycle in np.nonzero(stop[1:] != stop[:-1])[0] + 1
+               if (trace["ctrl"][cycle] & 1) and np.all(running[cycle - 1:cycle + 3])]
+    seen = []
+    for cycle in changes:
+        for shift in (-1, 1):
+            block = ShiftedHold(case.taps, case.release, shift, cycle - 1, cycle + 1)
+            transactions = [Transaction(transaction.start, transaction.write, transaction.address, transaction.wdata)
+                            for transaction in case.transactions]
+            out_valid, out_data, shifted = block.run(case.in_valid, case.in_data, case.rst_n, case.axi_rst_n,
+                                                     transactions, trace=True)
+            if np.array_equal(shifted["adapt_core"], adapt):
+                continue
+            lines = np.nonzero((out_valid != case.out_valid) | np.any(out_data != case.out_data, axis=(1, 2)))[0]
+            reads = [transaction.handshake for transaction, other in zip(case.transactions, transactions)
+                     if (transaction.resp, transaction.rdata) != (other.resp, other.rdata)]
+            case.check(len(lines) or reads, f"stop term {shift:+d} cycle at {cycle} not seen")
+            seen.append(f"{cycle}{shift:+d} " + (f"read {reads[0]}" if reads else f"output {lines[0]}"))
+    case.note(f"{len(case.holds)} stop and resumption cycles checked, {len(case.gates)} gate checks")
+    case.note("stop term shifted (cycle, shift, first access or output that differs): " + ", ".join(seen))
+
+
+def hold_case(name, cycles, taps, seed):
+    case = Case(name, cycles, taps, seed, "2.2")
+    case.holds = []
+    case.gates = []
+    return case
+
+
+def first_event(case, after):
+    events = case.trace["events"][:, 2]
+    return after + int(np.nonzero(events[after:])[0][0])
+
+
+def case_hold_adapt(taps):
+    # the saturation stimulus at step 0 with the hold armed from the start
+    case = hold_case("hold_adapt", 1100, taps, 124)
+    case.write(FIRST_ACCESS, ADDR_CTRL, 0x1 | HOLD)
+    case.write(FIRST_ACCESS + PITCH, ADDR_STEP, 0)
+    case.send(np.arange(40, case.cycles - 40), full_scale_words(case, case.cycles - 80))
+    case.simulate()
+
+    # a limit event reached by adaptation, with accumulators left on the rails
+    event = first_event(case, 40)
+    case.check(not np.any(case.trace["events"][:event, 2]), "limit event before the hold is armed")
+    expect_updates(case, f"limit event by adaptation at {event}", "last", event + 1)
+    accesses = Accesses(case, event + 6 + event % 2)
+    gate_reads(case, accesses, 0)
+    accesses.read(ADDR_STATUS, LIMIT)
+
+    # a clear while they stay there, and mode and step changed while held
+    clear = accesses.acts
+    rails = rails_at(case, clear)
+    case.check(rails, f"no accumulator on a rail at the clear in {clear}")
+    accesses.write(ADDR_STATUS, LIMIT)
+    accesses.read(ADDR_STATUS, LIMIT)
+    accesses.write(ADDR_CTRL, 0x3 | HOLD)
+    accesses.write(ADDR_STEP, 1)
+    accesses.read(ADDR_CTRL, 0x3 | HOLD)
+    expect_updates(case, f"clear at {clear} with accumulators {rails} on a rail", "none", event + 2, accesses.acts)
+
+    # limit_hold written 0, then 1 with tap_limit still set
+    release = accesses.acts
+    accesses.write(ADDR_CTRL, 0x3)
+    expect_updates(case, f"limit_hold written 0 at {release}", "first", release + 1)
+    again = accesses.acts
+    accesses.write(ADDR_CTRL, 0x3 | HOLD)
+    expect_updates(case, f"limit_hold written 1 at {again} with tap_limit set", "last", again)
+    case.simulate()
+    trace = case.trace
+    case.check(np.all(trace["flags"][release:again + 1, 2] == 1), f"tap_limit clear before {again}")
+    case.check(trace["step_core"][release + 1] == 1 and trace["mode_tile"][release + 1] == 1,
+               f"step or mode written while held not in use at {release + 1}")
+    gate_reads(case, accesses, 1)
+
+    # adapt 0, limit_hold 0 with adapt 0, and adapt 1 written while held resume nothing
+    first = accesses.acts
+    accesses.write(ADDR_CTRL, 0x2 | HOLD)
+    accesses.write(ADDR_CTRL, 0x2)
+    accesses.write(ADDR_CTRL, 0x3 | HOLD)
+    accesses.read(ADDR_CTRL, 0x3 | HOLD)
+    accesses.read(ADDR_STATUS, LIMIT)
+    expect_updates(case, f"adapt written while held from {first}", "none", again + 1, accesses.acts)
+
+    # limit_hold written 0 with adapt 1 in the same write
+    release = accesses.acts
+    accesses.write(ADDR_CTRL, 0x1)
+    expect_updates(case, f"limit_hold written 0 at {release}", "first", release + 1)
+    accesses.read(ADDR_CTRL, 0x1)
+    case.check(accesses.start < case.cycles - 20, "hold_adapt case too short")
+    case.simulate()
+    check_hold(case, accesses)
+    return case
+
+
+def staying_rail(case, act, candidates):
+    # an accumulator and rail that a tap write acting in cycle act can reach and that the updates of the
+    # next two cycles, which still act, keep it on
+    for index in candidates:
+        moves = [updates(case, cycle)[index] for cycle in (act + 1, act + 2)]
+        if all(move >= 0 for move in moves) and any(moves):
+            return index, ACC_MAX
+        if all(move <= 0 for move in moves) and any(moves):
+            return index, ACC_MIN
+    raise AssertionError(f"{case.name}: no accumulator stays on a rail written in cycle {act}")
+
+
+def case_hold_write(taps):
+    # a converging stream at step 4 whose updates never reach a rail, with the hold armed from the start
+    case = hold_case("hold_write", 1500, taps, 122)
+    source = Source(case.rng)
+    case.write(FIRST_ACCESS, ADDR_CTRL, 0x1 | HOLD)
+    case.write(FIRST_ACCESS + PITCH, ADDR_STEP, 4)
+    case.stream(source, 40, 149)
+    case.stream(source, 200, case.cycles - 40)
+    case.simulate()
+    case.check(not np.any(case.trace["events"][:, 2]), "the stream reaches a rail")
+    count = case.tap_count
+
+    # the gap in the stream flags underflow, which must not stop adaptation
+    accesses = Accesses(case, 260)
+    accesses.read(ADDR_STATUS, 0x2)
+    accesses.write(ADDR_STATUS, 0x2)
+    underflow = int(np.nonzero(case.trace["flags"][:, 1])[0][0])
+    expect_updates(case, f"underflow flagged from {underflow} with the hold armed", "all", underflow, accesses.acts)
+
+    # a tap write of a rail while adapting
+    act = accesses.acts
+    index, rail = staying_rail(case, act, [(7 * number + 5) % count for number in range(count)])
+    accesses.write(case.tap_address(index), rail)
+    expect_updates(case, f"tap write of a rail at {act}", "last", act + 2)
+    accesses.read(ADDR_STATUS, LIMIT)
+    case.simulate()
+    case.check(rails_at(case, act + 3) == [index], f"accumulator {index} not alone on the rail after {act}")
+    gate_reads(case, accesses, (index + count // 2) % count)
+
+    # a clear while it stays on the rail, then a tap write off the rail and a clear
+    clear = accesses.acts
+    accesses.write(ADDR_STATUS, LIMIT)
+    accesses.read(ADDR_STATUS, LIMIT)
+    off = accesses.acts
+    accesses.write(case.tap_address(index), rail // 2)
+    clear_after = accesses.acts
+    accesses.write(ADDR_STATUS, LIMIT)
+    expect_updates(case, f"clear at {clear} with accumulator {index} on the rail", "none", act + 3, clear_after + 1)
+    expect_updates(case, f"clear at {clear_after} after the tap write off the rail at {off}", "first",
+                   clear_after + 2)
+
+    # adapt written 0 with the hold armed ends the updates as in release 2.1
+    stop = accesses.acts
+    accesses.write(ADDR_CTRL, HOLD)
+    expect_updates(case, f"adapt written 0 at {stop}", "last", stop)
+    case.simulate()
+    case.check(not rails_at(case, clear_after), f"an accumulator on a rail at the clear in {clear_after}")
+    gate_reads(case, accesses, index)
+    accesses.read(ADDR_STATUS, 0)
+
+    # with limit_hold 0 a rail sets tap_limit and adaptation goes on
+    accesses.write(ADDR_CTRL, 0x1)
+    act = accesses.acts
+    other, rail = staying_rail(case, act, [(5 * number + 2) % count for number in range(count)])
+    accesses.write(case.tap_address(other), rail)
+    accesses.read(ADDR_STATUS, LIMIT)
+    accesses.read(ADDR_CTRL, 0x1)
+
+    # limit_hold written 1 while tap_limit is set, with a mode and a step change while held
+    again = accesses.acts
+    accesses.write(ADDR_CTRL, 0x1 | HOLD)
+    expect_updates(case, f"limit_hold written 1 at {again} with tap_limit set", "last", again)
+    accesses.write(ADDR_CTRL, 0x3 | HOLD)
+    accesses.write(ADDR_STEP, 2)
+    case.simulate()
+    trace = case.trace
+    case.check(np.all(trace["adapt_core"][act:again + 1]), f"adaptation stops between {act} and {again}")
+    case.check(np.all(trace["flags"][act + 2:again + 1, 2]), f"tap_limit not set from {act + 2}")
+    gate_reads(case, accesses, other)
+
+    # limit_hold written 0 while held, then adapt 0
+    release = accesses.acts
+    accesses.write(ADDR_CTRL, 0x3)
+    expect_updates(case, f"limit_hold written 0 at {release}", "first", release + 1)
+    stop = accesses.acts
+    accesses.write(ADDR_CTRL, 0x2)
+    expect_updates(case, f"adapt written 0 at {stop}", "last", stop)
+    case.simulate()
+    case.check(case.trace["step_core"][release + 1] == 2 and case.trace["mode_tile"][release + 1] == 1,
+               f"step or mode written while held not in use at {release + 1}")
+    gate_reads(case, accesses, index)
+    accesses.read(ADDR_STATUS, LIMIT)
+    case.check(accesses.start < case.cycles - 20, "hold_write case too short")
+    case.simulate()
+    check_hold(case, accesses)
+    return case
+
+
+def case_hold_resets(taps):
+    # a stream at step 3 from a start level of 4, held on a written rail before each reset
+    case = hold_case("hold_resets", 1900, taps, 123)
+    source = Source(case.rng)
+    case.write(FIRST_ACCESS, ADDR_CTRL, 0x1 | HOLD)
+    case.write(FIRST_ACCESS + PITCH, ADDR_STEP, 3)
+    case.write(FIRST_ACCESS + 2 * PITCH, ADDR_START, 4)
+    case.stream(source, 60, case.cycles - 40)
+    case.simulate()
+    count = case.tap_count
+    accesses = Accesses(case, 300)
+    resets = []
+
+    def hold_on_rail(number):
+        case.simulate()
+        act = accesses.acts
+        index, rail = staying_rail(case, act, [(3 * number + 7 * step) % count for step in range(count)])
+        accesses.write(case.tap_address(index), rail)
+        expect_updates(case, f"tap write of a rail at {act}", "last", act + 2)
+        accesses.read(ADDR_STATUS, LIMIT)
+        case.simulate()
+        case.check(index in rails_at(case, act + 3), f"accumulator {index} leaves the rail after {act}")
+        return act
+
+    # core resets alone while held, on an even and an odd line, with a STATUS and a CTRL read first after
+    reads = [(ADDR_STATUS, 0), (ADDR_CTRL, 0x1 | HOLD)]
+    for number, parity in enumerate((0, 1)):
+        held = hold_on_rail(number)
+        gate_reads(case, accesses, (number * 7 + 3) % count)
+        first = accesses.start + 2 + parity
+        case.reset_core(first, CORE_RESET_MIN)
+        allowed = allowed_edge("core", first)
+        accesses.act_at(allowed + 2)
+        after = accesses.read(*reads[number])
+        accesses.read(*reads[1 - number])
+        expect_updates(case, f"held from {held} until the core reset at {first}", "none", held + 3, first + 5)
+        resets.append(("core", first, allowed, after))
+        accesses.start += 100
+
+    # AXI resets alone while held, on an odd and an even line, with a CTRL write of the hold or a STATUS
+    # read first after them. tap_limit is kept, so that write holds the block again for the second reset.
+    hold_on_rail(2)
+    for number, (parity, first_write) in enumerate(((1, True), (0, False))):
+        gate_reads(case, accesses, (number * 5 + 1) % count)
+        first = accesses.start + 2 + parity
+        case.reset_axi(first, AXI_RESET_MIN)
+        resume = slave_reset_edge(first) + 1
+        expect_updates(case, f"AXI reset at {first} while held", "first", resume)
+        allowed = allowed_edge("axi", first)
+        accesses.act_at(allowed + 2)
+        if first_write:
+            after = accesses.write(ADDR_CTRL, 0x1 | HOLD)
+            expect_updates(case, f"limit_hold written 1 at {allowed + 2} after the AXI reset", "last", allowed + 2)
+            accesses.read(ADDR_STATUS, LIMIT)
+            accesses.read(ADDR_CTRL, 0x1 | HOLD)
+        else:
+            after = accesses.read(ADDR_STATUS, LIMIT)
+            accesses.read(ADDR_CTRL, 0x1)
+            again = accesses.acts
+            accesses.write(ADDR_CTRL, 0x1 | HOLD)
+            expect_updates(case, f"limit_hold written 1 at {again} after the AXI reset", "last", again)
+        resets.append(("axi", first, allowed, after))
+        case.simulate()
+        gate_reads(case, accesses, (number * 5 + 2) % count)
+        accesses.start += 40
+
+    case.check(accesses.start < case.cycles - 20, "hold_resets case too short")
+    case.simulate()
+    check_hold(case, accesses)
+
+    trace = case.trace
+    for kind, first, allowed, after in resets:
+        label = f"{kind} reset at {first}"
+        case.check(after.handshake == allowed + 2 and allowed == first_allowed_edge(case, first + CORE_RESET_MIN),
+                   f"{label}: first access not served at the first allowed edge")
+        if kind == "core":
+            edge = first + 1
+            case.check(trace["flags"][edge + 4][2] == 1 and trace["flags"][edge + 5][2] == 0,
+                       f"{label}: tap_limit not cleared at {edge + 5}")
+            case.check(np.all(trace["adapt_core"][edge + 6:allowed]), f"{label}: adapt copies not 1 from {edge + 6}")
+    case.note("resets while held (kind, line, first allowed edge): "
+              + ", ".join(f"{kind} {first} {allowed}" for kind, first, allowed, _ in resets))
+    return case
+
+
+def check_twin(case, original):
+    # the same lines and accesses as the release 2.1 case, the reads of ID and of CTRL bit 3 excepted
+    same = np.array_equal(case.out_valid, original.out_valid) and np.array_equal(case.out_data, original.out_data)
+    case.check(same, f"outputs differ from those of {original.name}")
+    differences = []
+    for mine, theirs in zip(case.transactions, original.transactions):
+        fields = (mine.start, mine.write, mine.address, mine.wdata, mine.handshake, mine.resp, mine.abandoned)
+        case.check(fields == (theirs.start, theirs.write, theirs.address, theirs.wdata, theirs.handshake, theirs.resp,
+                              theirs.abandoned), f"transaction at {mine.start} differs from {original.name}")
+        if mine.rdata == theirs.rdata:
+            continue
+        name, _ = case.model.decode(mine.address)
+        expected = case.ident if name == "id" else theirs.rdata | HOLD if name == "ctrl" else None
+        case.check(mine.rdata == expected, f"read of 0x{mine.address:02x} at {mine.start} differs from "
+                   f"{original.name}")
+        differences.append(f"{name} {mine.start}")
+    case.check(len(case.transactions) == len(original.transactions), f"accesses differ from {original.name}")
+    case.note(f"reads that differ from {original.name}: " + ", ".join(differences))
+
+
+def case_hold_regs(taps):
+    case = case_limit_regs(taps, "hold_regs", "2.2")
+    check_twin(case, case_limit_regs(taps))
+    return case
+
+
+def case_hold_reset_min(taps):
+    case = case_limit_reset_min(taps, "hold_reset_min", "2.2")
+    check_twin(case, case_limit_reset_min(taps))
+    return case
+
+
+def case_hold_meet(taps):
+    # CTRL writes acting in the first cycle of a limit event reached by adaptation, one in each of three
+    # parts of the saturation stimulus at step 0, with a core reset between parts to clear the flag and
+    # the taps
+    case = hold_case("hold_meet", 1700, taps, 124)
+    case.write(FIRST_ACCESS, ADDR_STEP, 0)
+    words = full_scale_words(case, case.cycles - 60)
+    parts = [(0x1, 0x1 | HOLD), (0x1 | HOLD, HOLD), (0x1 | HOLD, 0x1)]
+    line = 60
+    results = []
+    for number, (before, meeting) in enumerate(parts):
+        # the stream starts, or the reset before the part falls, up to three lines later until the first
+        # event of the part falls in an even cycle
+        for shift in range(4):
+            case.in_valid[line - 1:] = 0
+            if number == 0:
+                case.send(np.arange(line + shift, case.cycles - 20), words[:case.cycles - 20 - line - shift])
+            else:
+                case.send(np.arange(line, case.cycles - 20), words[:case.cycles - 20 - line])
+                case.rst_n[line - 40:line] = 1
+                case.reset_core(line - 40 + shift, CORE_RESET_MIN)
+            case.simulate()
+            event = first_event(case, line)
+            if event % 2 == 0:
+                break
+        case.check(event % 2 == 0, f"part {number}: first limit event at {event}, an odd cycle")
+        case.check(case.trace["flags"][event][2] == 0 and case.trace["ctrl"][event - 1] == before,
+                   f"part {number}: tap_limit set or CTRL not 0x{before:x} before {event}")
+        accesses = Accesses(case, event - 4)
+        accesses.write(ADDR_CTRL, meeting)
+        label = f"CTRL 0x{meeting:x} written in the cycle of the limit event at {event}"
+        if meeting & HOLD and meeting & 1:
+            expect_updates(case, label, "last", event + 1)
+        elif meeting & HOLD:
+            expect_updates(case, label, "last", event)
+        else:
+            expect_updates(case, label, "all", event - 20, event + 60)
+        case.simulate()
+        if meeting & HOLD:
+            gate_reads(case, accesses, number)
+        if meeting == HOLD:
+            resumed = accesses.acts
+            accesses.write(ADDR_CTRL, 0x1 | HOLD)
+            expect_updates(case, f"adapt written 1 at {resumed} while held", "none", event + 1, resumed + 20)
+        accesses.read(ADDR_STATUS, LIMIT)
+        results.append(f"0x{before:x} to 0x{meeting:x} at {event}")
+        line = accesses.start + 60
+        case.check(line < case.cycles - 400 or number == len(parts) - 1, f"no room for part {number + 1}")
+    case.check(accesses.start < case.cycles - 20, "hold_meet case too short")
+    case.simulate()
+    check_hold(case, accesses)
+    case.note("CTRL written in the first cycle of a limit event: " + ", ".join(results))
+    return case
+
+
 CASES = [case_workload, case_shaped, case_saturation, case_gaps_s1, case_gaps_s63, case_settings,
          case_core_reset, case_axi_reset, case_reset_min, case_reset_write, case_reset_read, case_regs]
 
@@ -1308,7 +1845,11 @@
 # the cases of release 2.0 that test its setting copies
 GRADE_CASES = [case_settings_copies]
 
-RELEASE_CASES = {"1.0": CASES, "1.1": LIMIT_CASES, "2.0": GRADE_CASES}
+# the cases of release 2.2, its limit hold and the twins of the 1.1 cases that read ID
+HOLD_CASES = [case_hold_adapt, case_hold_write, case_hold_meet, case_hold_resets, case_hold_regs,
+              case_hold_reset_min]
+
+RELEASE_CASES = {"1.0": CASES, "1.1": LIMIT_CASES, "2.0": GRADE_CASES, "2.2": HOLD_CASES}
 
 
 def main():
@@ -1319,11 +1860,11 @@
     parser.add_argument("--list", action="store_true", help="print the scenarios of the transfer-reset cases")
     parser.add_argument("--release", choices=sorted(RELEASE_CASES), default=None,
                         help="write only the cases of this release (1.0 the released cases, 1.1 the limit_ cases, "
-                             "2.0 the grade's cases)")
+                             "2.0 the grade's cases, 2.2 the hold_ cases)")
     arguments = parser.parse_args()
 
     total = 0
-    for make in RELEASE_CASES.get(arguments.release, CASES + LIMIT_CASES + GRADE_CASES):
+    for make in RELEASE_CASES.get(arguments.release, CASES + LIMIT_CASES + GRADE_CASES + HOLD_CASES):
         name = make.__name__[len("case_"):]
         if arguments.only and name not in arguments.only:
             continue
diff --git a/model/pol_tracker_model.py b/model/pol_tracker_model.py
--- a/model/pol_tracker_model.py
+++ b/model/pol_tracker_model.py
@@ -22,7 +22,10 @@
 RING_THRESHOLDS = np.array([1536, 3584, 5632, 7680, 10752, 13824, 16896, 22016], dtype=np.int64)
 
 # register map releases, each with its ID base and the number of status flags
-RELEASES = {"1.0": (0x5054_0100, 2), "1.1": (0x5054_0200, 3)}
+RELEASES = {"1.0": (0x5054_0100, 2), "1.1": (0x5054_0200, 3), "2.2": (0x5054_0300, 3)}
+
+# CTRL fields of each release, release 2.2 adds limit_hold as bit 3
+CTRL_MASKS = {"1.0": 0x7, "1.1": 0x7, "2.2": 0xF}
 
 CTRL_RESET = 0x1
 STEP_RESET = 0x8
@@ -178,6 +181,7 @@
         self.release = release
         ident_base, self.flag_count = RELEASES[release]
         self.ident = ident_base + taps
+        self.ctrl_mask = CTRL_MASKS[release]
         self.cycle = 0
         self.transactions = []
         self.next_transaction = 0
@@ -282,6 +286,15 @@
     def phase(self):
         return self.ph_q ^ self.axi_tick
 
+    @property
+    def limit_hold(self):
+        return (self.ctrl >> 3) & 1
+
+    def adapt_copy(self):
+        # the core copy of adapt for the next cycle, 0 while limit_hold and tap_limit are both set
+        stop = self.limit_hold and self.flag_count > 2 and self.flags[2]
+        return int((self.ctrl & 1) and not stop)
+
     def add_transactions(self, transactions):
         for transaction in transactions:
             if transaction.start % 2:
@@ -390,7 +403,7 @@
             wdata = served.wdata & 0xFFFF_FFFF
             resp = OKAY
             if name == "ctrl":
-                state["ctrl"] = wdata & 0x7
+                state["ctrl"] = wdata & self.ctrl_mask
             elif name == "step":
                 state["step_shift"] = wdata & 0xF
             elif name == "start":
@@ -444,9 +457,9 @@
         next_state.update(s1=bool(rst_n), s2=self.s1, l1=self.s2, l2=self.l1, l3=self.l2, tile_rst_n=self.l3)
 
         # core copies of the settings
-        next_state.update(adapt_core=self.ctrl & 1, mode_core=(self.ctrl >> 1) & 1, hold_core=(self.ctrl >> 2) & 1,
-                   step_core=self.step_shift, start_core=self.start_level, mode_tile=self.mode_core,
-                   ph_q=self.axi_tick)
+        next_state.update(adapt_core=self.adapt_copy(), mode_core=(self.ctrl >> 1) & 1,
+                   hold_core=(self.ctrl >> 2) & 1, step_core=self.step_shift, start_core=self.start_level,
+                   mode_tile=self.mode_core, ph_q=self.axi_tick)
 
         # commands from the axi domain
         phase = self.phase
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -568,3 +568,212 @@
     _, _, trace = run(3, stimulus(120), transactions, "1.0")
     assert trace["flags"].shape[1] == 2 and trace["events"].shape[1] == 2
     assert transactions[1].rdata == 0 and transactions[3].rdata == 0
+
+
+# release 2.2, the limit hold
+
+HOLD = 0x8
+
+
+def full_scale(cycles, first, last):
+    stim = stimulus(cycles)
+    stim[0][first:last] = 1
+    stim[1][first:last] = 31
+    return stim
+
+
+def traffic(cycles, first, last, seed=11):
+    stim = stimulus(cycles)
+    stim[0][first:last] = 1
+    stim[1][first:last] = random_words(np.random.default_rng(seed), last - first)
+    return stim
+
+
+def first_event(trace, after=0):
+    return after + int(np.nonzero(trace["events"][after:, 2])[0][0])
+
+
+def even_first_event(transactions):
+    # the full-scale stream moved by a line where needed, so that its first limit event falls in an even cycle
+    for shift in (0, 1):
+        stim = full_scale(600, 60 + shift, 560)
+        _, _, reference = run(3, stim, [write(t.start, t.address, t.wdata) for t in transactions], "2.2")
+        event = first_event(reference)
+        if event % 2 == 0:
+            return stim, event
+    raise AssertionError("no even first event")
+
+
+@pytest.mark.parametrize("taps, ident", [(3, 0x5054_0303), (2, 0x5054_0302)])
+def test_id_and_ctrl_of_release_2_2(taps, ident):
+    transactions = [read(20, ADDR_ID), write(40, ADDR_CTRL, 0xFFFF_FFFF), read(60, ADDR_CTRL),
+                    write(80, ADDR_CTRL, 0x8), read(100, ADDR_CTRL)]
+    stim = stimulus(200)
+    stim[3][120:128] = 0
+    transactions.append(read(160, ADDR_CTRL))
+    run(taps, stim, transactions, "2.2")
+    assert [t.rdata for t in transactions if not t.write] == [ident, 0xF, 0x8, 0x1]
+
+    # release 1.1 ignores bit 3
+    transactions = [write(20, ADDR_CTRL, 0xF), read(40, ADDR_CTRL)]
+    run(taps, stimulus(80), transactions, "1.1")
+    assert transactions[1].rdata == 0x7
+
+
+def test_hold_stops_two_updates_after_a_limit_event():
+    stim = full_scale(600, 60, 560)
+    transactions = [write(20, ADDR_STEP, 0), write(40, ADDR_CTRL, 0x1 | HOLD)]
+    _, _, trace = run(3, stim, transactions, "2.2")
+    event = first_event(trace)
+    adapt = trace["adapt_core"]
+    acc = trace["acc"]
+    assert list(adapt[event - 1:event + 3]) == [1, 1, 1, 0] and not np.any(adapt[event + 2:])
+    assert np.any(acc[event + 2] != acc[event + 1]) and np.all(acc[event + 2:] == acc[event + 2])
+
+    # with limit_hold 0 the same stream keeps adapting
+    _, _, free = run(3, stim, [write(20, ADDR_STEP, 0)], "2.2")
+    assert first_event(free) == event and np.all(free["adapt_core"][event:] == 1)
+    assert np.any(free["acc"][event + 3] != free["acc"][event + 2])
+
+
+def test_hold_stops_after_a_tap_write_of_a_rail():
+    stim = traffic(300, 40, 290)
+    transactions = [write(20, ADDR_CTRL, 0x1 | HOLD), write(200, ADDR_TAP + 4 * 6, ACC_MIN)]
+    _, _, trace = run(3, stim, transactions, "2.2")
+    assert trace["tap_write"][204] == 6 and trace["acc"][205][6] == ACC_MIN
+    assert not np.any(trace["events"][:205, 2]) and trace["events"][205][2] == 1
+    assert list(trace["adapt_core"][204:208]) == [1, 1, 1, 0] and not np.any(trace["adapt_core"][207:])
+
+
+def held_on_a_rail(extra, cycles=400):
+    # tap 3 on the high rail acting in cycle 104, where the updates of 105 and 106 keep it, copies 0 from 107
+    stim = traffic(cycles, 40, cycles - 10)
+    transactions = [write(20, ADDR_CTRL, 0x1 | HOLD), write(100, ADDR_TAP + 4 * 3, ACC_MAX)] + extra
+    return run(3, stim, transactions, "2.2")[2]
+
+
+def test_clear_with_no_rail_resumes_two_cycles_later():
+    trace = held_on_a_rail([write(140, ADDR_TAP + 4 * 3, 5000), write(180, ADDR_STATUS, 0x4)])
+    assert trace["acc"][145][3] == 5000 and trace["events"][144][2] == 1 and not np.any(trace["events"][145:, 2])
+    assert trace["clear"][184][2] == 1 and trace["flags"][184][2] == 1 and trace["flags"][185][2] == 0
+    assert not np.any(trace["adapt_core"][107:186]) and np.all(trace["adapt_core"][186:])
+
+
+def test_clear_with_an_accumulator_on_a_rail_resumes_nothing():
+    trace = held_on_a_rail([write(180, ADDR_STATUS, 0x4)])
+    assert trace["acc"][184][3] == ACC_MAX and trace["clear"][184][2] == 1
+    assert np.all(trace["flags"][106:, 2] == 1) and not np.any(trace["adapt_core"][107:])
+
+
+def test_limit_hold_written_0_resumes_in_the_next_cycle():
+    trace = held_on_a_rail([write(180, ADDR_CTRL, 0x1)])
+    assert trace["ctrl"][183] == 0x9 and trace["ctrl"][184] == 0x1
+    assert not np.any(trace["adapt_core"][107:185]) and np.all(trace["adapt_core"][185:])
+    assert np.all(trace["flags"][106:, 2] == 1)
+
+
+def test_limit_hold_written_1_with_tap_limit_set_stops_in_the_next_cycle():
+    stim = traffic(400, 40, 390)
+    transactions = [write(100, ADDR_TAP + 4 * 6, ACC_MIN), write(180, ADDR_CTRL, 0x1 | HOLD)]
+    _, _, trace = run(3, stim, transactions, "2.2")
+    assert np.all(trace["flags"][106:, 2] == 1)
+    assert np.all(trace["adapt_core"][:185]) and not np.any(trace["adapt_core"][185:])
+    acc = trace["acc"]
+    assert np.any(acc[185] != acc[184]) and np.all(acc[185:] == acc[185])
+
+
+def test_limit_hold_written_1_in_the_cycle_of_the_first_event():
+    # the flag is still 0 in that cycle, so the stop is that of the event, one cycle after the write's own
+    stim, event = even_first_event([write(20, ADDR_STEP, 0)])
+    _, _, trace = run(3, stim, [write(20, ADDR_STEP, 0), write(event - 4, ADDR_CTRL, 0x1 | HOLD)], "2.2")
+    assert trace["ctrl"][event] == 0x9 and trace["flags"][event][2] == 0
+    assert list(trace["adapt_core"][event:event + 3]) == [1, 1, 0]
+
+
+@pytest.mark.parametrize("offset, lost", [(0, []), (2, [2])])
+def test_limit_hold_written_0_next_to_the_first_event(offset, lost):
+    # written 0 in the cycle of the event or the next one, no update is lost, and written later it loses
+    # those from n + 2 to h
+    settings = [write(20, ADDR_STEP, 0), write(30, ADDR_CTRL, 0x1 | HOLD)]
+    stim, event = even_first_event(settings)
+    act = event + offset
+    _, _, trace = run(3, stim, settings + [write(act - 4, ADDR_CTRL, 0x1)], "2.2")
+    off = [cycle - event for cycle in range(event - 4, event + 20) if not trace["adapt_core"][cycle]]
+    assert off == lost and trace["flags"][event + 1][2] == 1
+
+
+def test_adapt_written_0_in_the_cycle_of_the_first_event():
+    settings = [write(20, ADDR_STEP, 0), write(30, ADDR_CTRL, 0x1 | HOLD)]
+    stim, event = even_first_event(settings)
+    _, _, trace = run(3, stim, settings + [write(event - 4, ADDR_CTRL, HOLD)], "2.2")
+    assert list(trace["adapt_core"][event - 1:event + 3]) == [1, 1, 0, 0]
+
+
+def test_adapt_written_while_held_keeps_its_value_and_resumes_nothing():
+    trace = held_on_a_rail([write(140, ADDR_CTRL, HOLD), read(160, ADDR_CTRL), write(180, ADDR_CTRL, 0x1 | HOLD),
+                            read(200, ADDR_CTRL), write(220, ADDR_CTRL, 0x0), write(240, ADDR_CTRL, 0x1)])
+    assert not np.any(trace["adapt_core"][107:245]) and np.all(trace["adapt_core"][245:])
+    assert [trace["ctrl"][c] for c in (150, 190, 230)] == [0x8, 0x9, 0x0]
+
+
+def test_tap_write_while_held_acts_and_the_others_hold():
+    trace = held_on_a_rail([write(140, ADDR_TAP + 4 * 10, 777)])
+    acc = trace["acc"]
+    assert trace["adapt_core"][144] == 0 and acc[145][10] == 777
+    others = np.arange(24) != 10
+    assert np.array_equal(acc[145][others], acc[144][others]) and np.any(trace["sum8"][144] != 0)
+
+
+def test_core_reset_while_held():
+    stim = traffic(500, 40, 490)
+    stim[2][200:208] = 0
+    transactions = [write(20, ADDR_CTRL, 0x1 | HOLD), write(100, ADDR_TAP + 4 * 6, ACC_MIN), read(300, ADDR_CTRL),
+                    read(320, ADDR_STATUS)]
+    _, _, trace = run(3, stim, transactions, "2.2")
+
+    # rst_n first sampled low at edge 201
+    assert trace["flags"][205][2] == 1 and trace["flags"][206][2] == 0
+    assert not np.any(trace["adapt_core"][107:207]) and np.all(trace["adapt_core"][207:])
+    assert np.array_equal(trace["acc"][206], acc_reset_values(3))
+    assert transactions[2].rdata == 0x9 and transactions[3].rdata == 0
+
+
+def test_axi_reset_while_held():
+    trace_stim = traffic(500, 40, 490)
+    trace_stim[3][201:209] = 0
+    transactions = [write(20, ADDR_CTRL, 0x1 | HOLD), write(100, ADDR_TAP + 4 * 6, ACC_MIN), read(300, ADDR_CTRL),
+                    read(320, ADDR_STATUS)]
+    _, _, trace = run(3, trace_stim, transactions, "2.2")
+
+    # axi_rst_n first sampled low at AXI edge a = 101 (core edge 202), reset at a + 2
+    assert trace["ctrl"][205] == 0x9 and trace["ctrl"][206] == 0x1
+    assert not np.any(trace["adapt_core"][107:207]) and np.all(trace["adapt_core"][207:])
+    assert np.all(trace["flags"][106:, 2] == 1)
+    assert transactions[2].rdata == 0x1 and transactions[3].rdata == 0x4
+
+
+def test_step_and_mode_changed_while_held_act_after_resumption():
+    trace = held_on_a_rail([write(140, ADDR_STEP, 2), write(160, ADDR_CTRL, 0x3 | HOLD),
+                            write(200, ADDR_CTRL, 0x3)])
+    assert trace["step_core"][145] == 2 and trace["mode_tile"][166] == 1
+    assert trace["adapt_core"][204] == 0 and trace["adapt_core"][205] == 1
+    acc = trace["acc"]
+    update = np.clip(acc[205] - (trace["sum8"][205] >> 2), ACC_MIN, ACC_MAX)
+    assert np.array_equal(acc[206], update) and np.any(acc[206] != acc[205])
+
+
+def test_limit_hold_0_is_release_2_1():
+    stim = full_scale(700, 60, 660)
+    transactions = [write(20, ADDR_STEP, 0), write(300, ADDR_CTRL, 0x3), write(400, ADDR_STATUS, 0x4),
+                    write(500, ADDR_TAP + 4 * 3, ACC_MAX), read(520, ADDR_STATUS), read(540, ADDR_TAP + 4 * 3)]
+    results = {}
+    for release in ("1.1", "2.2"):
+        copies = [Transaction(t.start, t.write, t.address, t.wdata) for t in transactions]
+        out_valid, out_data, trace = run(3, stim, copies, release)
+        results[release] = (out_valid, out_data, trace, copies)
+    assert np.any(results["2.2"][2]["events"][:, 2])
+    assert np.array_equal(results["1.1"][0], results["2.2"][0])
+    assert np.array_equal(results["1.1"][1], results["2.2"][1])
+    for name in ("acc", "adapt_core", "flags"):
+        assert np.array_equal(results["1.1"][2][name], results["2.2"][2][name])
+    assert [(t.resp, t.rdata) for t in results["1.1"][3]] == [(t.resp, t.rdata) for t in results["2.2"][3]]
diff --git a/rtl/axi_regfile.sv b/rtl/axi_regfile.sv
--- a/rtl/axi_regfile.sv
+++ b/rtl/axi_regfile.sv
@@ -45,7 +45,7 @@
 );
 
   localparam int COUNT = TAPS * 8;
-  localparam logic [31:0] IDENTITY = 32'h5054_0200 + 32'(TAPS);
+  localparam logic [31:0] IDENTITY = 32'h5054_0300 + 32'(TAPS);
 
   localparam logic [5:0] ADDRESS_ID = 6'h00;
   localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
@@ -96,6 +96,7 @@
   logic        adapt_q;
   logic        mode_q;
   logic        hold_q;
+  logic        limit_hold_q;
   logic [3:0]  step_q;
   logic [5:0]  start_q;
 
@@ -104,6 +105,7 @@
   logic        limit_event;
   logic [2:0]  clear;
   logic [2:0]  flag_q;
+  logic        adapt_stop;
 
   // address decode
   assign is_id = (address_q == ADDRESS_ID);
@@ -223,7 +225,7 @@
     if (is_id) begin
       read_value = IDENTITY;
     end else if (is_control) begin
-      read_value[2:0] = {hold_q, mode_q, adapt_q};
+      read_value[3:0] = {limit_hold_q, hold_q, mode_q, adapt_q};
     end else if (is_step) begin
       read_value[3:0] = step_q;
     end else if (is_start) begin
@@ -250,10 +252,12 @@
       adapt_q <= 1'b1;
       mode_q <= 1'b0;
       hold_q <= 1'b0;
+      limit_hold_q <= 1'b0;
     end else begin
       adapt_q <= data_q[0];
       mode_q <= data_q[1];
       hold_q <= data_q[2];
+      limit_hold_q <= data_q[3];
     end
   end
 
@@ -303,13 +307,16 @@
   // core copies and phase
   // adapt and step are copied for each share of the accumulators, so that no copy drives the shifters
   // of all 24
+  // the limit hold stops every copy of adapt while tap_limit is set
+  assign adapt_stop = limit_hold_q & flag_q[2];
+
   always_ff @(posedge clk) begin
     phase_q <= axi_tick;
     mode <= mode_q;
     hold <= hold_q;
     start_level <= start_q;
     for (int copy = 0; copy < COPIES; copy++) begin
-      adapt[copy] <= adapt_q;
+      adapt[copy] <= adapt_q & ~adapt_stop;
       step[4*copy +: 4] <= step_q;
     end
   end
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -24,8 +24,8 @@
 
 passed=0
 failed=0
-for test in workload shaped limit_saturation gaps_s1 gaps_s63 settings core_reset axi_reset limit_reset_min \
-    reset_write reset_read limit_regs; do
+for test in workload shaped limit_saturation gaps_s1 gaps_s63 settings core_reset axi_reset hold_reset_min \
+    reset_write reset_read hold_regs hold_adapt hold_write hold_meet hold_resets; do
   log=$build/$test.log
   start=$(date +%s%N)
   "$build/pol_tracker_tb" +test=$test >"$log" 2>&1
