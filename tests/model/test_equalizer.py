import random

import pytest

from model import equalizer
from model.equalizer import Record, align, equalize, error, pattern, update

ONE = 8192


def popcount_parity(v):
    return bin(v).count("1") % 2


def test_pattern():
    assert pattern(0) == (1, 1)
    assert pattern(1) == (-1, -1)
    assert pattern(2) == (1, 1)
    assert pattern(4) == (1, -1)
    assert pattern(0x10) == (-1, 1)
    for k in range(2048):
        dr, di = pattern(k)
        assert dr == 1 - 2 * popcount_parity(k & 0x5B1)
        assert di == 1 - 2 * popcount_parity(k & 0x36D)


def test_equalize_unit_coefficients():
    assert equalize((1234, -567), (ONE, 0)) == (1234, -567)
    assert equalize((1234, -567), (0, ONE)) == (567, 1234)
    assert equalize((3, 0), (ONE // 2, 0)) == (2, 0)
    assert equalize((-3, 0), (ONE // 2, 0)) == (-2, 0)
    assert equalize((30000, 30000), (4 * ONE - 1, 0)) == (32767, 32767)


def test_align():
    assert align((100, -100), 0) == (100, -100)
    assert align((100, -100), 3) == (800, -800)
    assert align((5000, -5000), 3) == (32767, -32768)
    assert align((6, -6), -2) == (2, -2)
    assert align((5, -5), -1) == (3, -3)


def test_probe_zero_leaves_coefficient():
    rng = random.Random(1)
    for _ in range(200):
        w = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        z = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        k = rng.randrange(2048)
        e = error(z, 0, k)
        assert e == (-z[0] if z[0] > -32768 else 32767, -z[1] if z[1] > -32768 else 32767)
        assert update(w, e, 0, k, rng.randrange(16)) == w


@pytest.mark.parametrize("probe", (1, -1))
def test_reference_hit_leaves_coefficient(probe):
    rng = random.Random(2)
    for k in range(0, 2048, 7):
        dr, di = pattern(k)
        z = (probe * ONE * dr, probe * ONE * di)
        e = error(z, probe, k)
        assert e == (0, 0)
        w = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        assert update(w, e, probe, k, rng.randrange(16)) == w


def test_update_step():
    # W e conj(D) / |D|^2 with W = 1, e = D / 2 gives W + 2^-MU / 2
    k = 0
    e = (ONE // 2, ONE // 2)
    assert update((ONE, 0), e, 1, k, 0) == (ONE + ONE // 2, 0)
    assert update((ONE, 0), e, 1, k, 2) == (ONE + ONE // 8, 0)
    assert update((ONE, 0), (-ONE // 2, -ONE // 2), -1, k, 0) == (ONE + ONE // 2, 0)


def flat_channel(target, tones):
    # received tones that the coefficient target maps onto the reference
    values = []
    for k in tones:
        dr, di = pattern(k)
        d = complex(ONE * dr, ONE * di) / complex(*target) * ONE
        values.append((round(d.real), round(d.imag)))
    return values


@pytest.mark.parametrize("mu", (0, 1, 2))
def test_convergence_on_flat_channel(mu):
    target = (5000, -2500)
    tones = list(range(1, 2048, 97))
    received = flat_channel(target, tones)
    w = {k: (ONE, 0) for k in tones}
    distance = []
    for _ in range((5, 12, 40)[mu]):
        worst = 0
        for k, x in zip(tones, received):
            z = equalize(x, w[k])
            w[k] = update(w[k], error(align(z, 0), 1, k), 1, k, mu)
            worst = max(worst, abs(complex(*w[k]) - complex(*target)))
        distance.append(worst)
    assert all(b <= a for a, b in zip(distance, distance[1:]))
    assert distance[-1] <= 4


def synthetic_beats(values):
    beats = []
    tones = list(range(2048))
    for index in range(0, 2048, 4):
        beats.append((index, tuple(tones[index:index + 4]), tuple(values[index:index + 4])))
    return beats


def test_run_uses_old_coefficient_and_keeps_update():
    rng = random.Random(3)
    values = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(2048)]
    coefficients = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(2048)]
    before = list(coefficients)
    record = Record(enable=True, sync=True, probe=-1, mu=3, ref_exp=4)
    beats, updates = equalizer.run(2, synthetic_beats(values), 6, record, coefficients)

    assert len(beats) == 1024
    for index, beat in enumerate(beats[0::2]):
        for lane in range(4):
            k = 4 * index + lane
            z = equalize(values[k], before[k])
            e = error(align(z, 2), -1, k)
            assert beat.lanes[lane] == z
            assert beats[2 * index + 1].lanes[lane] == e
            assert updates[k] == (before[k], update(before[k], e, -1, k, 3))
            assert coefficients[k] == updates[k][1]


def test_run_without_errors_keeps_coefficients():
    values = [(100, 200)] * 2048
    coefficients = [(ONE, 0)] * 2048
    record = Record(enable=True, sync=False, probe=1, mu=0, ref_exp=0)
    beats, updates = equalizer.run(0, synthetic_beats(values), 6, record, coefficients)
    assert len(beats) == 512 and updates == {}
    assert coefficients == [(ONE, 0)] * 2048
