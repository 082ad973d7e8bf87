import dataclasses

import numpy as np

LANES = 8
FILTERS = 4
FIFO_DEPTH = 64
DELAY_DEPTH = 64

# output and input polarization of the filters xx, xy, yx, yy
OUT_POL = np.array([0, 0, 1, 1])
IN_POL = np.array([0, 1, 0, 1])

TAP_FRAC = 10
ACC_WIDTH = 18
ACC_MIN = -(1 << (ACC_WIDTH - 1))
ACC_MAX = (1 << (ACC_WIDTH - 1)) - 1
ACC_UNITY = 64 << TAP_FRAC

RAIL_RADIUS = 9472
RING_RADII = np.array([512, 2560, 4608, 6656, 8704, 12800, 14848, 18944, 25088], dtype=np.int64)
RING_THRESHOLDS = np.array([1536, 3584, 5632, 7680, 10752, 13824, 16896, 22016], dtype=np.int64)

CTRL_RESET = 0x1
STEP_RESET = 0x8
START_RESET = 0x20

ADDR_ID = 0x00
ADDR_CTRL = 0x04
ADDR_STEP = 0x08
ADDR_START = 0x0C
ADDR_STATUS = 0x10
ADDR_TAP = 0x40

OKAY = 0
SLVERR = 2
DECERR = 3

IDLE, WRITE_READY, WRITE_WAIT, WRITE_RESPONSE, READ_READY, READ_WAIT, READ_RESPONSE = range(7)


class ProtocolError(Exception):
    pass


