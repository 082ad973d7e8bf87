import fractions
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import pol_tracker_model as model
from pol_tracker_model import (ADDR_CTRL, ADDR_ID, ADDR_START, ADDR_STATUS, ADDR_STEP, ADDR_TAP, DECERR,
                               OKAY, SLVERR, PolTracker, Transaction, acc_reset_values, rs)

RESET_LINES = 16


def stimulus(cycles):
    in_valid = np.zeros(cycles, dtype=np.int64)
    in_data = np.zeros((cycles, model.LANES, 4), dtype=np.int64)
    rst_n = np.ones(cycles, dtype=np.int64)
    rst_n[:RESET_LINES] = 0
    return in_valid, in_data, rst_n, rst_n.copy()


def run(taps, stim, transactions=()):
    block = PolTracker(taps)
    out_valid, out_data, trace = block.run(*stim, transactions=list(transactions), trace=True)
    return out_valid, out_data, trace


def random_words(rng, count):
    levels = np.array([-28, -20, -12, -4, 4, 12, 20, 28])
    return levels[rng.integers(0, 8, size=(count, model.LANES, 4))] + rng.integers(-1, 2, size=(count, 8, 4))


def write(start, address, data, **master):
    return Transaction(start, True, address, data & 0xFFFF_FFFF, **master)


def read(start, address, **master):
    return Transaction(start, False, address, **master)


def test_rs_matches_definition():
    for frac in range(1, 5):
        for width in range(2, 7):
            span = 1 << (width + frac + 1)
            values = np.arange(-span, span)
            low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
            expected = [min(max(round(fractions.Fraction(int(v), 1 << frac)), low), high) for v in values]
            assert list(rs(values, frac, width)) == expected


def test_rs_reference_points():
    assert rs(65536 + 512, 10, 8) == 64
    assert rs(65536 + 1536, 10, 8) == 66
    assert rs(131071, 10, 8) == 127
    assert rs(-131072, 10, 8) == -128
    assert rs(-2056, 4, 8) == -128
    assert rs(-2057, 4, 8) == -128
    assert rs(2040, 4, 8) == 127


def test_pack_round_trip():
    rng = np.random.default_rng(1)
    for bits in (6, 8):
        lanes = rng.integers(-(1 << (bits - 1)), 1 << (bits - 1), size=(model.LANES, 4))
        assert np.array_equal(model.unpack_word(model.pack_word(lanes, bits), bits), lanes)


@pytest.mark.parametrize("taps", [2, 3])
def test_port_to_port_latency(taps):
    stim = stimulus(120)
    word = random_words(np.random.default_rng(2), 1)[0]
    stim[0][61] = 1
    stim[1][61] = word
    out_valid, out_data, _ = run(taps, stim, [write(20, ADDR_START, 1)])

    assert list(np.nonzero(out_valid)[0]) == [61 + 8]

    # with the unity centre tap, lane l shows symbol l - 1 and lane 0 the zero word before the first
    expected = np.zeros((model.LANES, 4), dtype=np.int64)
    expected[1:] = 4 * word[:-1]
    assert np.array_equal(out_data[69], expected)


@pytest.mark.parametrize("taps", [2, 3])
def test_tap_loop_is_14_cycles(taps):
    stim = stimulus(220)
    word = np.full((model.LANES, 4), 28)
    word[:, 1::2] = -28
    stim[0][60] = 1
    stim[1][60] = word
    stim[0][120:170] = 1
    stim[1][120:170] = word
    out_valid, out_data, trace = run(taps, stim, [write(20, ADDR_STEP, 0), write(32, ADDR_START, 1)])

    acc = trace["acc"]
    changes = np.nonzero(np.any(acc[1:] != acc[:-1], axis=1))[0] + 1
    first = changes[changes > 120][0]
    assert np.any(trace["tap8"][first + 1] != trace["tap8"][first])

    # words before the first change all see the same taps, so they add the same update
    increments = acc[first:first + 15] - acc[first - 1:first + 14]
    assert all(np.array_equal(increments[0], increments[step]) for step in range(14))
    assert not np.array_equal(increments[0], increments[14])

    assert out_valid[128] == 1 and not np.any(out_valid[121:128])
    later = [step for step in range(1, 30) if np.any(out_data[128 + step] != out_data[128])]
    assert later[0] == 14


