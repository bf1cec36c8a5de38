import math
from collections import Counter

HITS = Counter()


def R(v, s, site=None):
    if s == 0:
        return v
    if site is not None and v % (1 << s) == 1 << (s - 1):
        HITS[site + " tie " + ("negative" if v < 0 else "positive")] += 1
    magnitude = (abs(v) + (1 << (s - 1))) >> s
    return -magnitude if v < 0 else magnitude


def sat16(v, site=None):
    if v > 32767 or v < -32768:
        if site is not None:
            HITS[site + " saturated"] += 1
        return 32767 if v > 32767 else -32768
    return v


def rev(w):
    digits = [(w >> (2 * i)) & 3 for i in range(4)]
    return sum(d << (2 * (3 - i)) for i, d in enumerate(digits))


def round_real(x):
    magnitude = math.floor(abs(x) + 0.5)
    return -magnitude if x < 0 else magnitude


def twiddle(k):
    angle = 2 * math.pi * k / 4096
    return (sat16(round_real(32768 * math.cos(angle))),
            sat16(round_real(-32768 * math.sin(angle))))


def lane_tones(t):
    if t == 0:
        return (0, 1024, 256, 1792)
    return (t, 2048 - t, t + 256, 1792 - t)


def pair(a, c, k):
    ar, ai = a
    cr, ci = c
    wr, wi = twiddle(k)
    er, ei = ar + cr, ai - ci
    o_r, o_i = ai + ci, cr - ar
    pr = wr * o_r - wi * o_i
    pi = wr * o_i + wi * o_r
    low = (sat16(R(er * 32768 + pr, 16, "split"), "split"),
           sat16(R(ei * 32768 + pi, 16, "split"), "split"))
    high = (sat16(R(er * 32768 - pr, 16, "split"), "split"),
            sat16(R(pi - ei * 32768, 16, "split"), "split"))
    return low, high


def split(bank, s7):
    """Tone beats in link order: (t, four tones, four (I, Q))."""
    shifted = [[(R(i, s7), R(q, s7)) for i, q in word] for word in bank]
    beats = []
    for b in range(129):
        a = shifted[rev(b)]
        c = shifted[rev((256 - b) % 256)]
        for m in range(2 if b in (0, 128) else 4):
            t = b + 512 * m
            if b == 0:
                if m == 0:
                    zero = (sat16(a[0][0] + a[0][1], "dc"), 0)
                    nyquist = (a[4][0], sat16(-a[4][1], "dc"))
                    x256, x1792 = pair(a[1], a[7], 256)
                    values = (zero, nyquist, x256, x1792)
                else:
                    x512, x1536 = pair(a[2], a[6], 512)
                    x768, x1280 = pair(a[3], a[5], 768)
                    values = (x512, x1536, x768, x1280)
            else:
                low, high = pair(a[2 * m], c[7 - 2 * m], t)
                low2, high2 = pair(a[2 * m + 1], c[6 - 2 * m], t + 256)
                values = (low, high, low2, high2)
            beats.append((t, lane_tones(t), values))
    return beats


def pattern(k):
    a = bin(k & 0x5B1).count("1") & 1
    b = bin(k & 0x36D).count("1") & 1
    return 1 - 2 * a, 1 - 2 * b


def probe_value(code):
    return {1: 1, 3: -1}.get(code, 0)


def phase(bank, s7, exponent, sync, probe_code, mu, ref_exp, coefficient):
    """Expected beats and updated coefficients of one output phase.

    coefficient(k) gives the (I, Q) read for tone k. Returns the beats as
    (index, exp, err, lanes) and a dict from tone to its new coefficient.
    """
    p = probe_value(probe_code)
    d = exponent - ref_exp
    beats = []
    updates = {}
    for t, tones, values in split(bank, s7):
        z_lanes = []
        e_lanes = []
        for k, (xr, xi) in zip(tones, values):
            wr, wi = coefficient(k)
            z = (sat16(R(xr * wr - xi * wi, 13, "equalizer"), "equalizer"),
                 sat16(R(xr * wi + xi * wr, 13, "equalizer"), "equalizer"))
            z_lanes.append(z)
            if not sync:
                continue
            if d >= 0:
                za = tuple(sat16(v << d, "align") for v in z)
            else:
                za = tuple(R(v, -d, "align") for v in z)
            dr, di = pattern(k)
            e = (sat16(p * 8192 * dr - za[0], "error"), sat16(p * 8192 * di - za[1], "error"))
            e_lanes.append(e)
            vr = p * (e[0] * dr + e[1] * di)
            vi = p * (e[1] * dr - e[0] * di)
            updates[k] = (sat16(wr + R(wr * vr - wi * vi, 14 + mu, "update"), "update"),
                          sat16(wi + R(wr * vi + wi * vr, 14 + mu, "update"), "update"))
        beats.append((t, exponent, 0, tuple(z_lanes)))
        if sync:
            beats.append((t, ref_exp, 1, tuple(e_lanes)))
    return beats, updates
