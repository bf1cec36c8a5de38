import random

from model import ingest
from model.ingest import Ingest, pack_symbol, pack_word, ring_start, strip, unpack_word


def ones(v):
    return bin(v).count("1")


def test_word_packing_and_parity():
    rng = random.Random(3)
    for _ in range(500):
        samples = [rng.randint(-2048, 2047) for _ in range(3)]
        word = pack_word(*samples)
        assert word < 1 << 39
        for lane in range(3):
            field = word >> (13 * lane) & 0x1FFF
            assert field & 0xFFF == samples[lane] & 0xFFF
            assert ones(field) % 2 == 0
        assert unpack_word(word) == (samples, [True, True, True])


def test_word_packing_examples():
    assert pack_word(1, 0, 0) == 0x1001
    assert pack_word(0, 3, 0) == 3 << 13
    assert pack_word(0, 0, -1) == 0xFFF << 26
    assert pack_word(-2048, 0, 0) == 0x1800


def test_bad_parity_is_seen():
    word = pack_word(5, -7, 100) ^ (1 << 25)
    assert unpack_word(word)[1] == [True, False, True]


def test_symbol_words():
    samples = list(range(-2048, 2048))
    words = pack_symbol(samples)
    assert len(words) == 1366
    assert words[-1] == pack_word(samples[4095], 0, 0)
    assert unpack_word(words[100])[0] == samples[300:303]


def test_ring_starts():
    assert [ring_start(i) for i in range(5)] == [0, 1366, 684, 2, 1368]
    assert ingest.next_start(1366) == 684


def stream(samples, strobe_at=0, tdd=False, sf=False):
    return [(v, n == strobe_at, tdd and n == strobe_at, sf and n == strobe_at)
            for n, v in enumerate(samples)]


def test_strip_cyclic_extension():
    rng = random.Random(4)
    body = [rng.randint(-2048, 2047) for _ in range(4096)]
    for ce_len in (0, 1, 320, 1023):
        extension = [rng.randint(-2048, 2047) for _ in range(ce_len)]
        tail = [9] * 30
        assert strip(stream(extension + body + tail), ce_len) == [body]


def test_abandon_on_early_strobe():
    rng = random.Random(5)
    first = [rng.randint(-2048, 2047) for _ in range(320 + 4095)]
    second = [rng.randint(-2048, 2047) for _ in range(320 + 4096)]
    symbols = strip(stream(first) + stream(second), 320)
    assert symbols == [second[320:]]


def test_strobe_after_last_sample_is_no_abandon():
    body = [1] * (10 + 4096)
    events = []
    unit = Ingest()
    for value, sym, tdd, sf in stream(body) + stream(body):
        events += [e[0] for e in unit.push(value, sym, tdd, sf, 10)]
    assert events == ["start", "done", "start", "done"]


def test_samples_before_first_strobe_are_ignored():
    body = [2] * 4096
    assert strip([(7, False, False, False)] * 50 + stream(body, sf=True), 0) == [body]


def test_ring_start_skips_abandoned_symbols():
    unit = Ingest()
    bases = []
    short = stream([0] * 1000)
    full = stream([0] * 4096)
    for part in (full, short, full, full):
        for value, sym, tdd, sf in part:
            for event in unit.push(value, sym, tdd, sf, 0):
                if event[0] == "done":
                    bases.append(event[1].base)
    assert bases == [0, 1366, 684]


def test_parity_injection_marks_next_word():
    unit = Ingest()
    unit.inject_parity()
    done = []
    for value, sym, tdd, sf in stream([3] * (20 + 4096)):
        done += [e[1] for e in unit.push(value, sym, tdd, sf, 20) if e[0] == "done"]
    symbol = done[0]
    assert symbol.parity_words == [0]
    assert unpack_word(symbol.words[0])[1] == [False, True, True]
    assert all(all(unpack_word(w)[1]) for w in symbol.words[1:])
