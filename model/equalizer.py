from dataclasses import dataclass

from .arith import R, sat16, parity
from .link import Beat

REFERENCE = 1 << 13


@dataclass
class Record:
    enable: bool = False
    sync: bool = False
    probe: int = 0
    mu: int = 0
    ref_exp: int = 0
    base: int = 0


def pattern(k):
    return 1 - 2 * parity(k & 0x5B1), 1 - 2 * parity(k & 0x36D)


def equalize(x, w):
    xr, xi = x
    wr, wi = w
    return sat16(R(xr * wr - xi * wi, 13)), sat16(R(xr * wi + xi * wr, 13))


def align(z, d):
    if d >= 0:
        return tuple(sat16(v << d) for v in z)
    return tuple(R(v, -d) for v in z)


def error(z_aligned, probe, k):
    dr, di = pattern(k)
    return (sat16(probe * REFERENCE * dr - z_aligned[0]),
            sat16(probe * REFERENCE * di - z_aligned[1]))


def update(w, e, probe, k, mu):
    dr, di = pattern(k)
    er, ei = e
    vr = probe * (er * dr + ei * di)
    vi = probe * (ei * dr - er * di)
    wr, wi = w
    return (sat16(wr + R(wr * vr - wi * vi, 14 + mu)),
            sat16(wi + R(wr * vi + wi * vr, 14 + mu)))


def run(line, split_beats, exponent, record, coefficients):
    beats = []
    updates = {}
    d = exponent - record.ref_exp

    for t, tones, values in split_beats:
        z_lanes = []
        e_lanes = []
        for k, x in zip(tones, values):
            w = coefficients[k]
            if w is None:
                z_lanes.append(None)
                e_lanes.append(None)
                continue

            z = equalize(x, w)
            z_lanes.append(z)
            if record.sync:
                e = error(align(z, d), record.probe, k)
                e_lanes.append(e)
                new = update(w, e, record.probe, k, record.mu)
                updates[k] = (w, new)
                coefficients[k] = new

        beats.append(Beat(line, t, exponent, False, False, tuple(z_lanes)))
        if record.sync:
            beats.append(Beat(line, t, record.ref_exp, True, False, tuple(e_lanes)))

    beats[-1] = beats[-1]._replace(last=True)
    return beats, updates
