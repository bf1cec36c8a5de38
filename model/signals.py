import math
import random

import numpy as np

from .arith import round_real
from .equalizer import pattern

SAMPLES = 4096
LEVELS = {"full": 2047, "high": 1024, "mid": 128, "low": 12}


def quantize(wave, level):
    peak = float(np.max(np.abs(wave)))
    scale = level / peak if peak else 0.0
    return [max(-2048, min(2047, round_real(v * scale))) for v in wave]


def qam_symbol(seed, level, first=1, last=2047):
    rng = random.Random(seed)
    spectrum = np.zeros(SAMPLES // 2 + 1, dtype=complex)
    for k in range(first, last + 1):
        spectrum[k] = complex(rng.choice((-1, 1)), rng.choice((-1, 1)))
    return quantize(np.fft.irfft(spectrum, SAMPLES), level)


def pattern_symbol(level, probe=1):
    spectrum = np.zeros(SAMPLES // 2 + 1, dtype=complex)
    for k in range(1, SAMPLES // 2):
        dr, di = pattern(k)
        spectrum[k] = probe * complex(dr, di)
    return quantize(np.fft.irfft(spectrum, SAMPLES), level)


def multitone(tones, level, seed=0):
    rng = random.Random(seed)
    n = np.arange(SAMPLES)
    wave = np.zeros(SAMPLES)
    for k in tones:
        wave += np.cos(2 * np.pi * k * n / SAMPLES + 2 * np.pi * rng.random())
    return quantize(wave, level)


def complex_tone(k, level):
    # even samples carry the real part and odd samples the imaginary part,
    # so the packed points are exp(j 2 pi k p / 2048)
    samples = []
    for p in range(SAMPLES // 2):
        angle = 2 * math.pi * k * p / (SAMPLES // 2)
        samples.append(round_real(level * math.cos(angle)))
        samples.append(round_real(level * math.sin(angle)))
    return [max(-2048, min(2047, v)) for v in samples]


def sloped_symbol(level=2047, tones=64):
    # falling amplitude with quadratic phase keeps the time peak low, so the
    # spectrum reaches full scale after the last pass
    n = np.arange(SAMPLES)
    wave = np.zeros(SAMPLES)
    for k in range(1, tones + 1):
        amplitude = (tones + 1 - k) / tones
        wave += amplitude * np.cos(2 * np.pi * k * n / SAMPLES + math.pi * k * k / tones)
    return quantize(wave, level)


def with_extension(samples, ce_len):
    return list(samples[len(samples) - ce_len:]) + list(samples) if ce_len else list(samples)