def test_delayed_window_matches_feeder_window():
    rng = np.random.default_rng(3)
    stim = stimulus(700)
    cycles = np.array(sorted(rng.choice(np.arange(40, 660), size=420, replace=False)))
    stim[0][cycles] = 1
    stim[1][cycles] = random_words(rng, len(cycles))
    stim[1][stim[0] == 0] = rng.integers(-32, 32, size=(int(np.sum(stim[0] == 0)), 8, 4))
    block = PolTracker(3)
    block.add_transactions([write(20, ADDR_START, 1)])
    feeder, delayed = [], []
    for cycle in range(700):
        if block.tile_valid[0]:
            feeder.append(block.sym.copy())
        if block.tile_valid[6]:
            delayed.append(block.dly.copy())
        block.step(stim[0][cycle], stim[1][cycle], stim[2][cycle], stim[3][cycle])
    assert len(delayed) > 300
    assert all(np.array_equal(a, b) for a, b in zip(feeder, delayed))


def reference_outputs(words, word_cycles, taps, step, mode):
    # word by word with scalar arithmetic, the taps of word w are rs(acc) of the cycle before it
    # reaches word_q, and its gradient reaches the accumulators 13 cycles after that
    pairs = [(0, 0), (0, 1), (1, 0), (1, 1)]
    acc = [int(value) for value in acc_reset_values(taps)]
    history = {}
    updates = {}
    outputs = {}
    previous = [[0, 0, 0, 0]] * 8
    arrivals = dict(zip(word_cycles, words))
    for cycle in range(max(word_cycles) + 14):
        history[cycle] = list(acc)
        if cycle in arrivals:
            word = [list(map(int, lane)) for lane in arrivals[cycle]]
            extended = previous[6:8] + word
            tap8 = [int(rs(value, 10, 8)) for value in history[cycle - 1]]
            lanes = []
            gradient = [0] * (8 * taps)
            for lane in range(8):
                x = [extended[lane - k + 2] for k in range(taps)]
                sums = [[0, 0], [0, 0]]
                for f, (out_pol, in_pol) in enumerate(pairs):
                    for k in range(taps):
                        h_re, h_im = tap8[(f * taps + k) * 2], tap8[(f * taps + k) * 2 + 1]
                        x_re, x_im = x[k][2 * in_pol], x[k][2 * in_pol + 1]
                        sums[out_pol][0] += h_re * x_re - h_im * x_im
                        sums[out_pol][1] += h_re * x_im + h_im * x_re
                y = [[int(rs(value, 4, 8)) for value in pol] for pol in sums]
                lanes.append(y[0] + y[1])
                errors = []
                for y_re, y_im in y:
                    if mode == 0:
                        d_re, d_im = y_re * y_re - 9472, y_im * y_im - 9472
                    else:
                        power = y_re * y_re + y_im * y_im
                        ring = sum(power >= threshold for threshold in model.RING_THRESHOLDS)
                        d_re = d_im = power - int(model.RING_RADII[ring])
                    errors.append((int(rs(y_re * d_re, 12, 8)), int(rs(y_im * d_im, 12, 8))))
                for f, (out_pol, in_pol) in enumerate(pairs):
                    e_re, e_im = errors[out_pol]
                    for k in range(taps):
                        x_re, x_im = x[k][2 * in_pol], x[k][2 * in_pol + 1]
                        gradient[(f * taps + k) * 2] += int(rs(e_re * x_re + e_im * x_im, 3, 12))
                        gradient[(f * taps + k) * 2 + 1] += int(rs(e_im * x_re - e_re * x_im, 3, 12))
            outputs[cycle + 4] = lanes
            updates[cycle + 12] = gradient
            previous = word
        if cycle in updates:
            acc = [min(max(a - (g >> step), model.ACC_MIN), model.ACC_MAX) for a, g in zip(acc, updates[cycle])]
    return outputs


