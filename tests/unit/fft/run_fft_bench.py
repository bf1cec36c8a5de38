#!/usr/bin/env python3
"""Unit bench of rfe_fft and rfe_twiddle against fft_reference."""

import argparse
import math
import pathlib
import random
import subprocess
import sys

import numpy

import fft_reference as ref

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent.parent
BUILD = ROOT / "build" / "fft"
PASS_CYCLE_LIMIT = 545
DFT_ERROR_LIMIT = 64


def build(top, sources, include):
    folder = BUILD / f"obj_{top}"
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               f"-I{include}", "--top-module", top, "-Mdir", str(folder),
               "-o", top] + [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise SystemExit(f"build of {top} failed")
    return folder / top


def run(binary, arguments, timeout=300):
    result = subprocess.run([str(binary)] + arguments, capture_output=True,
                            text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


# cases

def random_samples(rng):
    return [rng.randint(-2048, 2047) for _ in range(4096)]


def tone_samples(tone, amplitude):
    samples = []
    for p in range(2048):
        angle = 2 * math.pi * tone * p / 2048
        samples.append(round(amplitude * math.cos(angle)))
        samples.append(round(amplitude * math.sin(angle)))
    return [max(-2048, min(2047, s)) for s in samples]


def cases(seed):
    rng = random.Random(seed)
    listed = []
    for n in range(5):
        listed.append((f"random {n}", ref.samples_to_points(random_samples(rng)), None))
    listed.append(("full-scale dc -2048", ref.samples_to_points([-2048] * 4096), None))
    listed.append(("full-scale dc +2047", ref.samples_to_points([2047] * 4096), None))
    alternating = [2047 if (n // 2) % 2 else -2048 for n in range(4096)]
    listed.append(("full-scale alternating", ref.samples_to_points(alternating), None))
    listed.append(("full-scale extremes",
                   ref.samples_to_points([rng.choice((-2048, 2047)) for _ in range(4096)]), None))
    listed.append(("full-scale tone 77", ref.samples_to_points(tone_samples(77, 2047)), None))
    listed.append(("full-scale tone 1023", ref.samples_to_points(tone_samples(1023, 2047)), None))
    listed.append(("impulse", ref.samples_to_points([-2048] + [0] * 4095), None))
    listed.append(("zero", ref.samples_to_points([0] * 4096), None))
    wide = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(2048)]
    listed.append(("16-bit points, shifts 000000", wide, [0] * 6))
    listed.append(("16-bit points, shifts 333333", wide, [3] * 6))
    extreme = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(2048)]
    listed.append(("16-bit extremes, shifts 000000", extreme, [0] * 6))
    listed.append(("16-bit extremes, shifts 120312", extreme, [1, 2, 0, 3, 1, 2]))
    ties = [(rng.choice((-1, 1)) * (rng.randint(0, 4095) * 8 + 4),
             rng.choice((-1, 1)) * (rng.randint(0, 4095) * 8 + 4)) for _ in range(2048)]
    listed.append(("rounding ties, shifts 321321", ties, [3, 2, 1, 3, 2, 1]))
    # -16385 times W^0 leaves 0x4001 below bit 15, where only bit 0 makes R round up
    sticky = [(0, 0)] * 2048
    sticky[0] = (-16385, -16385)
    sticky[1] = (16385, 16385)
    listed.append(("product rounding, lowest bit", sticky, [0] * 6))
    return listed


def parse(output):
    passes = []
    errors = None
    for line in output.splitlines():
        words = line.split()
        if line.startswith("pass "):
            passes.append((int(words[3]), int(words[5]), int(words[7])))
        elif line.startswith("bench errors"):
            errors = int(words[2])
    return passes, errors


def compare_images(got, want):
    misses = []
    for w in range(ref.WORDS):
        for j in range(ref.LANES):
            if got[w][j] != want[w][j]:
                misses.append((w, j, got[w][j], want[w][j]))
    return misses


def dft_error(points, final, shifts):
    # distance from the exact DFT, in output LSBs
    spectrum = numpy.fft.fft([complex(i, q) for i, q in points]) / 2 ** sum(shifts)
    worst = 0.0
    for k in range(ref.POINTS):
        word, lane = ref.digit_reverse(k % 256), k // 256
        worst = max(worst, abs(complex(*final[word][lane]) - spectrum[k]))
    return worst


def model_check(samples_points, shifts, peaks, image):
    # the project's model, where it is present; returns (agrees, note)
    try:
        sys.path.insert(0, str(ROOT))
        from model import transform as model_transform
    except ImportError:
        return True, "model absent, not compared"
    samples = []
    for i, q in samples_points:
        samples += [i // 16, q // 16]
    result = model_transform.fft(samples)
    if result.shifts[:6] != shifts or result.peaks[1:] != peaks:
        return False, f"model shifts {result.shifts[:6]} peaks {result.peaks[1:]}"
    if [list(map(tuple, word)) for word in result.bank] != image:
        return False, "model image differs"
    return True, "model agrees"


def fft_cases(binary, seed, only):
    failures = 0
    count = 0
    for number, (name, points, forced) in enumerate(cases(seed)):
        if only and only not in name:
            continue
        count += 1
        bank1 = number % 2 == 1
        gap = (number * 3) % 5
        stem = BUILD / f"case{number}"
        stem.with_suffix(".in").write_text(ref.image_to_hex(ref.natural_image(points)))
        arguments = [f"+input={stem.with_suffix('.in')}", f"+output={stem.with_suffix('.out')}",
                     f"+gap={gap}"]
        if bank1:
            arguments.append("+bank1")
        if forced is not None:
            arguments.append("+shifts=" + "".join(str(s) for s in forced))
        code, output = run(binary, arguments)
        passes, bench_errors = parse(output)

        final, shifts, peaks = ref.transform(points, forced)
        want = ref.final_image(final)
        problems = []
        if code != 0 or bench_errors is None or len(passes) != 6:
            problems.append(f"run ended badly (code {code})\n{output[-2000:]}")
        else:
            if bench_errors:
                problems.append(f"{bench_errors} bench errors\n{output[-2000:]}")
            if [p[0] for p in passes] != shifts:
                problems.append(f"shifts {[p[0] for p in passes]}, reference {shifts}")
            if [p[1] for p in passes] != peaks:
                problems.append(f"peaks {[p[1] for p in passes]}, reference {peaks}")
            slow = [p[2] for p in passes if p[2] > PASS_CYCLE_LIMIT]
            if slow:
                problems.append(f"passes of {slow} cycles")
            got = ref.hex_to_image(stem.with_suffix(".out").read_text())
            misses = compare_images(got, want)
            if misses:
                problems.append(f"{len(misses)} lanes differ, first {misses[:3]}")

        notes = [f"shifts {''.join(map(str, shifts))}",
                 f"cycles {passes[0][2] if passes else '-'}",
                 f"bank {int(bank1)}"]
        if forced is None and not problems:
            error = dft_error(points, want, shifts)
            notes.append(f"dft error {error:.1f} lsb")
            if error > DFT_ERROR_LIMIT:
                problems.append(f"reference is {error:.1f} lsb from the DFT")
            if all(i % 16 == 0 and q % 16 == 0 for i, q in points):
                agrees, note = model_check(points, shifts, peaks, want)
                notes.append(note)
                if not agrees:
                    problems.append(note)
        status = "FAIL" if problems else "ok"
        failures += bool(problems)
        print(f"{status:4} {name:32} {', '.join(notes)}")
        for problem in problems:
            print(f"     {problem}")
    return count, failures


def twiddle_case(binary):
    output_file = BUILD / "twiddle.out"
    code, output = run(binary, [f"+output={output_file}"])
    passes, bench_errors = parse(output)
    if code != 0 or bench_errors is None:
        print(f"FAIL twiddle bench ended badly (code {code})\n{output[-2000:]}")
        return 1
    seen = set()
    misses = []
    for line in output_file.read_text().splitlines():
        index, wr, wi = (int(v) for v in line.split())
        seen.add(index)
        want = ref.twiddle(index)
        got = (wr - 65536 if wr >= 32768 else wr, wi - 65536 if wi >= 32768 else wi)
        if got != want:
            misses.append((index, got, want))
    problems = []
    if bench_errors:
        problems.append(f"{bench_errors} bench errors")
    if len(seen) != 4096:
        problems.append(f"only {len(seen)} indices logged")
    if misses:
        problems.append(f"{len(misses)} indices differ, first {misses[:3]}")
    print(f"{'FAIL' if problems else 'ok':4} {'twiddle, all 4096 indices':32}")
    for problem in problems:
        print(f"     {problem}")
    return int(bool(problems))


def main():
    parser = argparse.ArgumentParser(description="rfe_fft unit bench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", default="", help="run the cases whose name contains this")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl",
                        help="folder of rfe_fft.sv and rfe_twiddle.sv, for trying a changed copy")
    arguments = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    rtl = arguments.rtl
    twiddle_binary = build("tb_twiddle", [rtl / "rfe_twiddle.sv", HERE / "tb_twiddle.sv"], rtl)
    fft_binary = build("tb_fft", [rtl / "rfe_fft.sv", rtl / "rfe_twiddle.sv",
                                  ROOT / "rtl" / "rfe_tm_ram.sv", HERE / "fakeram7_256x256.sv",
                                  HERE / "tb_fft.sv"], rtl)

    failures = twiddle_case(twiddle_binary)
    count, fft_failures = fft_cases(fft_binary, arguments.seed, arguments.only)
    failures += fft_failures
    print(f"{count + 1 - failures} of {count + 1} cases pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
