import pytest

from model import Rfe, signals
from model.equalizer import pattern
from model.link import lane_tones

LINE_CFG, SYNC_START, LINE_STATUS, OVERRUN_COUNT, PARITY_COUNT, COUNTERS, LINE_CTRL = \
    (0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18)


def line_reg(line, offset):
    return 0x0100 + 0x40 * line + offset


def coef_addr(line, tone):
    return 0x8000 + 0x2000 * line + 4 * tone


def cfg(enable=1, err_en=0, mu=0, sync_pos=0, ref_exp=0, probe_len=0):
    return enable | err_en << 1 | mu << 4 | sync_pos << 8 | ref_exp << 16 | probe_len << 24


def short_block():
    rfe = Rfe()
    assert rfe.write(0x04, 0) == "OKAY"
    return rfe


def strobe(rfe, line, tdd=False, sf=False):
    # a lone strobe starts a symbol that the next strobe abandons
    return rfe.sample(line, 0, True, tdd, sf)


def push(rfe, line, samples=None, tdd=False, sf=False):
    completed = rfe.symbol(line, samples or [0] * 4096, tdd, sf)
    assert len(completed) == 1
    return completed[0]


SYMBOL = signals.qam_symbol(31, 1000)


def test_reset_values():
    rfe = Rfe()
    expected = {0x00: 0x52464501, 0x04: 320, 0x08: 0x20000000, 0x0C: 0, 0x10: 0}
    for addr, value in expected.items():
        assert rfe.read(addr) == ("OKAY", value)
    for line in range(4):
        for offset in (LINE_CFG, SYNC_START, LINE_STATUS, OVERRUN_COUNT,
                       PARITY_COUNT, COUNTERS, LINE_CTRL):
            assert rfe.read(line_reg(line, offset)) == ("OKAY", 0)
        for word in range(8):
            assert rfe.read(0x1000 + 0x20 * line + 4 * word) == ("OKAY", 0)
        assert rfe.read(coef_addr(line, 0)) == ("OKAY", None)
        assert rfe.read(coef_addr(line, 2047)) == ("OKAY", None)


def test_bus_errors():
    rfe = Rfe()
    assert rfe.write(0x04, 100, size=1) == "ERROR"
    assert rfe.read(0x04, size=0) == ("ERROR", None)
    assert rfe.write(0x06, 100) == "ERROR"
    assert rfe.read(0x8002) == ("ERROR", None)
    for addr in (0x14, 0x3C, 0x40, 0x00FC, line_reg(0, 0x1C), line_reg(3, 0x3C),
                 0x0200, 0x1080, 0x7FFC):
        assert rfe.read(addr) == ("ERROR", None), hex(addr)
        assert rfe.write(addr, 1) == "ERROR", hex(addr)
    for addr in (0x00, 0x0C, 0x10, line_reg(2, OVERRUN_COUNT),
                 line_reg(2, PARITY_COUNT), line_reg(2, COUNTERS)):
        assert rfe.write(addr, 0xFFFFFFFF) == "ERROR", hex(addr)
    assert rfe.read(0x00) == ("OKAY", 0x52464501)
    assert rfe.read(0x04) == ("OKAY", 320)


def test_register_fields():
    rfe = Rfe()
    rfe.write(0x04, 0xFFFFFFFF)
    assert rfe.read(0x04) == ("OKAY", 0x3FF)
    rfe.write(0x08, 0x12345678)
    assert rfe.read(0x08) == ("OKAY", 0x12345678)
    rfe.write(line_reg(1, LINE_CFG), 0xFFFFFFFF)
    assert rfe.read(line_reg(1, LINE_CFG)) == ("OKAY", 0x7F1F3FF3)
    rfe.write(line_reg(1, SYNC_START), 0xFFFFFFFF)
    assert rfe.read(line_reg(1, SYNC_START)) == ("OKAY", 0x7F)
    assert rfe.write(line_reg(1, LINE_CTRL), 0) == "OKAY"
    assert rfe.read(line_reg(1, LINE_CTRL)) == ("OKAY", 0)
    assert rfe.write(line_reg(1, LINE_STATUS), 0xFFFFFFFF) == "OKAY"
    rfe.write(0x1000 + 0x20 * 3 + 4 * 7, 0xDEADBEEF)
    assert rfe.read(0x107C) == ("OKAY", 0xDEADBEEF)


