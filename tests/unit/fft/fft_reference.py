"""Bit-exact reference of the transform, from the specification."""

import math

POINTS = 2048
WORDS = 256
LANES = 8
STRIDES = (512, 128, 32, 8, 2)


def round_shift(value, shift):
    if shift == 0:
        return value
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def sat16(value):
    return max(-32768, min(32767, value))


def round_real(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


def twiddle(k):
    angle = 2 * math.pi * k / 4096
    return (sat16(round_real(32768 * math.cos(angle))),
            sat16(round_real(-32768 * math.sin(angle))))


def bit_length(peak):
    return peak.bit_length()


def peak_of(points):
    return max(max(abs(i), abs(q)) for i, q in points)


def radix4(points, stride, shift):
    result = list(points)
    length = 4 * stride
    for start in range(0, POINTS, length):
        for n in range(stride):
            index = [start + n + q * stride for q in range(4)]
            x = [(round_shift(points[i][0], shift), round_shift(points[i][1], shift))
                 for i in index]
            (ar, ai), (br, bi), (cr, ci), (dr, di) = x
            y = [(ar + br + cr + dr, ai + bi + ci + di),
                 (ar + bi - cr - di, ai - br - ci + dr),
                 (ar - br + cr - dr, ai - bi + ci - di),
                 (ar - bi - cr + di, ai + br - ci - dr)]
            result[index[0]] = (sat16(y[0][0]), sat16(y[0][1]))
            for q in (1, 2, 3):
                # W2048^(q n 2048 / L) = W4096^(2 q n 2048 / L)
                wr, wi = twiddle(2 * q * n * POINTS // length)
                yr, yi = y[q]
                result[index[q]] = (sat16(round_shift(yr * wr - yi * wi, 15)),
                                    sat16(round_shift(yr * wi + yi * wr, 15)))
    return result


def radix2(points, shift):
    result = list(points)
    for i in range(0, POINTS, 2):
        ar, ai = (round_shift(v, shift) for v in points[i])
        br, bi = (round_shift(v, shift) for v in points[i + 1])
        result[i] = (sat16(ar + br), sat16(ai + bi))
        result[i + 1] = (sat16(ar - br), sat16(ai - bi))
    return result


def radix4_shift(peak):
    return min(3, max(0, bit_length(peak) - 12))


def radix2_shift(peak):
    return min(3, max(0, bit_length(peak) - 14))


def transform(points, forced_shifts=None):
    """Run the six passes; return the final points, shifts and pass peaks."""
    shifts = []
    peaks = []
    previous = peak_of(points)
    for p in range(6):
        if forced_shifts is not None:
            shift = forced_shifts[p]
        elif p < 5:
            shift = radix4_shift(previous)
        else:
            shift = radix2_shift(previous)
        points = radix4(points, STRIDES[p], shift) if p < 5 else radix2(points, shift)
        previous = peak_of(points)
        shifts.append(shift)
        peaks.append(previous)
    return points, shifts, peaks


def final_image(points):
    # lane j of a word receives position 2 (j mod 4) + j div 4
    return [[points[LANES * w + 2 * (j % 4) + j // 4] for j in range(LANES)]
            for w in range(WORDS)]


def natural_image(points):
    return [points[LANES * w:LANES * w + LANES] for w in range(WORDS)]


def samples_to_points(samples):
    return [(16 * samples[2 * p], 16 * samples[2 * p + 1]) for p in range(POINTS)]


def digit_reverse(word):
    return sum(((word >> (2 * d)) & 3) << (2 * (3 - d)) for d in range(4))


def image_to_hex(image):
    lines = []
    for word in image:
        value = 0
        for lane, (i, q) in enumerate(word):
            value |= ((i & 0xFFFF) << 16 | (q & 0xFFFF)) << (32 * lane)
        lines.append(f"{value:064x}")
    return "\n".join(lines) + "\n"


def hex_to_image(text):
    image = []
    for line in text.split():
        value = int(line, 16)
        word = []
        for lane in range(LANES):
            field = value >> (32 * lane) & 0xFFFFFFFF
            i = field >> 16
            q = field & 0xFFFF
            word.append((i - 65536 if i >= 32768 else i, q - 65536 if q >= 32768 else q))
        image.append(word)
    return image
