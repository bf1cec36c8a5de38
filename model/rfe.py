from dataclasses import dataclass, field

from . import equalizer, transform
from .arith import signed
from .equalizer import Record
from .ingest import Ingest

LINES = 4
TONES = 2048

ID_VALUE = 0x52464501
CE_LEN_RESET = 320
FILL_VALUE_RESET = 0x20000000
LINE_CFG_MASK = 0x7F1F3FF3

GLOBAL_REGISTERS = {0x00: "ID", 0x04: "CE_LEN", 0x08: "FILL_VALUE",
                    0x0C: "STATUS", 0x10: "SYMBOLS"}
LINE_REGISTERS = {0x00: "LINE_CFG", 0x04: "SYNC_START", 0x08: "LINE_STATUS",
                  0x0C: "OVERRUN_COUNT", 0x10: "PARITY_COUNT",
                  0x14: "COUNTERS", 0x18: "LINE_CTRL"}
READ_ONLY = {"ID", "STATUS", "SYMBOLS", "OVERRUN_COUNT", "PARITY_COUNT",
             "COUNTERS"}

LINE_BASE = 0x0100
LINE_STRIDE = 0x40
PROBE_BASE = 0x1000
PROBE_STRIDE = 0x20
COEFFICIENT_BASE = 0x8000
COEFFICIENT_STRIDE = 0x2000


