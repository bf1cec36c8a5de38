from dataclasses import dataclass

from .arith import R, sat16, bits, rev, twiddle

POINTS = 2048
WORDS = 256
LANES = 8
STRIDES = (512, 128, 32, 8, 2)


@dataclass
class Transform:
    bank: list
    shifts: list
    peaks: list
    exponent: int
    images: list


def load(samples):
    points = [(16 * samples[2 * p], 16 * samples[2 * p + 1]) for p in range(POINTS)]
    peak = max(max(abs(i), abs(q)) for i, q in points)
    return points, peak


def load_words(samples):
    points, _ = load(samples)
    return [points[LANES * w:LANES * w + LANES] for w in range(WORDS)]


def radix4_shift(peak):
    return min(3, max(0, bits(peak) - 12))


def radix2_shift(peak):
    return min(3, max(0, bits(peak) - 14))


def split_shift(peak):
    return 1 if bits(peak) >= 15 else 0


def radix4_pass(re, im, stride, shift):
    for start in range(0, POINTS, 4 * stride):
        for n in range(stride):
            index = [start + n + q * stride for q in range(4)]
            x0r, x1r, x2r, x3r = (R(re[i], shift) for i in index)
            x0i, x1i, x2i, x3i = (R(im[i], shift) for i in index)

            # butterfly
            y = ((x0r + x1r + x2r + x3r, x0i + x1i + x2i + x3i),
                 (x0r + x1i - x2r - x3i, x0i - x1r - x2i + x3r),
                 (x0r - x1r + x2r - x3r, x0i - x1i + x2i - x3i),
                 (x0r - x1i - x2r + x3i, x0i + x1r - x2i - x3r))

            re[index[0]] = sat16(y[0][0])
            im[index[0]] = sat16(y[0][1])

            # twiddles, W2048^(q n 2048 / L) is W4096^(q n 1024 / S)
            for q in (1, 2, 3):
                wr, wi = twiddle(q * n * 1024 // stride)
                yr, yi = y[q]
                re[index[q]] = sat16(R(yr * wr - yi * wi, 15))
                im[index[q]] = sat16(R(yr * wi + yi * wr, 15))


def radix2_pass(re, im, shift):
    for i in range(0, POINTS, 2):
        x0r, x1r = R(re[i], shift), R(re[i + 1], shift)
        x0i, x1i = R(im[i], shift), R(im[i + 1], shift)
        re[i], im[i] = sat16(x0r + x1r), sat16(x0i + x1i)
        re[i + 1], im[i + 1] = sat16(x0r - x1r), sat16(x0i - x1i)


def peak_of(re, im):
    return max(max(abs(v) for v in re), max(abs(v) for v in im))


def image(re, im):
    return [list(zip(re[LANES * w:LANES * w + LANES], im[LANES * w:LANES * w + LANES]))
            for w in range(WORDS)]


def fft(samples):
    points, peak = load(samples)
    re = [i for i, _ in points]
    im = [q for _, q in points]
    shifts = []
    peaks = [peak]
    images = []

    for stride in STRIDES:
        shifts.append(radix4_shift(peaks[-1]))
        radix4_pass(re, im, stride, shifts[-1])
        peaks.append(peak_of(re, im))
        images.append(image(re, im))

    shifts.append(radix2_shift(peaks[-1]))
    radix2_pass(re, im, shifts[-1])
    peaks.append(peak_of(re, im))
    shifts.append(split_shift(peaks[-1]))

    # final write permutes the lanes, sums to lanes 0 to 3
    bank = []
    for w in range(WORDS):
        word = []
        for j in range(LANES):
            position = LANES * w + 2 * (j % 4) + j // 4
            word.append((re[position], im[position]))
        bank.append(word)
    images.append(bank)

    return Transform(bank, shifts, peaks, sum(shifts), images)


def tone_position(k):
    return rev(k % 256), k // 256


def bank_tone(bank, k):
    word, lane = tone_position(k)
    return bank[word][lane]


def shifted(value, shift):
    return sat16(R(value[0], shift)), sat16(R(value[1], shift))


def split_pair(a, c, k):
    ar, ai = a
    cr, ci = c
    wr, wi = twiddle(k)
    er, ei = ar + cr, ai - ci
    odd_r, odd_i = ai + ci, cr - ar
    pr = wr * odd_r - wi * odd_i
    pi = wr * odd_i + wi * odd_r
    x_low = (sat16(R(er * 32768 + pr, 16)), sat16(R(ei * 32768 + pi, 16)))
    x_high = (sat16(R(er * 32768 - pr, 16)), sat16(R(pi - ei * 32768, 16)))
    return x_low, x_high


def read_order():
    yield 0, 0, 0, (0, 1)
    for b in range(1, 128):
        yield b, rev(b), rev(256 - b), (0, 1, 2, 3)
    yield 128, rev(128), rev(128), (0, 1)


def split(bank, s7):
    beats = []
    for b, word_a, word_b, beat_numbers in read_order():
        a_lanes = [shifted(v, s7) for v in bank[word_a]]
        b_lanes = [shifted(v, s7) for v in bank[word_b]]

        for m in beat_numbers:
            t = b + 512 * m
            if b == 0 and m == 0:
                # tones 0 and 1024 have no partner and no multiply
                ar, ai = a_lanes[0]
                x0 = (sat16(ar + ai), 0)
                zr, zi = a_lanes[4]
                x1024 = (zr, sat16(-zi))
                x256, x1792 = split_pair(a_lanes[1], a_lanes[7], 256)
                beats.append((0, (0, 1024, 256, 1792), (x0, x1024, x256, x1792)))
                continue

            # word 0 partners lane j with lane 8 - j
            if b == 0:
                pairs = ((a_lanes[2], a_lanes[6]), (a_lanes[3], a_lanes[5]))
            else:
                pairs = ((a_lanes[2 * m], b_lanes[7 - 2 * m]),
                         (a_lanes[2 * m + 1], b_lanes[6 - 2 * m]))
            x_t, x_partner = split_pair(*pairs[0], t)
            x_next, x_next_partner = split_pair(*pairs[1], t + 256)
            tones = (t, 2048 - t, t + 256, 1792 - t)
            beats.append((t, tones, (x_t, x_partner, x_next, x_next_partner)))
    return beats
