#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from pol_tracker_model import (ACC_MAX, ACC_MIN, ADDR_CTRL, ADDR_ID, ADDR_START, ADDR_STATUS, ADDR_STEP,
                               ADDR_TAP, DECERR, LANES, OKAY, SLVERR, PolTracker, Transaction,
                               acc_reset_values, pack_word, rs)

ROOT = pathlib.Path(__file__).resolve().parents[1]

RESET_LINES = 16
FIRST_ACCESS = 20
LEVELS = np.array([4, 12, 20, 28])
UNIFORM = (0.25, 0.25, 0.25, 0.25)
SHAPED = (0.45, 0.30, 0.17, 0.08)


class Source:
    # 64-QAM symbols through a slowly turning polarization rotation, with noise

    def __init__(self, rng, probabilities=UNIFORM, angle=0.12, turn=2e-5, phase=0.7, noise=0.8):
        self.rng = rng
        self.probabilities = probabilities
        self.angle = angle
        self.turn = turn
        self.phase = phase
        self.noise = noise
        self.position = 0

    def words(self, count):
        symbols = count * LANES
        amplitude = self.rng.choice(4, size=(symbols, 4), p=self.probabilities)
        sign = self.rng.choice([-1, 1], size=(symbols, 4))
        rails = LEVELS[amplitude] * sign
        x = rails[:, 0] + 1j * rails[:, 1]
        y = rails[:, 2] + 1j * rails[:, 3]

        theta = self.angle + self.turn * (self.position + np.arange(symbols))
        self.position += symbols
        rotation = np.exp(1j * self.phase)
        rx = np.cos(theta) * x - np.sin(theta) * np.conj(rotation) * y
        ry = np.sin(theta) * rotation * x + np.cos(theta) * y

        components = np.stack([rx.real, rx.imag, ry.real, ry.imag], axis=-1)
        components += self.rng.normal(0.0, self.noise, components.shape)
        return np.clip(np.rint(components), -32, 31).astype(np.int64).reshape(count, LANES, 4)


