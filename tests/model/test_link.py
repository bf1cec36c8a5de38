from collections import Counter

import pytest

from model import Rfe, signals, transform
from model.link import Beat, lane_tones, link_order, tone_data, unpack_tone_data


def interface_lanes(t):
    if t == 0:
        return (0, 1024, 256, 1792)
    return (t, 2048 - t, t + 256, 1792 - t)


def interface_order():
    order = [0, 512]
    for b in range(1, 128):
        order += [b, b + 512, b + 1024, b + 1536]
    return order + [128, 640]


@pytest.fixture(scope="module")
def runs():
    rfe = Rfe()
    rfe.write(0x0100, 1)
    rfe.write(0x0140, 1 | 2 | 5 << 16)
    rfe.write(0x0118, 1)
    rfe.write(0x0158, 1)
    rfe.write(0x1020, 0x1)
    samples = signals.with_extension(signals.qam_symbol(21, 900), 320)
    return rfe.symbol(0, samples, sf=True) + rfe.symbol(1, samples, sf=True)


def test_lane_table():
    for t in range(2048):
        assert lane_tones(t) == interface_lanes(t)


def test_link_order():
    assert link_order() == interface_order()


def test_split_beats_follow_lane_table():
    result = transform.fft(signals.qam_symbol(22, 1500))
    beats = transform.split(result.bank, result.shifts[6])
    assert [t for t, _, _ in beats] == interface_order()
    for t, tones, _ in beats:
        assert tones == interface_lanes(t)


def test_every_tone_once(runs):
    plain = runs[0]
    assert len(plain.beats) == 512
    seen = Counter()
    for beat in plain.beats:
        seen.update(interface_lanes(beat.tone_index))
    assert sorted(seen) == list(range(2048))
    assert set(seen.values()) == {1}
    assert seen[0] == seen[1024] == 1


def test_tone_beats(runs):
    plain = runs[0]
    assert [b.tone_index for b in plain.beats] == interface_order()
    assert all(b.line == 0 and not b.err for b in plain.beats)
    assert all(b.exp == plain.result.exponent for b in plain.beats)
    assert [b.last for b in plain.beats] == [False] * 511 + [True]


def test_error_beats(runs):
    sync = runs[1]
    assert sync.record.sync and sync.record.probe == 1
    assert len(sync.beats) == 1024
    tone_beats = sync.beats[0::2]
    error_beats = sync.beats[1::2]
    assert [b.tone_index for b in tone_beats] == interface_order()
    assert [b.tone_index for b in error_beats] == interface_order()
    assert not any(b.err for b in tone_beats)
    assert all(b.err and b.exp == 5 for b in error_beats)
    assert all(b.exp == sync.result.exponent for b in tone_beats)
    assert [b.last for b in sync.beats] == [False] * 1023 + [True]
    assert sorted(sync.updates) == list(range(2048))


def test_tone_data_packing():
    beat = Beat(0, 5, 3, False, False, ((1, -1), (-32768, 32767), (0, 2), (-2, 0)))
    value = tone_data(beat)
    assert value & 0xFFFFFFFF == 0x0001FFFF
    assert value >> 32 & 0xFFFFFFFF == 0x80007FFF
    assert value >> 64 & 0xFFFFFFFF == 0x00000002
    assert value >> 96 == 0xFFFE0000
    assert unpack_tone_data(value) == beat.lanes


def test_tone_data_of_undefined_lane():
    beat = Beat(2, 5, 3, False, False, ((1, 1), None, (0, 0), (0, 0)))
    with pytest.raises(ValueError):
        tone_data(beat)
