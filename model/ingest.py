from dataclasses import dataclass, field

from .arith import parity, signed

SYMBOL_SAMPLES = 4096
SYMBOL_WORDS = 1366
RING_WORDS = 2048


def pack_lane(sample):
    value = sample & 0xFFF
    return parity(value) << 12 | value


def pack_word(s0, s1=0, s2=0):
    return pack_lane(s0) | pack_lane(s1) << 13 | pack_lane(s2) << 26


def unpack_word(word):
    samples = []
    ok = []
    for lane in range(3):
        field_bits = word >> (13 * lane) & 0x1FFF
        samples.append(signed(field_bits, 12))
        ok.append(parity(field_bits) == 0)
    return samples, ok


def pack_symbol(samples):
    words = []
    for n in range(0, SYMBOL_SAMPLES, 3):
        words.append(pack_word(*samples[n:n + 3]))
    return words


def ring_start(index):
    return SYMBOL_WORDS * index % RING_WORDS


def next_start(base):
    return (base + SYMBOL_WORDS) % RING_WORDS


@dataclass
class Symbol:
    samples: list
    base: int
    words: list
    parity_words: list = field(default_factory=list)


class Ingest:
    def __init__(self):
        self.reset()

    def reset(self):
        self.active = False
        self.count = 0
        self.ce_len = 0
        self.samples = []
        self.words = []
        self.parity_words = []
        self.base = 0
        self.inject = False

    def inject_parity(self):
        self.inject = True

    def push(self, value, sym=False, tdd=False, sf=False, ce_len=320):
        events = []
        value = signed(value, 12)

        if sym:
            if self.active:
                events.append(("abandon",))
            events.append(("start", bool(tdd), bool(sf)))
            self.active = True
            self.count = 0
            self.ce_len = ce_len
            self.samples = []
            self.words = []
            self.parity_words = []

        if not self.active:
            return events

        # CE_LEN as it stands at the symbol's frm_sym
        if self.count >= self.ce_len:
            self.samples.append(value)
            kept = len(self.samples)
            if kept % 3 == 0 or kept == SYMBOL_SAMPLES:
                self.write_word()
            if kept == SYMBOL_SAMPLES:
                events.append(("done", Symbol(self.samples, self.base,
                                              self.words, self.parity_words)))
                self.base = next_start(self.base)
                self.active = False
        self.count += 1
        return events

    def write_word(self):
        index = len(self.words)
        word = pack_word(*self.samples[3 * index:3 * index + 3])
        if self.inject:
            word ^= 1 << 12
            self.parity_words.append(index)
            self.inject = False
        self.words.append(word)


def strip(stream, ce_len):
    ingest = Ingest()
    symbols = []
    for value, sym, tdd, sf in stream:
        for event in ingest.push(value, sym, tdd, sf, ce_len):
            if event[0] == "done":
                symbols.append(event[1].samples)
    return symbols
