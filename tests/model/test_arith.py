import math

import pytest

from model.arith import R, TWIDDLE, bits, rev, sat16, twiddle


@pytest.mark.parametrize("v, s, expected", [
    (5, 0, 5), (-5, 0, -5),
    (1, 1, 1), (-1, 1, -1),
    (3, 1, 2), (-3, 1, -2),
    (5, 1, 3), (-5, 1, -3),
    (4, 1, 2), (-4, 1, -2),
    (2, 2, 1), (-2, 2, -1),
    (6, 2, 2), (-6, 2, -2),
    (5, 2, 1), (-5, 2, -1),
    (7, 2, 2), (-7, 2, -2),
    (1, 2, 0), (-1, 2, 0),
    (16384, 15, 1), (-16384, 15, -1),
    (16383, 15, 0), (-16383, 15, 0),
    (3 << 14, 15, 2), (-(3 << 14), 15, -2),
])
def test_round_half_away_from_zero(v, s, expected):
    assert R(v, s) == expected


def test_round_matches_definition():
    for s in range(1, 6):
        for v in range(-200, 201):
            sign = -1 if v < 0 else 1
            assert R(v, s) == sign * ((abs(v) + 2 ** (s - 1)) // 2 ** s)


def test_sat16_limits():
    assert sat16(32767) == 32767
    assert sat16(32768) == 32767
    assert sat16(10 ** 9) == 32767
    assert sat16(-32768) == -32768
    assert sat16(-32769) == -32768
    assert sat16(-10 ** 9) == -32768
    assert sat16(-5) == -5


def test_bits():
    assert [bits(p) for p in (0, 1, 2, 3, 4, 4095, 4096, 32767, 32768)] == \
        [0, 1, 2, 2, 3, 12, 13, 15, 16]


def test_digit_reversal():
    assert rev(0) == 0
    assert rev(1) == 64
    assert rev(4) == 16
    assert rev(128) == 2
    assert rev(0b11100100) == 0b00011011
    assert sorted(rev(w) for w in range(256)) == list(range(256))
    assert all(rev(rev(w)) == w for w in range(256))


def test_twiddle_corner_values():
    assert twiddle(0) == (32767, 0)
    assert twiddle(512) == (23170, -23170)
    assert twiddle(1024) == (0, -32768)
    assert twiddle(2048) == (-32768, 0)
    assert twiddle(3072) == (0, 32767)


def test_twiddle_table_is_unambiguous():
    # a real value near a half would let libm differences change the table
    closest = 1.0
    for k in range(4096):
        angle = 2 * math.pi * k / 4096
        for value in (32768 * math.cos(angle), -32768 * math.sin(angle)):
            closest = min(closest, abs(abs(value) % 1 - 0.5))
    assert closest > 1e-6


def test_twiddle_octant_symmetry_exceptions():
    # saturation at +32767 breaks the symmetry that rfe_twiddle uses
    broken = []
    for k in range(4096):
        wr, wi = TWIDDLE[k]
        mirrored = TWIDDLE[(k + 2048) % 4096]
        if mirrored != (-wr, -wi):
            broken.append(k)
    expected = [k % 4096 for centre in (0, 1024, 2048, 3072, 4096)
                for k in range(centre - 3, centre + 4) if 0 <= k < 4096]
    assert broken == expected
