import math

SAT_MIN = -32768
SAT_MAX = 32767


def R(v, s):
    if s == 0:
        return v
    magnitude = (abs(v) + (1 << (s - 1))) >> s
    return -magnitude if v < 0 else magnitude


def sat16(v):
    return SAT_MIN if v < SAT_MIN else SAT_MAX if v > SAT_MAX else v


def bits(p):
    return p.bit_length()


def parity(v):
    return bin(v).count("1") & 1


def rev(w):
    return ((w & 3) << 6) | ((w >> 2 & 3) << 4) | ((w >> 4 & 3) << 2) | (w >> 6 & 3)


def round_real(x):
    magnitude = math.floor(abs(x) + 0.5)
    return -magnitude if x < 0 else magnitude


def twiddle_exact(k):
    angle = 2 * math.pi * k / 4096
    return (sat16(round_real(32768 * math.cos(angle))),
            sat16(round_real(-32768 * math.sin(angle))))


TWIDDLE = [twiddle_exact(k) for k in range(4096)]


def twiddle(k):
    return TWIDDLE[k % 4096]


def signed(v, width):
    v &= (1 << width) - 1
    return v - (1 << width) if v >> (width - 1) else v
