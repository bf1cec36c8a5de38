import math

import checks
from model import arith, signals, transform
from model.arith import sat16


def truncated_table():
    table = []
    for k in range(4096):
        angle = 2 * math.pi * k / 4096
        table.append((sat16(int(32768 * math.cos(angle))), sat16(int(-32768 * math.sin(angle)))))
    return table


def test_twiddle_table_check():
    assert checks.twiddle_misses(arith.TWIDDLE) == []


def test_twiddle_table_check_catches_truncation():
    misses = checks.twiddle_misses(truncated_table())
    assert len(misses) > 1000


def test_truncated_twiddles_change_the_bank(monkeypatch):
    samples = signals.qam_symbol(41, 1500)
    good = transform.fft(samples)
    monkeypatch.setattr(arith, "TWIDDLE", truncated_table())
    bad = transform.fft(samples)
    assert bad.bank != good.bank


def swapped_lane_fft(samples):
    result = transform.fft(samples)
    for word in result.bank:
        word[1], word[2] = word[2], word[1]
    return result


def test_accuracy_check_catches_swapped_lane():
    samples = signals.qam_symbol(42, 1500)
    assert checks.accuracy_misses(samples) == []
    misses = checks.accuracy_misses(samples, fft=swapped_lane_fft)
    assert len(misses) == 2


def test_accuracy_check_catches_conjugate_twiddle(monkeypatch):
    samples = signals.qam_symbol(43, 1500)
    monkeypatch.setattr(arith, "TWIDDLE", [(wr, -wi) for wr, wi in arith.TWIDDLE])
    assert checks.accuracy_misses(samples) != []


def test_accuracy_check_catches_floor_rounding(monkeypatch):
    # a shift without the rounding constant biases every pass
    samples = signals.qam_symbol(44, 2047)
    monkeypatch.setattr(transform, "R", lambda v, s: v >> s)
    assert checks.accuracy_misses(samples) != []


def swapped_lane_split(bank, s7):
    beats = transform.split(bank, s7)
    t, tones, values = beats[5]
    beats[5] = (t, (tones[0], tones[1], tones[3], tones[2]), values)
    return beats


def test_lane_check_catches_swapped_lane():
    result = transform.fft(signals.qam_symbol(45, 1500))
    assert checks.lane_misses(transform.split(result.bank, result.shifts[6])) == []
    assert checks.lane_misses(swapped_lane_split(result.bank, result.shifts[6])) == \
        ["beat 1537 carries (1537, 511, 255, 1793)"]

