import numpy as np
import pytest

import checks
from model import signals, transform
from model.arith import R, rev, sat16
from model.transform import bank_tone, split_pair, tone_position

# The error of every tone component must stay within the worst-case bound
# that the shifts give (rounding of each pass input, of each twiddle product
# and of the split, and the twiddle step, carried to the output with the
# fan-in of the later passes). The rms error must stay within twice the
# standard deviation that the same sources give, and on noise-like symbols
# the largest error within six of them.

LEVEL_CASES = [(name, seed) for name in signals.LEVELS for seed in (0, 1)]

TONE_CASES = [(k, level) for k in (0, 1, 2, 1023, 1024, 1025, 2046, 2047)
              for level in (2047, 300, 20)]


def check(samples, noise_like):
    report = checks.accuracy(samples)
    for name in ("z", "x"):
        error = report["error_" + name]
        assert error <= report["bound_" + name], name
        if noise_like:
            assert error <= 6 * report["sigma_" + name] + 1, name
    return report


def rms_ratio(samples):
    result = transform.fft(samples)
    sigma_z, _ = checks.z_budget(result.shifts, result.peaks)
    error = checks.bank_tones(result.bank) - checks.z_reference(samples, result.shifts)
    return np.sqrt(np.mean(np.concatenate([error.real, error.imag]) ** 2)) / sigma_z


@pytest.mark.parametrize("name, seed", LEVEL_CASES)
def test_accuracy_qam_levels(name, seed):
    samples = signals.qam_symbol(seed, signals.LEVELS[name])
    check(samples, noise_like=True)
    assert rms_ratio(samples) <= 2


@pytest.mark.parametrize("k, level", TONE_CASES)
def test_accuracy_real_tones(k, level):
    samples = signals.multitone([k], level, seed=k)
    check(samples, noise_like=False)
    assert rms_ratio(samples) <= 2


@pytest.mark.parametrize("k", (0, 1, 1023, 1024, 1025, 2047))
def test_accuracy_complex_tones(k):
    samples = signals.complex_tone(k, 1500)
    check(samples, noise_like=False)


def test_accuracy_extremes():
    for samples in ([2047] * 4096, [-2048] * 4096, [2047, 2047, -2048, -2048] * 1024,
                    [2047, -2048] * 2048, [-2048, 2047] * 2048):
        check(samples, noise_like=False)


def test_exponent_scale():
    samples = signals.qam_symbol(7, 1024)
    result = transform.fft(samples)
    assert result.exponent == sum(result.shifts)
    assert result.peaks[0] == 16 * max(abs(v) for v in samples)
    tones = checks.split_tones(transform.split(result.bank, result.shifts[6]))
    reference = checks.x_reference(samples, result.exponent)
    ratio = np.sum(np.abs(tones)) / np.sum(np.abs(reference))
    assert abs(ratio - 1) < 1e-3


def test_load_words():
    samples = list(range(-2048, 2048))
    words = transform.load_words(samples)
    assert len(words) == 256 and all(len(w) == 8 for w in words)
    assert words[0][0] == (16 * -2048, 16 * -2047)
    assert words[3][5] == (16 * samples[58], 16 * samples[59])
    assert transform.load(samples)[1] == 32768


@pytest.mark.parametrize("k", (0, 1, 2, 3, 4, 64, 85, 127, 128, 255, 256, 1023, 1024, 1365, 2047))
def test_digit_reversed_map(k):
    result = transform.fft(signals.complex_tone(k, 2000))
    magnitude = [[abs(complex(*v)) for v in word] for word in result.bank]
    word, lane = max(((w, j) for w in range(256) for j in range(8)),
                     key=lambda position: magnitude[position[0]][position[1]])
    assert (word, lane) == (rev(k % 256), k // 256)
    assert (word, lane) == tone_position(k)
    others = sorted(v for row in magnitude for v in row)[-2]
    assert others < magnitude[word][lane] / 100


def test_digit_reversed_examples():
    assert tone_position(1) == (64, 0)
    assert tone_position(256) == (0, 1)
    assert tone_position(1365) == (85, 5)
    assert tone_position(128) == (2, 0)


def test_split_sources():
    # the split must take tone k and its partner 2048 - k from the bank map
    result = transform.fft(signals.qam_symbol(11, 1800))
    s7 = result.shifts[6]
    for t, tones, values in transform.split(result.bank, s7):
        for lane in (0, 2):
            k = tones[lane]
            if k in (0, 1024):
                continue
            a = transform.shifted(bank_tone(result.bank, k), s7)
            c = transform.shifted(bank_tone(result.bank, 2048 - k), s7)
            assert (values[lane], values[lane + 1]) == split_pair(a, c, k)


def test_split_tones_zero_and_half():
    result = transform.fft(signals.qam_symbol(12, 1800))
    s7 = result.shifts[6]
    first = transform.split(result.bank, s7)[0]
    ar, ai = transform.shifted(bank_tone(result.bank, 0), s7)
    hr, hi = transform.shifted(bank_tone(result.bank, 1024), s7)
    assert first[1][:2] == (0, 1024)
    assert first[2][0] == (ar + ai, 0)
    assert first[2][1] == (hr, -hi)


@pytest.mark.parametrize("tones", (64, 2))
def test_sloped_spectrum_near_full_scale(tones):
    samples = signals.sloped_symbol(tones=tones)
    report = check(samples, noise_like=False)
    result = report["result"]
    assert result.shifts[6] == 1
    assert result.peaks[6] >= 16384
    assert result.exponent <= 19

    # without the split shift these tones would not fit in 16 bits
    reference = checks.x_reference(samples, result.exponent - 1)
    assert max(np.max(np.abs(reference.real)), np.max(np.abs(reference.imag))) > 32767

    # no wrap: every component keeps the sign of the exact value
    tones_out = checks.split_tones(transform.split(result.bank, 1))
    exact = checks.x_reference(samples, result.exponent)
    for model, value in ((tones_out.real, exact.real), (tones_out.imag, exact.imag)):
        large = np.abs(value) > 64
        assert np.all(np.sign(model[large]) == np.sign(value[large]))


def test_pass_images():
    samples = signals.qam_symbol(13, 2000)
    result = transform.fft(samples)
    assert len(result.images) == 6 and result.images[-1] is result.bank
    for number, memory in enumerate(result.images[:5]):
        assert max(max(abs(i), abs(q)) for word in memory for i, q in word) == \
            result.peaks[number + 1]

    # the last pass reads pass 5 in address order and writes permuted lanes
    before = [point for word in result.images[4] for point in word]
    s6 = result.shifts[5]
    for w in (0, 17, 255):
        for j in range(8):
            position = 8 * w + 2 * (j % 4) + j // 4
            pair = 8 * w + 2 * (j % 4)
            x0, x1 = before[pair], before[pair + 1]
            x0 = tuple(R(v, s6) for v in x0)
            x1 = tuple(R(v, s6) for v in x1)
            sign = 1 if position == pair else -1
            assert result.bank[w][j] == (sat16(x0[0] + sign * x1[0]), sat16(x0[1] + sign * x1[1]))