@pytest.mark.parametrize("taps, mode, step", [(3, 0, 3), (3, 1, 1), (2, 0, 0), (2, 1, 4)])
def test_matches_word_level_reference(taps, mode, step):
    rng = np.random.default_rng(10 * taps + mode)
    stim = stimulus(600)
    cycles = np.sort(rng.choice(np.arange(80, 560), size=360, replace=False))
    stim[0][cycles] = 1
    stim[1][:] = rng.integers(-32, 32, size=(600, 8, 4))
    transactions = [write(20, ADDR_START, 1), write(32, ADDR_STEP, step), write(44, ADDR_CTRL, 1 | mode << 1)]
    out_valid, out_data, trace = run(taps, stim, transactions)

    word_cycles = list(np.nonzero(trace["word_valid"])[0])
    assert len(word_cycles) == len(cycles)
    expected = reference_outputs(stim[1][cycles], word_cycles, taps, step, mode)
    assert [c for c in range(600) if out_valid[c]] == [c for c in sorted(expected) if c < 600]
    for cycle, lanes in expected.items():
        if cycle < 600:
            assert np.array_equal(out_data[cycle], np.array(lanes)), cycle


def test_underflow_flag_rule():
    stim = stimulus(200)
    stim[0][61] = 1
    stim[0][121] = 1
    _, _, trace = run(3, stim, [write(20, ADDR_START, 1)])
    underflow = trace["flags"][:, 1]
    assert underflow[64] == 0 and underflow[65] == 1
    assert np.all(underflow[65:] == 1)
    assert list(np.nonzero(trace["events"][:, 1])[0]) == [64, 124]


def test_single_word_below_start_level_never_underflows():
    stim = stimulus(200)
    stim[0][61] = 1
    out_valid, _, trace = run(3, stim, [write(20, ADDR_START, 2)])
    assert not np.any(trace["events"])
    assert not np.any(out_valid)
    assert trace["fill"][-1] == 1


def test_overflow_flag_rule_and_clear():
    stim = stimulus(400)
    stim[0][60:130] = 1
    stim[1][60:130] = random_words(np.random.default_rng(4), 70)
    transactions = [write(20, ADDR_CTRL, 0x5), write(200, ADDR_CTRL, 0x1), write(300, ADDR_STATUS, 0x1),
                    read(320, ADDR_STATUS)]
    out_valid, _, trace = run(3, stim, transactions)

    overflow = trace["events"][:, 0]
    assert list(np.nonzero(overflow)[0]) == list(range(125, 131))
    assert trace["flags"][125, 0] == 0 and np.all(trace["flags"][126:305, 0] == 1)
    assert trace["flags"][305, 0] == 0
    assert int(out_valid.sum()) == 64
    assert transactions[-1].rdata == 0x2


def test_tap_write_wins_over_update():
    rng = np.random.default_rng(5)
    stim = stimulus(300)
    stim[0][40:280] = 1
    stim[1][40:280] = random_words(rng, 240)
    _, _, reference = run(3, stim, [write(20, ADDR_STEP, 2)])
    index = 7
    act = next(c for c in range(120, 260, 2) if reference["sum8"][c][index] != 0)

    value = -12345
    _, _, trace = run(3, stim, [write(20, ADDR_STEP, 2), write(act - 4, ADDR_TAP + 4 * index, value)])
    assert trace["tap_write"][act] == index
    assert trace["sum8"][act][index] != 0
    assert trace["acc"][act + 1][index] == value
    others = np.arange(24) != index
    update = trace["acc"][act] - (trace["sum8"][act] >> 2)
    assert np.array_equal(trace["acc"][act + 1][others], update[others])


