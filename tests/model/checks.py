import math

import numpy as np

from model import transform
from model.link import lane_tones

RADIX = (4, 4, 4, 4, 4, 2)
TWIDDLE_STEP = 1 / 32768


def rounding_variance(shift):
    return (1 + 2 / 4 ** shift) / 12


def z_budget(shifts, peaks):
    # per-component sigma and worst-case bound of the bank error, in bank lsb
    total = sum(shifts[:6])
    variance = 0.0
    bound = 0.0
    applied = 0
    for p in range(6):
        shift = shifts[p]
        applied += shift
        scale = 2.0 ** (applied - total)
        fan_in = math.prod(RADIX[p:])
        fan_out = math.prod(RADIX[p + 1:])

        # pass 1 input rounding is exact, points being multiples of 16
        if shift and p:
            variance += fan_in * rounding_variance(shift) * scale ** 2
            bound += fan_in * math.sqrt(0.5) * scale

        if RADIX[p] == 4:
            magnitude = math.sqrt(2) * peaks[p + 1]
            variance += fan_out * (1 / 12 + magnitude ** 2 * TWIDDLE_STEP ** 2 / 6) * scale ** 2
            bound += fan_out * (math.sqrt(0.5) + magnitude * TWIDDLE_STEP * math.sqrt(2)) * scale
    return math.sqrt(variance), bound


def x_budget(shifts, peaks):
    sigma_z, bound_z = z_budget(shifts, peaks)
    s7 = shifts[6]
    odd = 2 * math.sqrt(2) * peaks[6] * 2.0 ** -s7
    variance = (sigma_z * 2.0 ** -s7) ** 2 + 1 / 12 + (odd / 2) ** 2 * TWIDDLE_STEP ** 2 / 6
    bound = 2 * bound_z * 2.0 ** -s7 + 0.5 + odd / 2 * TWIDDLE_STEP * math.sqrt(2)
    if s7:
        variance += rounding_variance(s7)
        bound += 1.0
    return math.sqrt(variance), bound


def bank_tones(bank):
    return np.array([complex(*transform.bank_tone(bank, k)) for k in range(2048)])


def z_reference(samples, shifts):
    points = 16 * (np.array(samples[0::2]) + 1j * np.array(samples[1::2]))
    return np.fft.fft(points) * 2.0 ** -sum(shifts[:6])


def x_reference(samples, exponent):
    return np.fft.rfft(16 * np.array(samples, dtype=float))[:2048] * 2.0 ** -exponent


def component_error(model, reference):
    return max(np.max(np.abs(model.real - reference.real)),
               np.max(np.abs(model.imag - reference.imag)))


def split_tones(beats):
    tones = np.zeros(2048, dtype=complex)
    for _, numbers, values in beats:
        for k, value in zip(numbers, values):
            tones[k] = complex(*value)
    return tones


def accuracy(samples, fft=transform.fft, split=transform.split):
    result = fft(samples)
    sigma_z, bound_z = z_budget(result.shifts, result.peaks)
    sigma_x, bound_x = x_budget(result.shifts, result.peaks)
    error_z = component_error(bank_tones(result.bank), z_reference(samples, result.shifts))
    error_x = component_error(split_tones(split(result.bank, result.shifts[6])),
                              x_reference(samples, result.exponent))
    return dict(result=result, error_z=error_z, sigma_z=sigma_z, bound_z=bound_z,
                error_x=error_x, sigma_x=sigma_x, bound_x=bound_x)


def accuracy_misses(samples, fft=transform.fft, split=transform.split, sigmas=6):
    report = accuracy(samples, fft, split)
    misses = []
    for name in ("z", "x"):
        error = report["error_" + name]
        limit = min(report["bound_" + name], sigmas * report["sigma_" + name] + 1)
        if error > limit:
            misses.append("%s error %.2f above %.2f" % (name, error, limit))
    return misses


def lane_misses(beats):
    misses = []
    for t, numbers, _ in beats:
        if tuple(numbers) != lane_tones(t):
            misses.append("beat %d carries %s" % (t, numbers))
    return misses


def twiddle_misses(table):
    misses = []
    for k, (wr, wi) in enumerate(table):
        angle = 2 * math.pi * k / 4096
        for value, exact in ((wr, 32768 * math.cos(angle)), (wi, -32768 * math.sin(angle))):
            expected_max = 32767 if exact >= 32767.5 else None
            if expected_max is not None:
                if value != expected_max:
                    misses.append(k)
            elif abs(value - exact) > 0.5 or not -32768 <= value <= 32767:
                misses.append(k)
    return sorted(set(misses))