def test_coefficients_and_fill():
    rfe = Rfe()
    assert rfe.write(coef_addr(2, 1000), 0x8000FFFF) == "OKAY"
    assert rfe.read(coef_addr(2, 1000)) == ("OKAY", 0x8000FFFF)
    assert rfe.coefficient(2, 1000) == (-32768, -1)
    assert rfe.coefficient(2, 1001) is None
    rfe.write(0x08, 0x1000E000)
    rfe.write(line_reg(3, LINE_CTRL), 1)
    assert rfe.read(coef_addr(3, 5)) == ("OKAY", 0x1000E000)
    assert rfe.coefficient(3, 2047) == (4096, -8192)
    assert rfe.coefficient(1, 0) is None

    rfe.reset()
    assert rfe.read(coef_addr(2, 1000)) == ("OKAY", None)
    assert rfe.read(coef_addr(3, 5)) == ("OKAY", None)
    assert rfe.read(0x08) == ("OKAY", 0x20000000)


def test_counters():
    rfe = short_block()
    strobe(rfe, 0)
    assert rfe.counters(0) == (0, 1, 0)
    strobe(rfe, 0, sf=True)
    assert rfe.counters(0) == (0, 0, 0)
    strobe(rfe, 0)
    strobe(rfe, 0)
    assert rfe.counters(0) == (0, 2, 0)
    strobe(rfe, 0, tdd=True)
    assert rfe.counters(0) == (1, 0, 0)
    for _ in range(70):
        strobe(rfe, 0)
    assert rfe.counters(0) == (1, 70 % 64, 0)
    for _ in range(255):
        strobe(rfe, 0, tdd=True)
    assert rfe.counters(0) == (0, 0, 0)
    strobe(rfe, 0, tdd=True, sf=True)
    assert rfe.read(line_reg(0, COUNTERS)) == ("OKAY", 0)
    strobe(rfe, 0, tdd=True)
    strobe(rfe, 0)
    assert rfe.read(line_reg(0, COUNTERS)) == ("OKAY", 1 | 1 << 8)
    assert rfe.counters(1) == (0, 0, 0)


def test_strobes_need_frame_strobe():
    rfe = short_block()
    rfe.sample(0, 0, False, True, True)
    assert rfe.read(line_reg(0, LINE_STATUS)) == ("OKAY", 0)
    strobe(rfe, 0, sf=True)
    assert rfe.read(line_reg(0, LINE_STATUS)) == ("OKAY", 4)


def test_sync_detection():
    rfe = short_block()
    rfe.write(line_reg(0, LINE_CFG), cfg(enable=0, sync_pos=2))
    assert not push(rfe, 0).sync_symbol
    assert not push(rfe, 0).sync_symbol
    assert not push(rfe, 0).sync_symbol

    # superframe seen from here on
    flags = [push(rfe, 0, sf=True).sync_symbol]
    flags += [push(rfe, 0).sync_symbol for _ in range(3)]
    flags += [push(rfe, 0, tdd=True).sync_symbol]
    flags += [push(rfe, 0).sync_symbol for _ in range(2)]
    assert flags == [False, False, True, False, False, False, False]


def test_sync_counter_and_probe_element():
    rfe = short_block()
    rfe.write(line_reg(1, LINE_CFG), cfg(enable=0, probe_len=3))
    rfe.write(line_reg(1, SYNC_START), 1)
    rfe.write(0x1020, 0b11_00_10_01_11)

    first = push(rfe, 1, sf=True)
    assert first.sync_symbol and first.record.probe == 1
    assert rfe.counters(1) == (0, 0, 2)

    # frame counter wraps without a superframe strobe
    probes = []
    for _ in range(4):
        for _ in range(255):
            strobe(rfe, 1, tdd=True)
        symbol = push(rfe, 1, tdd=True)
        assert symbol.sync_symbol
        probes.append(symbol.record.probe)
    assert probes == [0, -1, 1, 0]
    assert rfe.counters(1)[2] == 0

    rfe.write(line_reg(1, SYNC_START), 4)
    assert push(rfe, 1, sf=True).record.probe == -1
    assert rfe.counters(1)[2] == (4 + 1) % 3

    # a written start is loaded once, at the next superframe strobe only
    assert push(rfe, 1, sf=True).record.probe == 0
    assert rfe.counters(1)[2] == 0