def test_set_wins_over_clear():
    stim = stimulus(200)
    stim[0][41] = 1
    stim[0][61] = 1
    transactions = [write(20, ADDR_START, 1), write(60, ADDR_STATUS, 0x2), read(100, ADDR_STATUS)]
    _, _, trace = run(3, stim, transactions)
    assert trace["clear"][64][1] == 1 and trace["events"][64][1] == 1
    assert np.all(trace["flags"][45:100, 1] == 1)
    assert transactions[-1].rdata == 0x2

    # the same clear one axi cycle earlier clears, and the event sets the flag again
    transactions = [write(20, ADDR_START, 1), write(58, ADDR_STATUS, 0x2)]
    _, _, trace = run(3, stim, transactions)
    assert list(trace["flags"][62:66, 1]) == [1, 0, 0, 1]


def test_axi_timing_and_responses():
    transactions = [
        write(20, ADDR_START, 5), write(40, ADDR_CTRL, 0x3), write(60, ADDR_TAP + 12, 0x3FFFF),
        read(80, ADDR_TAP + 12), read(100, ADDR_ID), write(120, ADDR_ID, 1), write(140, ADDR_START, 64),
        write(160, ADDR_START, 0), read(180, ADDR_START), write(200, 0xA0, 1), read(220, 0xA1),
        read(240, ADDR_CTRL + 3), write(260, ADDR_STEP, 0xFFFF_FFF5), read(280, ADDR_STEP),
    ]
    _, _, trace = run(3, stimulus(320), transactions)
    assert [t.handshake for t in transactions] == [t.start + 4 for t in transactions]
    assert [t.done for t in transactions] == [t.start + 8 for t in transactions]
    assert trace["start_core"][24] == 0x20 and trace["start_core"][25] == 5
    assert trace["mode_core"][45] == 1 and trace["mode_tile"][45] == 0 and trace["mode_tile"][46] == 1
    assert trace["acc"][64][3] == 0 and trace["acc"][65][3] == -1
    assert transactions[3].rdata == 0xFFFF_FFFF
    assert transactions[4].rdata == 0x5054_0103
    responses = [t.resp for t in transactions]
    assert responses == [OKAY, OKAY, OKAY, OKAY, OKAY, SLVERR, SLVERR, SLVERR, OKAY, DECERR, DECERR, OKAY,
                         OKAY, OKAY]
    assert transactions[8].rdata == 5 and transactions[10].rdata == 0
    assert transactions[11].rdata == 0x3 and transactions[13].rdata == 0x5


def test_tap_read_sees_accumulator_after_handshake():
    rng = np.random.default_rng(6)
    stim = stimulus(300)
    stim[0][40:280] = 1
    stim[1][40:280] = random_words(rng, 240)
    transactions = [write(20, ADDR_STEP, 1)] + [read(100 + 12 * n, ADDR_TAP + 4 * n) for n in range(12)]
    _, _, trace = run(3, stim, transactions)
    for number, transaction in enumerate(transactions[1:]):
        value = int(trace["acc"][transaction.handshake + 1][number])
        assert transaction.rdata == value & 0xFFFF_FFFF


def test_core_reset_latency():
    rng = np.random.default_rng(7)
    stim = stimulus(220)
    stim[0][40:200] = 1
    stim[1][40:200] = random_words(rng, 160)
    stim[2][100:110] = 0
    _, out_data, trace = run(3, stim)
    reset = acc_reset_values(3)

    # rst_n low first sampled at edge 101
    assert trace["core_busy"][101] == 0 and trace["core_busy"][102] == 1
    assert trace["l3"][104] == 1 and trace["l3"][105] == 0
    assert not np.array_equal(trace["acc"][105], reset) and np.array_equal(trace["acc"][106], reset)
    assert np.any(out_data[106] != 0) and not np.any(out_data[107])
    assert trace["l3"][114] == 0 and trace["l3"][115] == 1 and trace["core_busy"][115] == 0
    assert np.array_equal(trace["acc"][115], reset) and np.array_equal(trace["acc"][116], reset)