def decode(addr):
    if addr < 0x40:
        name = GLOBAL_REGISTERS.get(addr)
        return ("global", None, name) if name else None
    if LINE_BASE <= addr < LINE_BASE + LINES * LINE_STRIDE:
        line, offset = divmod(addr - LINE_BASE, LINE_STRIDE)
        name = LINE_REGISTERS.get(offset)
        return ("line", line, name) if name else None
    if PROBE_BASE <= addr < PROBE_BASE + LINES * PROBE_STRIDE:
        line, offset = divmod(addr - PROBE_BASE, PROBE_STRIDE)
        return ("probe", line, offset // 4)
    if COEFFICIENT_BASE <= addr <= 0xFFFF:
        line, offset = divmod(addr - COEFFICIENT_BASE, COEFFICIENT_STRIDE)
        return ("coefficient", line, offset // 4)
    return None


def probe_value(code):
    return {1: 1, 3: -1}.get(code, 0)


def coefficient_word(value):
    i, q = value
    return (i & 0xFFFF) << 16 | (q & 0xFFFF)


def coefficient_value(word):
    return signed(word >> 16, 16), signed(word, 16)


def process(line, samples, record, coefficients):
    result = transform.fft(samples)
    split_beats = transform.split(result.bank, result.shifts[6])
    beats, updates = equalizer.run(line, split_beats, result.exponent,
                                   record, coefficients)
    return result, beats, updates


@dataclass
class LineSymbol:
    line: int
    state: str
    base: int
    record: Record
    sync_symbol: bool
    samples: list
    result: object = None
    beats: list = field(default_factory=list)
    updates: dict = field(default_factory=dict)
    parity_words: list = field(default_factory=list)


class LineState:
    def __init__(self):
        self.ingest = Ingest()
        self.cfg = 0
        self.sync_start = 0
        self.sync_start_armed = False
        self.overrun = False
        self.parity = False
        self.overrun_count = 0
        self.parity_count = 0
        self.frame = 0
        self.symbol = 0
        self.sync_count = 0
        self.sf_seen = False
        self.probe = [0] * 8
        self.coefficients = [None] * TONES
        self.drops = 0

    @property
    def enable(self):
        return bool(self.cfg & 1)

    @property
    def err_en(self):
        return bool(self.cfg >> 1 & 1)

    @property
    def mu(self):
        return self.cfg >> 4 & 0xF

    @property
    def sync_pos(self):
        return self.cfg >> 8 & 0x3F

    @property
    def ref_exp(self):
        return self.cfg >> 16 & 0x1F

    @property
    def probe_len(self):
        return self.cfg >> 24 & 0x7F or 128

    def probe_element(self, index):
        return probe_value(self.probe[index // 16] >> (2 * (index % 16)) & 3)

    def status_word(self):
        return int(self.overrun) | int(self.parity) << 1 | int(self.sf_seen) << 2

    def counters_word(self):
        return self.frame | self.symbol << 8 | self.sync_count << 16


class Rfe:
    def __init__(self):
        self.runs = []
        self.reset()

    def reset(self):
        self.ce_len = CE_LEN_RESET
        self.fill_value = FILL_VALUE_RESET
        self.symbols_done = 0
        self.lines = [LineState() for _ in range(LINES)]

    # samples and strobes

    def sample(self, line, value, sym=False, tdd=False, sf=False):
        state = self.lines[line]
        completed = []
        for event in state.ingest.push(value, sym, tdd, sf, self.ce_len):
            if event[0] == "start":
                self.start_symbol(state, event[1], event[2])
            elif event[0] == "done":
                completed.append(self.complete_symbol(line, event[1]))
        return completed

    def symbol(self, line, samples, tdd=False, sf=False):
        completed = self.sample(line, samples[0], True, tdd, sf)
        for value in samples[1:]:
            completed += self.sample(line, value)
        return completed

    def drop_next(self, line):
        self.lines[line].drops += 1

    def start_symbol(self, state, tdd, sf):
        if sf:
            state.frame = 0
            state.symbol = 0
            state.sf_seen = True
            if state.sync_start_armed:
                state.sync_count = state.sync_start
                state.sync_start_armed = False
        elif tdd:
            state.frame = (state.frame + 1) & 0xFF
            state.symbol = 0
        else:
            state.symbol = (state.symbol + 1) & 0x3F

    def complete_symbol(self, line, symbol):
        state = self.lines[line]

        # line-symbol record
        sync_symbol = (state.sf_seen and state.frame == 0
                       and state.symbol == state.sync_pos)
        record = Record(enable=state.enable,
                        sync=sync_symbol and state.err_en,
                        probe=state.probe_element(state.sync_count),
                        mu=state.mu,
                        ref_exp=state.ref_exp,
                        base=symbol.base)
        done = LineSymbol(line, "done", symbol.base, record, sync_symbol,
                          symbol.samples)

        # a drop mark is spent even on a disabled line, which never overruns
        dropped = state.drops > 0
        if dropped:
            state.drops -= 1

        if not record.enable:
            done.state = "disabled"
        elif dropped:
            done.state = "dropped"
            state.overrun = True
            state.overrun_count = min(0xFFFF, state.overrun_count + 1)
        else:
            done.result, done.beats, done.updates = process(
                line, symbol.samples, record, state.coefficients)
            done.parity_words = list(symbol.parity_words)
            if done.parity_words:
                state.parity = True
                state.parity_count = min(0xFFFF, state.parity_count
                                         + len(done.parity_words))
            self.symbols_done = (self.symbols_done + 1) & 0xFFFFFFFF

        if sync_symbol:
            state.sync_count = (state.sync_count + 1) % state.probe_len

        self.runs.append(done)
        return done

    # bus

    def write(self, addr, data, size=2):
        target = decode(addr) if size == 2 and addr % 4 == 0 else None
        if target is None:
            return "ERROR"
        kind, line, name = target
        data &= 0xFFFFFFFF

        if kind == "coefficient":
            self.lines[line].coefficients[name] = coefficient_value(data)
            return "OKAY"
        if kind == "probe":
            self.lines[line].probe[name] = data
            return "OKAY"
        if name in READ_ONLY:
            return "ERROR"

        if name == "CE_LEN":
            self.ce_len = data & 0x3FF
        elif name == "FILL_VALUE":
            self.fill_value = data
        else:
            self.write_line(self.lines[line], name, data)
        return "OKAY"

    def write_line(self, state, name, data):
        if name == "LINE_CFG":
            state.cfg = data & LINE_CFG_MASK
        elif name == "SYNC_START":
            state.sync_start = data & 0x7F
            state.sync_start_armed = True
        elif name == "LINE_STATUS":
            if data & 1:
                state.overrun = False
            if data & 2:
                state.parity = False
        elif name == "LINE_CTRL":
            if data & 1:
                self.fill(state)
            if data & 2:
                state.ingest.inject_parity()

    def fill(self, state):
        state.coefficients = [coefficient_value(self.fill_value)] * TONES

    def read(self, addr, size=2):
        target = decode(addr) if size == 2 and addr % 4 == 0 else None
        if target is None:
            return "ERROR", None
        kind, line, name = target

        if kind == "coefficient":
            value = self.lines[line].coefficients[name]
            return "OKAY", None if value is None else coefficient_word(value)
        if kind == "probe":
            return "OKAY", self.lines[line].probe[name]

        if kind == "global":
            value = {"ID": ID_VALUE, "CE_LEN": self.ce_len,
                     "FILL_VALUE": self.fill_value, "STATUS": 0,
                     "SYMBOLS": self.symbols_done}[name]
            return "OKAY", value

        state = self.lines[line]
        value = {"LINE_CFG": state.cfg, "SYNC_START": state.sync_start,
                 "LINE_STATUS": state.status_word(),
                 "OVERRUN_COUNT": state.overrun_count,
                 "PARITY_COUNT": state.parity_count,
                 "COUNTERS": state.counters_word(), "LINE_CTRL": 0}[name]
        return "OKAY", value

    # inspection

    def coefficient(self, line, tone):
        return self.lines[line].coefficients[tone]

    def counters(self, line):
        state = self.lines[line]
        return state.frame, state.symbol, state.sync_count