class Case:
    def __init__(self, name, cycles, taps, seed):
        self.name = name
        self.cycles = cycles
        self.taps = taps
        self.tap_count = 8 * taps
        self.rng = np.random.default_rng(seed)
        self.in_valid = np.zeros(cycles, dtype=np.int64)
        # idle cycles carry random data, which the block must ignore
        self.in_data = self.rng.integers(-32, 32, size=(cycles, LANES, 4))
        self.in_data[:RESET_LINES] = 0
        self.rst_n = np.ones(cycles, dtype=np.int64)
        self.axi_rst_n = np.ones(cycles, dtype=np.int64)
        self.rst_n[:RESET_LINES] = 0
        self.axi_rst_n[:RESET_LINES] = 0
        self.transactions = []
        self.probe = 0
        self.window = (0, 0)
        self.notes = []

    def check(self, condition, message):
        if not condition:
            raise AssertionError(f"{self.name}: {message}")

    def note(self, text):
        self.notes.append(text)

    # stimulus
    def stream(self, source, first, last, burst=None, gap=None):
        cycles = []
        cycle = first
        while cycle <= last:
            length = last + 1 - cycle if burst is None else int(self.rng.integers(burst[0], burst[1] + 1))
            cycles.extend(range(cycle, min(cycle + length, last + 1)))
            cycle += length + (0 if gap is None else int(self.rng.integers(gap[0], gap[1] + 1)))
        cycles = np.array(cycles, dtype=np.int64)
        self.in_valid[cycles] = 1
        self.in_data[cycles] = source.words(len(cycles))
        return cycles

    def send(self, cycles, words):
        self.in_valid[cycles] = 1
        self.in_data[cycles] = words

    def reset_core(self, first, length):
        self.rst_n[first:first + length] = 0

    def reset_axi(self, first, length):
        self.axi_rst_n[first:first + length] = 0

    def write(self, start, address, data, **master):
        self.transactions.append(Transaction(start, True, address, data & 0xFFFF_FFFF, **master))
        return self.transactions[-1]

    def read(self, start, address, **master):
        self.transactions.append(Transaction(start, False, address, **master))
        return self.transactions[-1]

    def tap_address(self, index):
        return ADDR_TAP + 4 * index

    # model run
    def simulate(self):
        self.transactions.sort(key=lambda transaction: transaction.start)
        for transaction in self.transactions:
            transaction.handshake = transaction.done = transaction.resp = None
            transaction.rdata = 0
            transaction.abandoned = False
        model = PolTracker(self.taps)
        self.out_valid, self.out_data, self.trace = model.run(
            self.in_valid, self.in_data, self.rst_n, self.axi_rst_n, self.transactions, trace=True)
        self.model = model
        done = 0
        for transaction in self.transactions:
            self.check(transaction.start > done, f"transaction at {transaction.start} overlaps the one before")
            self.check(transaction.done is not None and transaction.done < self.cycles,
                       f"transaction at {transaction.start} does not complete")
            done = transaction.done
        return self

    def tap_changes(self, first, last):
        tap8 = self.trace["tap8"][first:last + 1]
        return np.any(tap8[1:] != tap8[:-1], axis=1)

    # files
    def save(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        config = [self.cycles, len(self.transactions), self.probe, self.window[0], self.window[1]]
        (folder / f"{self.name}.cfg.hex").write_text("".join(f"{value:08x}\n" for value in config))

        lines = []
        for cycle in range(self.cycles):
            value = pack_word(self.in_data[cycle], 6)
            value |= (int(self.in_valid[cycle]) << 192) | (int(self.rst_n[cycle]) << 193)
            value |= int(self.axi_rst_n[cycle]) << 194
            lines.append(f"{value:050x}\n")
        (folder / f"{self.name}.stim.hex").write_text("".join(lines))

        lines = []
        for cycle in range(self.cycles):
            value = pack_word(self.out_data[cycle], 8) | (int(self.out_valid[cycle]) << 256)
            lines.append(f"{value:065x}\n")
        (folder / f"{self.name}.exp.hex").write_text("".join(lines))

        lines = []
        for transaction in self.transactions:
            value = transaction.start | (int(transaction.write) << 32) | ((transaction.address & 0xFF) << 33)
            value |= (transaction.wdata & 0xFFFF_FFFF) << 41
            if transaction.abandoned:
                value |= 1 << 139
            else:
                value |= (transaction.resp & 0x3) << 73
                value |= (transaction.rdata & 0xFFFF_FFFF) << 75
            value |= (transaction.handshake or 0) << 107
            value |= int(transaction.drop_at_pin) << 140
            value |= (transaction.ready_delay & 0xF) << 141
            lines.append(f"{value:040x}\n")
        (folder / f"{self.name}.axi.hex").write_text("".join(lines))


def first_allowed_edge(case, after):
    # first axi edge after cycle `after` at which the slave may raise a ready
    trace = case.trace
    for edge in range(after + 2 - after % 2, case.cycles, 2):
        if not trace["core_busy"][edge - 1] and trace["a2"][edge - 1] and trace["a2"][edge - 2]:
            return edge
    return None


def saturation_counts(case):
    # updates clamped at either accumulator limit, and tap values clamped by the 8-bit rounding
    trace = case.trace
    update = trace["acc"] - (trace["sum8"] >> trace["step_core"][:, None])
    active = ((trace["adapt_core"] == 1) & (trace["l3"] == 1))[:, None]
    high = int(np.sum(active & (update > ACC_MAX)))
    low = int(np.sum(active & (update < ACC_MIN)))
    taps = int(np.sum(rs(trace["acc"][:-1], 10, 12) != trace["tap8"][1:]))
    return high, low, taps


# cases

def case_workload(taps):
    case = Case("workload", 2400, taps, 101)
    source = Source(case.rng)
    traffic = case.stream(source, 30, 2049)

    # loop probe at step 0, a primer word W and a long idle, then W and its copies
    case.write(2080, ADDR_STEP, 0)
    case.write(2096, ADDR_START, 1)
    probe_word = np.full((LANES, 4), 28, dtype=np.int64)
    probe_word[:, 1] = -28
    probe_word[:, 3] = -28
    case.send([2150], probe_word[None])
    case.probe = 2220
    copies = np.arange(case.probe, case.probe + 40)
    case.send(copies, np.repeat(probe_word[None], len(copies), axis=0))
    case.simulate()

    valid = case.out_valid
    first = traffic[0] + 50
    last = traffic[-1] - 50
    case.check(np.all(valid[first:last + 1] == 1), "gaps in the throughput window")
    case.window = (first, last)
    case.note(f"throughput window {first}..{last}: {8 * valid[first:last + 1].mean():.2f} symbols per clock")

    probe_out = case.probe + 8
    case.check(valid[probe_out] == 1 and not np.any(valid[case.probe:probe_out]), "probe word output not at +8")
    data = case.out_data
    case.check(np.any(data[probe_out] != data[probe_out - 1]), "probe word output equals the held output")
    changes = [step for step in range(1, 30) if np.any(data[probe_out + step] != data[probe_out])]
    case.check(changes and changes[0] == 14, f"first output change after the probe word at +{changes[:1]}")
    case.note(f"loop probe: input {case.probe}, output {probe_out}, next change +{changes[0]}")
    return case


def case_shaped(taps):
    case = Case("shaped", 2600, taps, 102)
    source = Source(case.rng, probabilities=SHAPED, angle=0.15)
    case.write(FIRST_ACCESS, ADDR_CTRL, 0x3)
    case.stream(source, 40, 2560)
    steps = list(range(7, -1, -1))
    for number, shift in enumerate(steps):
        case.write(500 + 200 * number, ADDR_STEP, shift)
    case.read(2300, ADDR_STEP)
    case.read(2320, ADDR_CTRL)
    case.simulate()

    step_zero = 500 + 200 * (len(steps) - 1) + 6
    changed = case.tap_changes(step_zero + 20, 2560)
    acc = case.trace["acc"][step_zero + 20:2561]
    acc_changed = np.any(acc[1:] != acc[:-1], axis=1)
    case.check(changed.mean() > 0.5 and acc_changed.mean() > 0.95,
               f"taps change in only {changed.mean():.0%} of the step-0 cycles")
    case.note(f"step 0 from cycle {step_zero}: tap8 changes in {changed.mean():.0%} of the cycles, "
              f"accumulators in {acc_changed.mean():.0%}")
    case.check(np.any(case.trace["mode_tile"][100:] == 1), "mode 1 never reaches the tiles")
    return case


def case_saturation(taps):
    case = Case("saturation", 1200, taps, 103)
    case.write(FIRST_ACCESS, ADDR_STEP, 0)

    # full-scale words of four kinds in turn (random, all positive, Y negative, real parts negative)
    # the constant kinds drive the loop at step 0 into both accumulator limits
    cycles = np.arange(40, 1161)
    words = []
    while len(words) < len(cycles):
        kind = len(words) // 150 % 4
        if kind == 0:
            words.extend(np.where(case.rng.integers(0, 2, size=(150, LANES, 4)) == 1, 31, -32))
            continue
        word = np.full((LANES, 4), 31)
        if kind == 2:
            word[:, 2:] = -32
        elif kind == 3:
            word[:, 0::2] = -32
        words.extend([word] * 150)
    case.send(cycles, np.array(words[:len(cycles)]))
    case.read(1180, case.tap_address(0))
    case.simulate()

    high, low, tap_clamped = saturation_counts(case)
    loaded = case.trace["tile_valid"][:, 2] == 1
    sums = case.trace["sums"][loaded]
    out_clamped = int(np.sum(rs(sums, 4, 16) != rs(sums, 4, 8)))
    case.check(high > 0 and low > 0, "accumulators do not saturate at both limits")
    case.check(tap_clamped > 0, "no tap saturates")
    case.check(out_clamped > 0, "no output saturates")
    case.note(f"saturating updates {high} high and {low} low, saturated tap values {tap_clamped}, "
              f"saturated output components {out_clamped}")
    return case


def case_gaps_s1(taps):
    case = Case("gaps_s1", 2000, taps, 104)
    source = Source(case.rng)
    case.write(FIRST_ACCESS, ADDR_START, 1)
    case.stream(source, 40, 599, burst=(1, 12), gap=(1, 3))
    case.read(620, ADDR_STATUS)
    case.write(640, ADDR_STATUS, 0x2)
    case.read(660, ADDR_STATUS)
    case.stream(source, 700, 1299, burst=(1, 12), gap=(1, 3))
    case.read(1320, ADDR_STATUS)
    case.write(1340, ADDR_STATUS, 0x3)
    case.read(1360, ADDR_STATUS)
    case.stream(source, 1400, 1949, burst=(1, 30), gap=(1, 3))
    case.read(1970, ADDR_STATUS)
    case.simulate()

    reads = [transaction.rdata for transaction in case.transactions if not transaction.write]
    case.check(reads[0] == 2 and reads[1] == 0 and reads[2] == 2 and reads[3] == 0,
               f"status reads {reads}")
    underflows = int(case.trace["events"][:, 1].sum())
    case.note(f"underflow events {underflows}, status reads {reads}")
    return case


def case_gaps_s63(taps):
    case = Case("gaps_s63", 2600, taps, 105)
    source = Source(case.rng)
    case.write(FIRST_ACCESS, ADDR_START, 63)
    case.write(32, ADDR_START, 0)
    case.write(44, ADDR_START, 64)
    case.write(56, ADDR_START, 0x8000_0001)
    case.read(68, ADDR_START)
    case.stream(source, 80, 1399, burst=(2, 10), gap=(1, 3))

    # hold until the buffer overflows, then read and clear the flags
    case.write(1400, ADDR_CTRL, 0x5)
    case.stream(source, 1420, 1599, burst=(2, 10), gap=(1, 3))
    case.read(1620, ADDR_STATUS)
    case.write(1640, ADDR_STATUS, 0x3)
    case.read(1660, ADDR_STATUS)
    case.write(1680, ADDR_CTRL, 0x1)
    case.read(1780, ADDR_STATUS)
    case.write(1800, ADDR_STATUS, 0x2)
    case.stream(source, 1820, 2549, burst=(2, 10), gap=(1, 3))
    case.read(2570, ADDR_STATUS)
    case.simulate()

    responses = [transaction.resp for transaction in case.transactions[1:4]]
    case.check(responses == [SLVERR] * 3, f"START responses {responses}")
    reads = [transaction.rdata for transaction in case.transactions if not transaction.write]
    case.check(reads[0] == 63, "START changed by a rejected write")
    case.check(reads[1] & 1 and reads[2] == 0 and reads[3] == 2, f"status reads {reads}")
    overflows = int(case.trace["events"][:, 0].sum())
    underflows = int(case.trace["events"][:, 1].sum())
    case.check(overflows > 0 and underflows > 0, "no overflow or no underflow")
    case.note(f"overflow events {overflows}, underflow events {underflows}, status reads {reads[1:]}")
    return case


def case_settings(taps):
    case = Case("settings", 2600, taps, 106)
    source = Source(case.rng, angle=0.2)
    case.write(FIRST_ACCESS, ADDR_STEP, 5)
    pauses = [899, 1599, 2299]
    case.stream(source, 40, pauses[0])
    case.stream(source, pauses[0] + 100, pauses[1])
    case.stream(source, pauses[1] + 100, pauses[2])
    case.stream(source, pauses[2] + 100, 2559)

    # mode, adapt, step and hold in mid-traffic
    case.write(300, ADDR_CTRL, 0x3)
    case.write(500, ADDR_CTRL, 0x1)
    case.write(600, ADDR_CTRL, 0x0)
    case.write(700, ADDR_CTRL, 0x1)
    case.write(1100, ADDR_STEP, 2)
    case.write(1150, ADDR_STEP, 6)
    case.write(1200, ADDR_CTRL, 0x5)
    case.write(1230, ADDR_CTRL, 0x1)
    case.write(1300, ADDR_CTRL, 0x7)
    case.write(1380, ADDR_CTRL, 0x3)
    case.write(1450, ADDR_STEP, 4)

    # tap writes while adapting, on every filter and both parts
    writes = []
    for number in range(8):
        index = (5 * number + 1) % case.tap_count
        value = int(case.rng.integers(-40000, 40000))
        writes.append((case.write(740 + 16 * number, case.tap_address(index), value), index, value))
    case.read(880, case.tap_address(writes[-1][1]))

    # the first underflow after each pause must fall on an even cycle for the first clear and on an
    # odd one for the other two, so a pause is lengthened by one word where the parity is wrong
    wanted = [0, 1, 1]
    underflows = []
    for pause, parity in zip(pauses, wanted):
        case.simulate()
        event = pause + int(np.nonzero(case.trace["events"][pause:pause + 99, 1])[0][0])
        if event % 2 != parity:
            case.send([pause + 1], source.words(1))
            case.simulate()
            event = pause + int(np.nonzero(case.trace["events"][pause:pause + 99, 1])[0][0])
        case.check(event % 2 == parity, f"underflow after {pause} on the wrong cycle")
        underflows.append(event)

    overflow = np.nonzero(case.trace["events"][1340:1356, 0])[0]
    case.check(len(overflow) > 2, "hold does not overflow the buffer")
    overflow = 1340 + int(overflow[overflow % 2 == 0][0])

    # clear acting with the event, one cycle before it and one cycle after it
    acts = [(underflows[0], 0x2), (underflows[1] - 1, 0x2), (underflows[2] + 1, 0x2), (overflow, 0x1)]
    for act, mask in acts:
        case.write(act - 4, ADDR_STATUS, mask)
        case.read(act + 8, ADDR_STATUS)
    case.simulate()

    trace = case.trace
    for transaction, index, value in writes:
        act = transaction.handshake
        case.check(trace["tap_write"][act] == index, "tap write acts on the wrong cycle")
        case.check(trace["acc"][act + 1][index] == value, "tap write lost")
        case.check(trace["sum8"][act][index] != 0 and trace["adapt_core"][act] == 1,
                   f"tap write to {index} at {act} meets no update")

    outcome = []
    for act, mask in acts:
        bit = 0 if mask == 1 else 1
        case.check(trace["clear"][act][bit] == 1, f"clear does not act on cycle {act}")
        outcome.append((int(trace["events"][act][bit]), int(trace["flags"][act + 1][bit]),
                        int(trace["flags"][act + 2][bit])))
    case.check(outcome[0] == (1, 1, 1) and outcome[3][:2] == (1, 1), f"set does not win: {outcome}")
    case.check(outcome[1] == (0, 0, 1) and outcome[2] == (0, 0, 0), f"clear next to an event: {outcome}")
    case.note(f"{len(writes)} tap writes on nonzero updates, clears with underflows at {underflows}, "
              f"overflow clear at {overflow}")
    return case


def case_core_reset(taps):
    case = Case("core_reset", 2200, taps, 107)
    source = Source(case.rng)
    case.write(FIRST_ACCESS, ADDR_STEP, 6)
    case.stream(source, 40, 2159)

    # reset falls on even and odd lines, with a tap write or a tap read waiting
    plans = [(400, True), (701, False), (1000, False), (1301, True)]
    waiting = []
    for first, is_write in plans:
        case.reset_core(first, 12)
        start = first + 4 - first % 2
        index = (first // 100) % case.tap_count
        if is_write:
            transaction = case.write(start, case.tap_address(index), 70000 - first)
        else:
            transaction = case.read(start, case.tap_address(index))
        waiting.append((first, transaction))
        case.read(first + 40 + first % 2, case.tap_address(index))

    # accesses in flight when the reset starts
    for first in (1600, 1701, 1802, 1903):
        case.write(first - 6 + first % 2, case.tap_address(3), 12345)
        case.read(first + 30 + first % 2, case.tap_address(3))
        case.reset_core(first, 10)
    case.read(2180, ADDR_STEP)
    case.simulate()

    for first, transaction in waiting:
        allowed = first_allowed_edge(case, transaction.start)
        case.check(transaction.handshake == allowed + 2,
                   f"access waiting in the reset at {first} completes at {transaction.handshake}, "
                   f"first allowed edge {allowed}")
    case.check(case.transactions[-1].rdata == 6, "core reset changed STEP")
    case.note("waiting accesses complete at the first allowed edge: "
              + ", ".join(f"{transaction.handshake}" for _, transaction in waiting))
    return case


def build_axi_reset(taps, shifts):
    case = Case("axi_reset", 2000, taps, 108)
    source = Source(case.rng)
    case.stream(source, 30, 1959)
    start = 100
    firsts = []
    for count, shift in zip((1, 2, 3, 4), shifts):
        case.write(start, ADDR_STEP, 4)
        start += 16
        indices = []
        for number in range(count):
            index = (7 * count + 3 * number) % case.tap_count
            case.write(start, case.tap_address(index), 1000 * count + 17 * number - 20000)
            indices.append(index)
            start += 16
        first = start + 10 + count % 2 + shift
        firsts.append(first)
        case.reset_axi(first, 9)
        case.read(first + 4 - first % 2, case.tap_address(indices[-1]))
        case.read(first + 40 + first % 2, ADDR_STEP)
        case.read(first + 60 + first % 2, case.tap_address(indices[0]))
        start = first + 300 + first % 2
    return case.simulate(), firsts


def axi_tick_at_resets(case):
    # axi_tick as the synchronized reset first acts
    trace = case.trace
    drops = np.nonzero((trace["a2"][1:] == 0) & (trace["a2"][:-1] == 1))[0] + 1
    return [int(trace["axi_tick"][drop + 1]) for drop in drops]


def case_axi_reset(taps):
    # resets after 1, 2, 3 and 4 tap writes, on odd and even lines, with axi_tick 1, 0, 0 and 1 as they act
    wanted = [1, 0, 0, 1]
    shifts = [0, 0, 0, 0]
    for number in range(4):
        case, firsts = build_axi_reset(taps, shifts)
        if axi_tick_at_resets(case)[number] != wanted[number]:
            shifts[number] = 2
    case, firsts = build_axi_reset(taps, shifts)
    ticks = axi_tick_at_resets(case)
    case.check(ticks == wanted, f"axi_tick at the resets {ticks}")

    trace = case.trace
    spurious = int(np.sum((trace["tap_write"] >= 0) & (trace["a2"] == 0)))
    case.check(spurious == 0, "tap write during the axi reset")
    commands = int(np.sum(trace["tap_write"] >= 0))
    case.check(commands == 10, f"{commands} tap writes act, 10 issued")
    reads = [transaction for transaction in case.transactions if not transaction.write]
    for number, first in enumerate(firsts):
        waiting = reads[3 * number]
        allowed = first_allowed_edge(case, waiting.start)
        case.check(waiting.handshake == allowed + 2, f"read waiting in the reset at {first}")
        case.check(reads[3 * number + 1].rdata == 8, "STEP not back at its reset value")
    case.note(f"axi resets on lines {firsts}, axi_tick {ticks} as they act")
    return case


def case_reset_min(taps):
    case = Case("reset_min", 1900, taps, 109)
    source = Source(case.rng)
    core_length = 8
    axi_length = 8

    # each scenario is one tap write transfer, with the resets falling in a given axi cycle of it
    scenarios = [("core", k) for k in (-2, 0, 1, 2, 3)]
    scenarios += [("axi", k) for k in (-2, 1, 2, 3)]
    scenarios += [("both", k) for k in (-2, 1, 2, 3)]
    start = 40
    for number, (which, k) in enumerate(scenarios):
        case.stream(source, start - 20, start + 70)
        index = number % case.tap_count
        case.write(start, case.tap_address(index), 3000 * (number + 1))
        first = start + 2 * k
        if which in ("core", "both"):
            case.reset_core(first, core_length)
        if which in ("axi", "both"):
            case.reset_axi(first, axi_length)
        case.read(start + 60, case.tap_address(index))
        start += 100

    # both resets together at the minimum in mid-traffic, then every register read back
    case.stream(source, start - 20, start + 4)
    case.reset_core(start, core_length)
    case.reset_axi(start, axi_length)
    addresses = [ADDR_ID, ADDR_CTRL, ADDR_STEP, ADDR_START, ADDR_STATUS]
    addresses += [case.tap_address(index) for index in range(case.tap_count)]
    readback = []
    for number, address in enumerate(addresses):
        readback.append(case.read(start + 30 + 12 * number, address))
    last = start + 30 + 12 * len(addresses)
    case.stream(source, last + 20, last + 40)
    case.simulate()

    expected = [0x5054_0100 + taps, 0x1, 0x8, 0x20, 0x0]
    expected += [int(value) & 0xFFFF_FFFF for value in acc_reset_values(taps)]
    case.check([transaction.rdata for transaction in readback] == expected, "register values after reset")
    case.check(all(transaction.resp == OKAY for transaction in readback), "read back responses")
    case.note(f"{len(scenarios)} reset scenarios, {len(readback)} registers read back, last cycle {last + 40}")
    return case


# resets at the specification's minimum, placed from four lines before a transfer to its last
# cycle, with the master reset at the slave's edge, with its response ready held, and at the pin
# pin low times in core cycles, 8 clk cycles and 4 axi_clk cycles
CORE_RESET_MIN = 8
AXI_RESET_MIN = 8
HELD_READY = 2
SETTING_RESETS = {ADDR_CTRL: 0x1, ADDR_STEP: 0x8, ADDR_START: 0x20}
CUT = ("cut at the handshake", "cut before the response", "response withdrawn", "dropped before the ready",
       "dropped after the ready", "dropped after the handshake")
NOT_ACTED = ("cut at the handshake", "dropped before the ready", "dropped after the ready")


def reset_scenarios():
    scenarios = [(kind, offset, "synchronized", 0) for kind in ("core", "axi", "both") for offset in range(-4, 8)]
    scenarios += [(kind, offset, "synchronized", HELD_READY) for kind in ("axi", "both") for offset in range(2, 8)]
    scenarios += [(kind, offset, "pin", 0) for offset in range(8) for kind in ("axi", "both")]
    return scenarios


def slave_reset_edge(first):
    # core edge at which the slave takes a pin reset that falls on line `first`
    return first + 5 if first % 2 else first + 6


def allowed_edge(kind, first):
    # first axi edge at which the slave may raise a ready after the resets that fall on line `first`
    edges = []
    if kind in ("core", "both"):
        release = first + CORE_RESET_MIN + 1
        edges.append(release + 5 + (release + 5) % 2)
    if kind in ("axi", "both"):
        release = first + AXI_RESET_MIN + 1
        edges.append(release + release % 2 + 4)
    return max(edges)


def transfer_outcome(kind, first, start, master="synchronized", ready_delay=0):
    # what the interface's rules give for a transfer whose valids rise in cycle `start`
    ready = start + 2
    handshake = start + 4
    if kind in ("core", "both") and first + 3 <= ready:
        return "waits"
    if kind == "core":
        return "completes"
    if master == "pin":
        if first < ready:
            return "dropped before the ready"
        if first < handshake:
            return "dropped after the ready"
        return "dropped after the handshake"
    slave_reset = slave_reset_edge(first)
    if slave_reset <= ready:
        return "waits"
    if slave_reset == handshake:
        return "cut at the handshake"
    if slave_reset == handshake + 2:
        return "cut before the response"
    if slave_reset < handshake + 4 + 2 * ready_delay:
        return "response withdrawn"
    return "completes"


def setting_value(case, address):
    if address == ADDR_CTRL:
        return int(case.rng.integers(0, 4))
    if address == ADDR_STEP:
        return int(case.rng.integers(3, 8))
    return int(case.rng.integers(2, 17))


def tap_value(case):
    return int(case.rng.integers(-24000, 24000))


def transfer_resets(name, taps, seed, cut_write):
    pitch = 64
    scenarios = reset_scenarios()
    case = Case(name, 60 + pitch * len(scenarios) + 40, taps, seed)
    source = Source(case.rng)
    case.stream(source, 30, case.cycles - 20)
    case.write(FIRST_ACCESS, ADDR_START, 4)

    # a setting away from its reset value, the transfer that the resets meet, then a write and a
    # read from the first allowed edge and the setting read back
    plans = []
    for number, (kind, offset, master, ready_delay) in enumerate(scenarios):
        base = 60 + pitch * number
        setting = (ADDR_CTRL, ADDR_STEP, ADDR_START)[number % 3]
        value = setting_value(case, setting)
        case.write(base, setting, value)

        start = base + 12
        index = int(case.rng.integers(0, case.tap_count))
        address = case.tap_address(index)
        options = dict(ready_delay=ready_delay, drop_at_pin=master == "pin")
        if cut_write:
            transfer = case.write(start, address, tap_value(case), **options)
        else:
            transfer = case.read(start, address, **options)
        first = start + offset
        if kind in ("core", "both"):
            case.reset_core(first, CORE_RESET_MIN)
        if kind in ("axi", "both"):
            case.reset_axi(first, AXI_RESET_MIN)

        outcome = transfer_outcome(kind, first, start, master, ready_delay)
        allowed = allowed_edge(kind, first)
        after = allowed - 2
        if outcome == "waits":
            after = allowed + 8
        if cut_write:
            accesses = [case.read(after, address), case.write(after + 10, address, tap_value(case))]
        else:
            accesses = [case.write(after, address, tap_value(case)), case.read(after + 10, address)]
        accesses.append(case.read(after + 20, setting))
        plans.append(dict(kind=kind, offset=offset, master=master, ready_delay=ready_delay, first=first,
                          setting=setting, value=value, index=index, transfer=transfer, outcome=outcome,
                          allowed=allowed, accesses=accesses))
    case.simulate()

    trace = case.trace
    reset_taps = acc_reset_values(taps)
    for plan in plans:
        transfer = plan["transfer"]
        outcome = plan["outcome"]
        allowed = plan["allowed"]
        label = f"{plan['kind']} reset at {plan['offset']:+d}, master {plan['master']}, ready delay " \
                f"{plan['ready_delay']}"
        case.check(allowed == first_allowed_edge(case, plan["first"] + CORE_RESET_MIN),
                   f"{label}: first allowed edge {allowed} disagrees with the model")

        handshake = transfer.start + 4
        if outcome == "waits":
            case.check(transfer.handshake == allowed + 2, f"{label}: transfer not served at the first allowed edge")
            handshake = transfer.handshake
        elif outcome in ("dropped before the ready", "dropped after the ready"):
            case.check(transfer.handshake is None, f"{label}: handshake after the master's reset")
        else:
            case.check(transfer.handshake == handshake, f"{label}: handshake at {transfer.handshake}")
        case.check(transfer.abandoned == (outcome in CUT), f"{label}: transfer {outcome} but abandoned is "
                   f"{transfer.abandoned}")
        if not transfer.abandoned:
            case.check(transfer.resp == OKAY, f"{label}: response {transfer.resp}")

        acted = cut_write and outcome not in NOT_ACTED
        first_access, _, setting_read = plan["accesses"]
        writes = [cycle for cycle in range(transfer.start, first_access.start) if trace["tap_write"][cycle] >= 0]
        case.check(writes == ([handshake] if acted else []), f"{label}: tap writes act at {writes}")
        if acted:
            case.check(trace["tap_write"][handshake] == plan["index"], f"{label}: tap write on the wrong tap")

        if outcome != "waits":
            case.check(first_access.handshake == allowed + 2, f"{label}: first access after the reset at "
                       f"{first_access.handshake}, first allowed edge {allowed}")
        case.check(all(access.resp == OKAY and not access.abandoned for access in plan["accesses"]),
                   f"{label}: access after the reset fails")
        kept = plan["value"] if plan["kind"] == "core" else SETTING_RESETS[plan["setting"]]
        case.check(setting_read.rdata == kept, f"{label}: setting read {setting_read.rdata}, expected {kept}")
        if cut_write and plan["kind"] != "axi" and outcome != "waits":
            wanted = int(reset_taps[plan["index"]]) & 0xFFFF_FFFF
            case.check(first_access.rdata == wanted, f"{label}: tap not at its reset value")

    counts = {}
    for plan in plans:
        counts[plan["outcome"]] = counts.get(plan["outcome"], 0) + 1
    case.note(f"{len(plans)} scenarios: " + ", ".join(f"{outcome} {count}" for outcome, count in counts.items()))
    case.plans = plans
    return case


def list_scenarios(case):
    for number, plan in enumerate(case.plans):
        transfer = plan["transfer"]
        print(f"  {number:2d} {plan['kind']:4s} {plan['offset']:+d} {plan['master']:12s} delay {plan['ready_delay']} "
              f"transaction {case.transactions.index(transfer):3d} start {transfer.start:4d} "
              f"reset line {plan['first']:4d} first allowed edge {plan['allowed']:4d} {plan['outcome']}")


def case_reset_write(taps):
    return transfer_resets("reset_write", taps, 111, True)


def case_reset_read(taps):
    return transfer_resets("reset_read", taps, 112, False)


def case_regs(taps):
    case = Case("regs", 1100, taps, 110)
    count = case.tap_count
    start = FIRST_ACCESS
    plan = []

    def access(write, address, data=0):
        nonlocal start
        plan.append(case.write(start, address, data) if write else case.read(start, address))
        start += 10

    access(False, ADDR_ID)
    access(True, ADDR_ID, 0x1234_5678)
    access(False, ADDR_ID)
    for address in (0x14, 0x20, 0x3C, ADDR_TAP + 4 * count, 0xFC):
        access(True, address, 0xFFFF_FFFF)
        access(False, address)
    for data in (0x7, 0xFFFF_FFF8, 0x2):
        access(True, ADDR_CTRL, data)
        access(False, ADDR_CTRL)
    access(True, ADDR_CTRL + 2, 0x5)
    access(False, ADDR_CTRL + 1)
    for data in (0xF, 0xFFFF_FFF3, 0x0):
        access(True, ADDR_STEP, data)
        access(False, ADDR_STEP)
    for data in (1, 63, 0, 64, 0x100, 0x8000_0001, 17):
        access(True, ADDR_START, data)
        access(False, ADDR_START)
    access(False, ADDR_STATUS)
    access(True, ADDR_STATUS, 0x3)
    access(False, ADDR_STATUS)
    values = [int(v) for v in case.rng.integers(-(1 << 17), 1 << 17, size=count)]
    values[0] = (1 << 17) - 1
    values[1] = -(1 << 17)
    values[2] = 0x7FFC_0005
    for index, value in enumerate(values):
        access(True, case.tap_address(index) + index % 4, value)
    for index in range(count):
        access(False, case.tap_address(index))
    access(True, ADDR_CTRL, 0x1)
    access(True, ADDR_STEP, 0x8)
    access(True, ADDR_START, 0x20)
    case.check(start < case.cycles - 20, "regs case too short")
    case.simulate()

    errors = {transaction.address: transaction.resp for transaction in plan
              if transaction.resp != OKAY}
    case.check(errors.get(0x14) == DECERR and errors.get(ADDR_ID) == SLVERR, "error responses")
    tap_reads = [transaction.rdata for transaction in plan[-3 - count:-3]]
    expected = []
    for value in values:
        value &= 0x3FFFF
        expected.append((value - (1 << 18) if value >> 17 else value) & 0xFFFF_FFFF)
    case.check(tap_reads == expected, "tap read back")
    case.note(f"{len(plan)} accesses, {len(errors)} distinct error addresses")
    return case


CASES = [case_workload, case_shaped, case_saturation, case_gaps_s1, case_gaps_s63, case_settings,
         case_core_reset, case_axi_reset, case_reset_min, case_reset_write, case_reset_read, case_regs]


def main():
    parser = argparse.ArgumentParser(description="write the bench's test cases from the model")
    parser.add_argument("--taps", type=int, default=3)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--list", action="store_true", help="print the scenarios of the transfer-reset cases")
    arguments = parser.parse_args()

    total = 0
    for make in CASES:
        name = make.__name__[len("case_"):]
        if arguments.only and name not in arguments.only:
            continue
        case = make(arguments.taps)
        case.save(arguments.out)
        total += case.cycles
        print(f"{case.name}: {case.cycles} cycles, {len(case.transactions)} transactions")
        for text in case.notes:
            print(f"  {text}")
        if arguments.list and hasattr(case, "plans"):
            list_scenarios(case)
    print(f"total {total} cycles")


if __name__ == "__main__":
    main()