@pytest.mark.parametrize("first", [100, 101])
def test_access_waits_for_core_reset(first):
    stim = stimulus(220)
    stim[2][first:first + 10] = 0
    transaction = write(first + 4 - first % 2, ADDR_TAP, 777)
    _, _, trace = run(3, stim, [transaction])
    allowed = next(edge for edge in range(transaction.start + 2, 220, 2) if not trace["core_busy"][edge - 1])
    assert transaction.handshake == allowed + 2
    assert trace["core_busy"][allowed - 3] == 1 and trace["core_busy"][allowed - 1] == 0
    assert trace["acc"][transaction.handshake + 1][0] == 777


def test_axi_reset_restores_registers_and_drops_no_command():
    stim = stimulus(260)
    stim[3][101:110] = 0
    transactions = [write(20, ADDR_STEP, 3), write(40, ADDR_CTRL, 0x0), write(60, ADDR_TAP, 1000),
                    write(80, ADDR_TAP + 4, 2000), read(104, ADDR_TAP + 4), read(150, ADDR_STEP),
                    read(170, ADDR_CTRL), read(190, ADDR_TAP)]
    _, _, trace = run(3, stim, transactions)
    assert trace["a2"][103] == 1 and trace["a2"][104] == 0
    assert list(np.nonzero(trace["tap_write"] >= 0)[0]) == [64, 84]
    assert transactions[4].rdata == 2000 and transactions[4].handshake == 118
    assert transactions[5].rdata == 8 and transactions[6].rdata == 1
    assert transactions[7].rdata == 1000


@pytest.mark.parametrize("offset, outcome", [(-4, "waits"), (-3, "waits"), (-2, "at handshake"),
                                             (-1, "at handshake"), (0, "before response"),
                                             (1, "before response"), (2, "completes"), (3, "completes")])
def test_axi_reset_in_a_tap_write(offset, outcome):
    stim = stimulus(200)
    start = 100
    stim[3][start + offset:start + offset + 8] = 0
    transfer = write(start, ADDR_TAP, 777)
    check = read(150, ADDR_TAP)
    _, _, trace = run(3, stim, [transfer, check])
    acted = list(np.nonzero(trace["tap_write"] >= 0)[0])

    if outcome == "waits":
        assert not transfer.abandoned and transfer.resp == OKAY
        assert transfer.handshake > start + 4 and acted == [transfer.handshake]
    elif outcome == "at handshake":
        assert transfer.abandoned and transfer.resp is None
        assert transfer.handshake == start + 4 and transfer.done == start + 4 and acted == []
    elif outcome == "before response":
        assert transfer.abandoned and transfer.resp is None
        assert transfer.handshake == start + 4 and transfer.done == start + 6 and acted == [start + 4]
    else:
        assert not transfer.abandoned and transfer.resp == OKAY
        assert transfer.done == start + 8 and acted == [start + 4]
    assert check.resp == OKAY and check.rdata == (0 if outcome == "at handshake" else 777)


@pytest.mark.parametrize("offset", [-2, -1, 0, 1])
def test_axi_reset_cuts_a_read(offset):
    stim = stimulus(200)
    stim[3][100 + offset:108 + offset] = 0
    cut = read(100, ADDR_TAP + 4 * 2)
    transactions = [write(20, ADDR_STEP, 3), cut, read(130, ADDR_TAP + 4 * 2), read(140, ADDR_STEP)]
    run(3, stim, transactions)
    assert cut.abandoned and cut.resp is None and cut.handshake == 104
    assert transactions[2].rdata == 65536 and transactions[3].rdata == 8