def test_record_copies_configuration_at_last_sample():
    rfe = short_block()
    rfe.write(line_reg(0, LINE_CTRL), 1)
    samples = list(SYMBOL)
    rfe.sample(0, samples[0], sym=True)
    for value in samples[1:4000]:
        rfe.sample(0, value)
    rfe.write(line_reg(0, LINE_CFG), cfg(enable=1, mu=5, ref_exp=9))
    completed = []
    for value in samples[4000:]:
        completed += rfe.sample(0, value)
    assert completed[0].state == "done"
    assert completed[0].record.mu == 5 and completed[0].record.ref_exp == 9
    assert len(completed[0].beats) == 512


def test_disabled_line():
    rfe = short_block()
    rfe.drop_next(2)
    symbol = push(rfe, 2, SYMBOL)
    assert symbol.state == "disabled" and symbol.beats == [] and symbol.result is None
    assert rfe.read(line_reg(2, OVERRUN_COUNT)) == ("OKAY", 0)
    assert rfe.read(0x10) == ("OKAY", 0)


def test_dropped_symbol():
    rfe = short_block()
    rfe.write(line_reg(3, LINE_CFG), cfg(err_en=1, probe_len=5))
    rfe.write(0x1060, 0x55555555)
    rfe.write(line_reg(3, LINE_CTRL), 1)
    rfe.drop_next(3)
    symbol = push(rfe, 3, SYMBOL, sf=True)
    assert symbol.state == "dropped" and symbol.beats == [] and symbol.updates == {}
    assert symbol.sync_symbol
    assert rfe.counters(3)[2] == 1
    assert rfe.coefficient(3, 77) == (8192, 0)
    assert rfe.read(line_reg(3, LINE_STATUS)) == ("OKAY", 1 | 4)
    assert rfe.read(line_reg(3, OVERRUN_COUNT)) == ("OKAY", 1)
    assert rfe.read(0x10) == ("OKAY", 0)

    symbol = push(rfe, 3, SYMBOL, sf=True)
    assert symbol.state == "done" and len(symbol.beats) == 1024
    assert rfe.counters(3)[2] == 2
    assert rfe.read(0x10) == ("OKAY", 1)
    rfe.write(line_reg(3, LINE_STATUS), 1)
    assert rfe.read(line_reg(3, LINE_STATUS)) == ("OKAY", 4)
    assert rfe.read(line_reg(3, OVERRUN_COUNT)) == ("OKAY", 1)


def test_abandoned_symbol():
    rfe = short_block()
    rfe.write(line_reg(0, LINE_CFG), cfg(enable=0))
    assert push(rfe, 0).base == 0
    rfe.symbol(0, [1] * 3000)
    assert rfe.counters(0) == (0, 2, 0)
    second = push(rfe, 0)
    assert second.base == 1366
    assert rfe.counters(0) == (0, 3, 0)
    assert len(rfe.runs) == 2


def test_parity_injection():
    rfe = short_block()
    rfe.write(line_reg(1, LINE_CFG), cfg())
    rfe.write(line_reg(1, LINE_CTRL), 1 | 2)
    symbol = push(rfe, 1, SYMBOL)
    assert symbol.parity_words == [0]
    assert rfe.read(line_reg(1, LINE_STATUS)) == ("OKAY", 2)
    assert rfe.read(line_reg(1, PARITY_COUNT)) == ("OKAY", 1)
    clean = push(rfe, 1, SYMBOL)
    assert clean.parity_words == []
    assert [b.lanes for b in clean.beats] == [b.lanes for b in symbol.beats]
    rfe.write(line_reg(1, LINE_STATUS), 2)
    assert rfe.read(line_reg(1, LINE_STATUS)) == ("OKAY", 0)
    assert rfe.read(line_reg(1, PARITY_COUNT)) == ("OKAY", 1)