def rs(value, frac, width):
    value = np.asarray(value, dtype=np.int64)
    if frac > 0:
        quotient = value >> frac
        remainder = value - (quotient << frac)
        half = 1 << (frac - 1)
        round_up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
        quotient = quotient + round_up
    else:
        quotient = value
    return np.clip(quotient, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def tap_index(filter_index, tap, part, taps):
    return (filter_index * taps + tap) * 2 + part


def acc_reset_values(taps):
    acc = np.zeros(FILTERS * taps * 2, dtype=np.int64)
    centre = taps // 2
    acc[tap_index(0, centre, 0, taps)] = ACC_UNITY
    acc[tap_index(3, centre, 0, taps)] = ACC_UNITY
    return acc


def window(word, prev, taps):
    # lanes 6 and 7 of the previous word come first, so lane l, tap k sits at l - k + 2
    extended = np.concatenate([prev, word])
    index = np.arange(LANES)[:, None] - np.arange(taps)[None, :] + 2
    return extended[index]


def split_window(symbols, taps):
    # (lane, tap, comp) -> re, im of shape (lane, filter, tap) with each filter's input polarization
    by_pol = symbols.reshape(LANES, taps, 2, 2)[:, :, IN_POL, :]
    by_pol = by_pol.transpose(0, 2, 1, 3)
    return by_pol[..., 0], by_pol[..., 1]


def filter_products(tap8, symbols, taps):
    h = tap8.reshape(FILTERS, taps, 2)
    x_re, x_im = split_window(symbols, taps)
    re = h[..., 0] * x_re - h[..., 1] * x_im
    im = h[..., 0] * x_im + h[..., 1] * x_re
    return np.stack([re, im], axis=-1)


def filter_sums(products, taps):
    # (lane, filter, tap, part) -> (lane, pol, part)
    return products.reshape(LANES, 2, 2 * taps, 2).sum(axis=2)


def output_round(sums):
    return rs(sums, 4, 8)


def error_distance(squares, mode):
    if mode == 0:
        return squares - RAIL_RADIUS
    magnitude = squares.sum(axis=-1)
    ring = (magnitude[..., None] >= RING_THRESHOLDS).sum(axis=-1)
    distance = magnitude - RING_RADII[ring]
    return np.repeat(distance[..., None], 2, axis=-1)


def error_value(output, distance):
    return rs(output * distance, 12, 8)


def gradient_products(error, symbols, taps):
    x_re, x_im = split_window(symbols, taps)
    e = error[:, OUT_POL, :]
    e_re = e[..., 0][:, :, None]
    e_im = e[..., 1][:, :, None]
    re = e_re * x_re + e_im * x_im
    im = e_im * x_re - e_re * x_im
    return np.stack([re, im], axis=-1)


def gradient_round(products, valid):
    if not valid:
        return np.zeros((LANES, products[0].size), dtype=np.int64)
    return rs(products, 3, 12).reshape(LANES, -1)


def pack_word(lanes, bits):
    # lanes (8, 4) of {X.I, X.Q, Y.I, Y.Q} -> integer, X.I lowest
    mask = (1 << bits) - 1
    value = 0
    for position, component in enumerate(np.asarray(lanes, dtype=np.int64).reshape(-1)):
        value |= (int(component) & mask) << (bits * position)
    return value


def unpack_word(value, bits):
    mask = (1 << bits) - 1
    sign = 1 << (bits - 1)
    fields = [(value >> (bits * position)) & mask for position in range(LANES * 4)]
    fields = [field - (1 << bits) if field & sign else field for field in fields]
    return np.array(fields, dtype=np.int64).reshape(LANES, 4)


@dataclasses.dataclass
class Transaction:
    start: int
    write: bool
    address: int
    wdata: int = 0
    handshake: int = None
    done: int = None
    resp: int = None
    rdata: int = 0
    abandoned: bool = False
    ready_delay: int = 0
    drop_at_pin: bool = False

    def response_edge(self):
        # bready or rready rises ready_delay axi cycles after the response
        return self.handshake + 4 + 2 * self.ready_delay


class PolTracker:
    def __init__(self, taps=3):
        if taps not in (2, 3):
            raise ValueError("TAPS must be 2 or 3")
        self.taps = taps
        self.tap_count = FILTERS * taps * 2
        self.ident = 0x5054_0100 + taps
        self.cycle = 0
        self.transactions = []
        self.next_transaction = 0

        # reset synchronizers
        self.s1 = self.s2 = self.l1 = self.l2 = self.l3 = False
        self.tile_rst_n = False
        self.a1 = self.a2 = False

        # axi domain
        self.ctrl = CTRL_RESET
        self.step_shift = STEP_RESET
        self.start_level = START_RESET
        self.axi_tick = 0
        self.tap_command = 0
        self.tap_command_index = 0
        self.tap_command_data = 0
        self.clear_command = 0
        self.clear_command_mask = 0
        self.slave_state = IDLE
        self.slave_transaction = None
        self.slave_address = 0
        self.slave_resp = OKAY

        # core copies of the settings
        self.adapt_core = CTRL_RESET & 1
        self.mode_core = (CTRL_RESET >> 1) & 1
        self.hold_core = (CTRL_RESET >> 2) & 1
        self.step_core = STEP_RESET
        self.start_core = START_RESET
        self.mode_tile = self.mode_core
        self.ph_q = 0

        # feeder
        zero_word = np.zeros((LANES, 4), dtype=np.int64)
        self.in_valid_q = 0
        self.in_data_q = zero_word.copy()
        self.fill = 0
        self.wptr = 0
        self.rptr = 0
        self.started = 0
        self.rd_valid = 0
        self.word_valid = 0
        self.word = zero_word.copy()
        self.prev = np.zeros((2, 4), dtype=np.int64)
        self.fifo = np.zeros((FIFO_DEPTH, LANES, 4), dtype=np.int64)
        self.fifo_out = zero_word.copy()
        self.flags = np.zeros(2, dtype=np.int64)

        # delay line
        self.dptr = 0
        self.delay = np.zeros((DELAY_DEPTH, LANES, 4), dtype=np.int64)
        self.delay_out = zero_word.copy()
        self.dq = zero_word.copy()
        self.dprev = np.zeros((2, 4), dtype=np.int64)

        # top valid copy, stages 2 to 5
        self.top_valid = [0, 0, 0, 0]

        # accumulators and broadcast taps
        self.acc = acc_reset_values(taps)
        self.tap8 = np.zeros(self.tap_count, dtype=np.int64)

        # tiles, stages 2 to 13
        self.tile_valid = [0] * 8
        self.tin = np.zeros(self.tap_count, dtype=np.int64)
        self.sym = np.zeros((LANES, taps, 4), dtype=np.int64)
        self.products = np.zeros((LANES, FILTERS, taps, 2), dtype=np.int64)
        self.sums = np.zeros((LANES, 2, 2), dtype=np.int64)
        self.out = np.zeros((LANES, 2, 2), dtype=np.int64)
        self.squares = np.zeros((LANES, 2, 2), dtype=np.int64)
        self.y6 = np.zeros((LANES, 2, 2), dtype=np.int64)
        self.distance = np.zeros((LANES, 2, 2), dtype=np.int64)
        self.y7 = np.zeros((LANES, 2, 2), dtype=np.int64)
        self.error = np.zeros((LANES, 2, 2), dtype=np.int64)
        self.dly = np.zeros((LANES, taps, 4), dtype=np.int64)
        self.grad_products = np.zeros((LANES, FILTERS, taps, 2), dtype=np.int64)
        self.grad = np.zeros((LANES, self.tap_count), dtype=np.int64)
        self.pair = np.zeros((4, self.tap_count), dtype=np.int64)
        self.quad = np.zeros((2, self.tap_count), dtype=np.int64)
        self.sum8 = np.zeros(self.tap_count, dtype=np.int64)

        # values of the last cycle stepped, for traces
        self.last_events = np.zeros(2, dtype=np.int64)
        self.last_clear = np.zeros(2, dtype=np.int64)
        self.last_tap_write = -1

    # outputs held in the current cycle
    @property
    def out_valid(self):
        return self.top_valid[3]

    @property
    def out_data(self):
        return self.out.reshape(LANES, 4).copy()

    @property
    def core_busy(self):
        return not (self.s2 and self.l3)

    @property
    def phase(self):
        return self.ph_q ^ self.axi_tick

    def add_transactions(self, transactions):
        for transaction in transactions:
            if transaction.start % 2:
                raise ValueError(f"transaction start {transaction.start} is not an AXI edge")
        self.transactions.extend(transactions)

    # axi slave decode
    def decode(self, address):
        word_address = address & 0xFC
        if word_address == ADDR_ID:
            return "id", 0
        if word_address == ADDR_CTRL:
            return "ctrl", 0
        if word_address == ADDR_STEP:
            return "step", 0
        if word_address == ADDR_START:
            return "start", 0
        if word_address == ADDR_STATUS:
            return "status", 0
        if ADDR_TAP <= word_address < ADDR_TAP + 4 * self.tap_count:
            return "tap", (word_address - ADDR_TAP) // 4
        return None, 0

    def read_register(self, address):
        name, index = self.decode(address)
        if name == "id":
            return OKAY, self.ident
        if name == "ctrl":
            return OKAY, self.ctrl
        if name == "step":
            return OKAY, self.step_shift
        if name == "start":
            return OKAY, self.start_level
        if name == "status":
            return OKAY, int(self.flags[0]) | (int(self.flags[1]) << 1)
        if name == "tap":
            return OKAY, int(self.acc[index]) & 0xFFFF_FFFF
        return DECERR, 0

    def current_transaction(self):
        if self.next_transaction < len(self.transactions):
            return self.transactions[self.next_transaction]
        return None

    def finish_transaction(self, transaction, edge):
        transaction.done = edge
        self.next_transaction += 1
        following = self.current_transaction()
        if following is not None and following.start < edge:
            raise ProtocolError(f"transaction at {following.start} starts before the one at "
                                f"{transaction.start} completes at edge {edge}")

    def abandon(self, transaction, edge):
        transaction.abandoned = True
        transaction.resp = None
        transaction.rdata = 0
        self.finish_transaction(transaction, edge)

    def master_reset_at_pin(self, axi_rst_n):
        # a master that takes axi_rst_n at the pin drops its valids as the pin falls
        transaction = self.current_transaction()
        if (not axi_rst_n and transaction is not None and transaction.drop_at_pin
                and transaction.start <= self.cycle):
            self.abandon(transaction, self.cycle)

    def axi_edge(self, axi_rst_n):
        # returns the next axi-domain state as a dict, computed from the current cycle
        edge = self.cycle + 1
        state = dict(a1=axi_rst_n, a2=self.a1)
        slave = self.slave_state
        served = self.slave_transaction
        if served is not None and served.abandoned:
            served = None

        if not self.a2:
            # the master takes its reset at this edge as well: a transfer past its readies is
            # abandoned, and a response still waiting for its ready is withdrawn
            if served is not None:
                if slave in (WRITE_READY, READ_READY):
                    served.handshake = edge
                if slave in (WRITE_RESPONSE, READ_RESPONSE) and edge >= served.response_edge():
                    self.finish_transaction(served, edge)
                else:
                    self.abandon(served, edge)
            state.update(ctrl=CTRL_RESET, step_shift=STEP_RESET, start_level=START_RESET, axi_tick=0,
                         tap_command=0, clear_command=0, slave_state=IDLE, slave_transaction=None)
            return state

        state.update(axi_tick=self.axi_tick ^ 1, tap_command=0, clear_command=0)
        transaction = self.current_transaction()
        valid = (transaction is not None and transaction.start <= self.cycle
                 and transaction.handshake is None)

        if slave == IDLE:
            if valid and not self.core_busy:
                state.update(slave_state=WRITE_READY if transaction.write else READ_READY,
                             slave_transaction=transaction)

        elif slave in (WRITE_READY, READ_READY) and served is None:
            # valids withdrawn before the handshake: nothing is taken
            state.update(slave_state=IDLE, slave_transaction=None)

        elif slave == WRITE_READY:
            served.handshake = edge
            name, index = self.decode(served.address)
            wdata = served.wdata & 0xFFFF_FFFF
            resp = OKAY
            if name == "ctrl":
                state["ctrl"] = wdata & 0x7
            elif name == "step":
                state["step_shift"] = wdata & 0xF
            elif name == "start":
                if 1 <= wdata <= 63:
                    state["start_level"] = wdata
                else:
                    resp = SLVERR
            elif name == "status":
                state.update(clear_command=1, clear_command_mask=wdata & 0x3)
            elif name == "tap":
                state.update(tap_command=1, tap_command_index=index, tap_command_data=wdata & 0x3FFFF)
            elif name == "id":
                resp = SLVERR
            else:
                resp = DECERR
            state.update(slave_state=WRITE_WAIT, slave_resp=resp)

        elif slave == WRITE_WAIT:
            if served is not None:
                served.resp = self.slave_resp
            state["slave_state"] = WRITE_RESPONSE

        elif slave == READ_READY:
            served.handshake = edge
            state.update(slave_state=READ_WAIT, slave_address=served.address)

        elif slave == READ_WAIT:
            resp, rdata = self.read_register(self.slave_address)
            if served is not None:
                served.resp = resp
                served.rdata = rdata
            state.update(slave_state=READ_RESPONSE, slave_resp=resp)

        elif slave in (WRITE_RESPONSE, READ_RESPONSE):
            # a master in reset holds its readies high
            if served is None or edge >= served.response_edge():
                if served is not None:
                    self.finish_transaction(served, edge)
                state.update(slave_state=IDLE, slave_transaction=None)

        return state

    def step(self, in_valid, in_data, rst_n, axi_rst_n):
        # every next value is computed from the current registers, then all load at once
        taps = self.taps
        core_reset = not self.l3
        tile_reset = not self.tile_rst_n
        next_state = {}

        # reset synchronizers
        next_state.update(s1=bool(rst_n), s2=self.s1, l1=self.s2, l2=self.l1, l3=self.l2, tile_rst_n=self.l3)

        # core copies of the settings
        next_state.update(adapt_core=self.ctrl & 1, mode_core=(self.ctrl >> 1) & 1, hold_core=(self.ctrl >> 2) & 1,
                   step_core=self.step_shift, start_core=self.start_level, mode_tile=self.mode_core,
                   ph_q=self.axi_tick)

        # commands from the axi domain
        phase = self.phase
        tap_write = bool(self.tap_command and phase)
        clear_mask = self.clear_command_mask if (self.clear_command and phase) else 0
        clear = np.array([clear_mask & 1, (clear_mask >> 1) & 1], dtype=np.int64)

        # feeder decisions
        fill = self.fill
        go = bool(self.started or fill >= self.start_core)
        rd_en = go and not self.hold_core and fill != 0
        underflow = bool(self.started and not self.hold_core and fill == 0)
        overflow = bool(self.in_valid_q and fill == FIFO_DEPTH)
        wr = bool(self.in_valid_q and fill != FIFO_DEPTH)
        events = np.array([overflow, underflow], dtype=np.int64)

        # memories are read before they are written
        next_state["fifo_out"] = self.fifo[self.rptr].copy() if rd_en else self.fifo_out
        next_state["delay_out"] = self.delay[(self.dptr - 4) % DELAY_DEPTH].copy()
        if wr:
            self.fifo[self.wptr] = self.in_data_q
        self.delay[self.dptr] = self.word

        # feeder and delay line registers
        next_state["in_data_q"] = np.asarray(in_data, dtype=np.int64).reshape(LANES, 4).copy()
        next_state.update(dq=self.delay_out, dprev=self.dq[6:8].copy())
        if core_reset:
            next_state.update(in_valid_q=0, fill=0, wptr=0, rptr=0, started=0, rd_valid=0, word_valid=0,
                       word=np.zeros((LANES, 4), dtype=np.int64), prev=np.zeros((2, 4), dtype=np.int64),
                       dptr=0, top_valid=[0, 0, 0, 0], flags=np.zeros(2, dtype=np.int64))
        else:
            next_state.update(in_valid_q=int(bool(in_valid)),
                       fill=fill + int(wr) - int(rd_en),
                       wptr=(self.wptr + int(wr)) % FIFO_DEPTH,
                       rptr=(self.rptr + int(rd_en)) % FIFO_DEPTH,
                       started=int(go and not underflow),
                       rd_valid=int(rd_en),
                       word_valid=self.rd_valid,
                       dptr=(self.dptr + 1) % DELAY_DEPTH,
                       top_valid=[self.word_valid] + self.top_valid[:-1],
                       flags=events | (self.flags & (1 - clear)))
            if self.rd_valid:
                next_state.update(word=self.fifo_out, prev=self.word[6:8].copy())

        # accumulators, a tap write wins over the update
        if core_reset:
            acc = acc_reset_values(taps)
        else:
            acc = self.acc
            if self.adapt_core:
                acc = np.clip(acc - (self.sum8 >> self.step_core), ACC_MIN, ACC_MAX)
            if tap_write:
                acc = acc.copy()
                data = self.tap_command_data
                if data >> (ACC_WIDTH - 1):
                    data -= 1 << ACC_WIDTH
                acc[self.tap_command_index] = data
        next_state.update(acc=acc, tap8=rs(self.acc, TAP_FRAC, 8))

        # tiles
        valid = self.tile_valid
        if tile_reset:
            out = np.zeros((LANES, 2, 2), dtype=np.int64)
        elif valid[2]:
            out = output_round(self.sums)
        else:
            out = self.out
        next_state.update(
            tin=self.tap8,
            sym=window(self.word, self.prev, taps),
            products=filter_products(self.tin, self.sym, taps),
            sums=filter_sums(self.products, taps),
            out=out,
            squares=self.out * self.out,
            y6=self.out,
            distance=error_distance(self.squares, self.mode_tile),
            y7=self.y6,
            error=error_value(self.y7, self.distance),
            dly=window(self.dq, self.dprev, taps),
            grad_products=gradient_products(self.error, self.dly, taps),
            grad=gradient_round(self.grad_products, valid[7]),
            pair=self.grad[0::2] + self.grad[1::2],
            quad=self.pair[0::2] + self.pair[1::2],
            sum8=self.quad[0] + self.quad[1],
            tile_valid=[0] * 8 if tile_reset else [int(self.word_valid)] + valid[:-1],
        )

        # master reset at the pin, then the axi domain at even core edges only
        self.master_reset_at_pin(axi_rst_n)
        if (self.cycle + 1) % 2 == 0:
            next_state.update(self.axi_edge(bool(axi_rst_n)))

        self.last_events = events
        self.last_clear = clear
        self.last_tap_write = self.tap_command_index if tap_write else -1
        self.__dict__.update(next_state)
        self.cycle += 1

    def run(self, in_valid, in_data, rst_n, axi_rst_n, transactions=(), trace=False):
        cycles = len(in_valid)
        self.add_transactions(transactions)
        out_valid = np.zeros(cycles, dtype=np.int64)
        out_data = np.zeros((cycles, LANES, 4), dtype=np.int64)
        record = {name: [] for name in TRACE_REGISTERS + TRACE_DECISIONS} if trace else None
        for cycle in range(cycles):
            out_valid[cycle] = self.out_valid
            out_data[cycle] = self.out_data
            if trace:
                for name in TRACE_REGISTERS:
                    record[name].append(np.copy(getattr(self, name)))
            self.step(in_valid[cycle], in_data[cycle], rst_n[cycle], axi_rst_n[cycle])
            if trace:
                record["events"].append(self.last_events)
                record["clear"].append(self.last_clear)
                record["tap_write"].append(self.last_tap_write)
        if trace:
            record = {name: np.array(values) for name, values in record.items()}
        return out_valid, out_data, record


# traced per cycle, registers as held in the cycle and decisions taken in it
TRACE_REGISTERS = ("acc", "tap8", "flags", "sum8", "fill", "started", "core_busy", "l3", "tile_rst_n",
                   "phase", "axi_tick", "word_valid", "in_valid_q", "a2", "mode_core", "mode_tile",
                   "step_core", "adapt_core", "hold_core", "start_core", "ctrl", "step_shift", "start_level",
                   "sums", "tile_valid")
TRACE_DECISIONS = ("events", "clear", "tap_write")