@pytest.mark.parametrize("offset, taken", [(2, False), (4, False), (6, True)])
def test_axi_reset_withdraws_a_waiting_response(offset, taken):
    stim = stimulus(200)
    stim[3][100 + offset:108 + offset] = 0
    transfer = write(100, ADDR_TAP, 555, ready_delay=2)
    _, _, trace = run(3, stim, [transfer, read(150, ADDR_TAP)])
    assert transfer.handshake == 104 and list(np.nonzero(trace["tap_write"] >= 0)[0]) == [104]
    assert transfer.abandoned != taken
    assert transfer.done == (112 if taken else gen_cases.slave_reset_edge(100 + offset))


@pytest.mark.parametrize("offset, handshake", [(0, None), (1, None), (2, None), (3, None), (4, 104), (7, 104)])
def test_master_reset_at_the_pin(offset, handshake):
    stim = stimulus(200)
    stim[3][100 + offset:108 + offset] = 0
    transfer = write(100, ADDR_TAP, 999, drop_at_pin=True)
    check = read(150, ADDR_TAP)
    _, _, trace = run(3, stim, [transfer, check])
    assert transfer.abandoned and transfer.done == 100 + offset and transfer.handshake == handshake
    acted = list(np.nonzero(trace["tap_write"] >= 0)[0])
    assert acted == ([] if handshake is None else [104])
    assert check.rdata == (0 if handshake is None else 999)


def test_next_access_after_a_cut_transfer_is_served():
    stim = stimulus(200)
    stim[3][100:108] = 0
    cut = write(100, ADDR_TAP, 5)
    following = write(106, ADDR_TAP + 4, 6)
    _, _, trace = run(3, stim, [cut, following])
    assert cut.abandoned and cut.done == 106
    allowed = next(edge for edge in range(108, 200, 2) if trace["a2"][edge - 1])
    assert following.handshake == allowed + 2 and following.resp == OKAY
    assert trace["acc"][following.handshake + 1][1] == 6


@pytest.mark.parametrize("kind, master, ready_delay", sorted({scenario[::2] + scenario[3:]
                                                             for scenario in gen_cases.reset_scenarios()}))
def test_transfer_outcome_rule_matches_the_model(kind, master, ready_delay):
    offsets = [scenario[1] for scenario in gen_cases.reset_scenarios()
               if (scenario[0], scenario[2], scenario[3]) == (kind, master, ready_delay)]
    for offset in offsets:
        stim = stimulus(160)
        start = 80
        first = start + offset
        if kind != "axi":
            stim[2][first:first + gen_cases.CORE_RESET_MIN] = 0
        if kind != "core":
            stim[3][first:first + gen_cases.AXI_RESET_MIN] = 0
        transfer = write(start, ADDR_TAP, 321, ready_delay=ready_delay, drop_at_pin=master == "pin")
        _, _, trace = run(3, stim, [transfer])
        outcome = gen_cases.transfer_outcome(kind, first, start, master, ready_delay)
        label = (kind, offset, master, ready_delay, outcome)
        assert transfer.abandoned == (outcome in gen_cases.CUT), label
        assert (transfer.handshake is not None and transfer.handshake > start + 4) == (outcome == "waits"), label
        acted = list(np.nonzero(trace["tap_write"] >= 0)[0])
        assert (acted != []) == (outcome not in gen_cases.NOT_ACTED), label

        allowed = gen_cases.allowed_edge(kind, first)
        busy = trace["core_busy"][allowed - 3:allowed]
        out_of_reset = trace["a2"][allowed - 3:allowed]
        assert not busy[-1] and out_of_reset[-1] and (busy[0] or not out_of_reset[0]), label


def test_two_tap_block_registers():
    transactions = [read(20, ADDR_ID), read(40, ADDR_TAP + 4 * 15), read(60, ADDR_TAP + 4 * 16)]
    _, _, trace = run(2, stimulus(100), transactions)
    assert transactions[0].rdata == 0x5054_0102
    assert transactions[1].resp == OKAY and transactions[2].resp == DECERR
    assert trace["acc"].shape[1] == 16
    assert list(np.nonzero(trace["acc"][50])[0]) == [2, 14]