def test_undefined_coefficients_give_undefined_lanes():
    rfe = short_block()
    rfe.write(line_reg(0, LINE_CFG), cfg())
    rfe.write(coef_addr(0, 0), 0x20000000)
    symbol = push(rfe, 0, SYMBOL)
    first = symbol.beats[0]
    assert first.lanes[0] is not None
    assert first.lanes[1:] == (None, None, None)


def test_core_reset_clears_state():
    rfe = short_block()
    rfe.write(line_reg(0, LINE_CFG), cfg(enable=0))
    push(rfe, 0, sf=True)
    rfe.sample(0, 0, sym=True)
    rfe.reset()
    assert rfe.read(0x04) == ("OKAY", 320)
    assert rfe.counters(0) == (0, 0, 0)
    assert rfe.read(line_reg(0, LINE_STATUS)) == ("OKAY", 0)

    # the symbol in progress is lost and the ring starts again at word 0
    assert rfe.symbol(0, [0] * 100) == []
    rfe.write(0x04, 0)
    assert rfe.sample(0, 0) == []
    assert push(rfe, 0).base == 0


def test_sync_updates_reach_next_symbol():
    rfe = short_block()
    rfe.write(line_reg(0, LINE_CFG), cfg(err_en=1, ref_exp=5))
    rfe.write(0x1000, 1)
    rfe.write(line_reg(0, LINE_CTRL), 1)
    sync = push(rfe, 0, SYMBOL, sf=True)
    data = push(rfe, 0, SYMBOL)
    assert sync.record.sync and not data.record.sync
    assert len(sync.beats) == 1024 and len(data.beats) == 512
    for k, (old, new) in sync.updates.items():
        assert old == (8192, 0)
        assert rfe.coefficient(0, k) == new
    assert any(new != old for old, new in sync.updates.values())
    assert [b.lanes for b in sync.beats[0::2]] != [b.lanes for b in data.beats]


def test_equalizer_converges_on_sync_symbols():
    # the pattern itself is received, so W moves towards D / X
    rfe = short_block()
    probe_symbol = signals.pattern_symbol(1200)
    rfe.write(0x08, 6144 << 16)
    rfe.write(line_reg(2, LINE_CTRL), 1)
    rfe.write(0x1040, 1)

    # tones of about 4,000 at E, so the reference sits one step below E
    rfe.write(line_reg(2, LINE_CFG), cfg())
    plain = push(rfe, 2, probe_symbol)
    level = max(abs(v) for b in plain.beats for lane in b.lanes for v in lane)
    assert 3000 < level < 4096
    ref_exp = plain.result.exponent - 1

    rfe.write(line_reg(2, LINE_CFG), cfg(err_en=1, ref_exp=ref_exp, probe_len=1))
    worst = []
    for _ in range(4):
        symbol = push(rfe, 2, probe_symbol, sf=True)
        worst.append(max(abs(v) for b in symbol.beats if b.err
                         for k, lane in zip(lane_tones(b.tone_index), b.lanes)
                         if k != 0 for v in lane))
    assert worst[0] > 1000
    assert all(b < a for a, b in zip(worst, worst[1:]))
    assert worst[-1] < 16

    # tone 0 carries no pattern, so its error stays at D and W grows
    assert rfe.coefficient(2, 0)[0] > 4 * 6144


def test_pattern_symbol_carries_pattern():
    rfe = short_block()
    rfe.write(line_reg(0, LINE_CFG), cfg())
    rfe.write(line_reg(0, LINE_CTRL), 1)
    symbol = push(rfe, 0, signals.pattern_symbol(1500))
    for beat in symbol.beats:
        for k, (i, q) in zip(lane_tones(beat.tone_index), beat.lanes):
            if k == 0:
                continue
            dr, di = pattern(k)
            assert i * dr > 0 and q * di > 0
