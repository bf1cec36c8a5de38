#!/usr/bin/env python3
import argparse
import pathlib
import random
import subprocess
import sys
from collections import Counter

sys.dont_write_bytecode = True

import reference as ref

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
BUILD = ROOT / "build" / "output2"
ICG_MODEL = ROOT / "build" / "common" / "ICGx2_ASAP7_75t_L.v"

RTL = ["rfe_booth.sv", "rfe_icg.sv", "rfe_twiddle.sv", "rfe_split.sv", "rfe_feq.sv",
       "rfe_tone_out.sv", "rfe_feq_ram.sv"]
BENCH = ["fakeram7_256x256.sv", "tb_bank.sv", "tb_output.sv"]

# line, exp, split shift, sync, probe code, mu, ref exp, ready mode, bus rate
# per mille, gap, bank kind
SYMBOLS = [
    (0, 5, 0, 0, 0, 0, 0, 0, 0, 0, "random"),
    (1, 7, 1, 0, 0, 0, 0, 1, 20, 3, "moderate"),
    (2, 12, 0, 1, 1, 0, 12, 0, 0, 0, "ties"),
    (3, 19, 0, 1, 3, 3, 4, 2, 30, 7, "moderate"),
    (0, 2, 0, 1, 0, 15, 25, 3, 0, 0, "random"),
    (1, 9, 0, 1, 2, 7, 10, 1, 40, 1, "ties"),
    (2, 11, 0, 0, 0, 0, 0, 2, 50, 0, "extreme"),
    (3, 0, 0, 1, 1, 0, 31, 1, 40, 0, "moderate"),
    (0, 19, 0, 1, 3, 15, 0, 3, 40, 2, "extreme"),
    (1, 14, 1, 0, 0, 0, 0, 3, 100, 0, "random"),
    (2, 14, 1, 1, 1, 1, 13, 2, 60, 0, "moderate"),
    (2, 6, 0, 1, 1, 2, 8, 0, 30, 0, "small"),
    (3, 3, 0, 1, 3, 0, 9, 1, 0, 0, "small"),
    (0, 4, 0, 0, 0, 0, 0, 0, 0, 5, "ties"),
    (1, 19, 0, 1, 1, 2, 4, 0, 0, 0, "tiny"),
    (3, 17, 0, 1, 3, 5, 0, 1, 20, 0, "tiny"),
    (2, 10, 0, 1, 1, 3, 9, 4, 60, 0, "moderate"),
    (1, 8, 0, 0, 0, 0, 0, 4, 30, 0, "random"),
    (0, 13, 1, 1, 3, 0, 12, 4, 80, 0, "random"),
]


def pack_word(lanes):
    value = 0
    for lane, (i, q) in enumerate(lanes):
        value |= ((i & 0xFFFF) << 16 | (q & 0xFFFF)) << (32 * lane)
    return value


def unpack_word(value, count=8):
    lanes = []
    for lane in range(count):
        word = value >> (32 * lane) & 0xFFFFFFFF
        lanes.append((signed16(word >> 16), signed16(word & 0xFFFF)))
    return lanes


def signed16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def write_words(path, words):
    path.write_text("".join("%064x\n" % pack_word(w) for w in words))


# bank images

def bank_image(rng, kind):
    extremes = [-32768, -32767, -1, 0, 1, 32766, 32767]
    def value():
        if kind == "random":
            return rng.randint(-32768, 32767)
        if kind == "extreme":
            return rng.choice(extremes) if rng.random() < 0.6 else rng.randint(-32768, 32767)
        if kind == "small":
            return rng.randint(-600, 600)
        if kind == "tiny":
            return rng.randint(-3, 3)
        return rng.randint(-3000, 3000)
    bank = [[(value(), value()) for _ in range(8)] for _ in range(256)]
    if kind == "ties":
        force_ties(rng, bank)
    return bank


def force_ties(rng, bank):
    # tones 0 and 1024 meet ties of the rounding by 13 with odd coefficients
    bank[0][0] = (4096 + 100, -100)
    bank[0][4] = (-3 * 4096, 0)
    # the split meets a tie of the rounding by 16 at a few pairs
    for b in rng.sample(range(1, 128), 24):
        m = rng.randrange(4)
        t = b + 512 * m
        low_lane, high_lane = 2 * m, 7 - 2 * m
        word_a, word_b = ref.rev(b), ref.rev(256 - b)
        for _ in range(200000):
            a = (rng.randint(-2000, 2000), rng.randint(-2000, 2000))
            c = (rng.randint(-2000, 2000), rng.randint(-2000, 2000))
            wr, wi = ref.twiddle(t)
            er, ei = a[0] + c[0], a[1] - c[1]
            o_r, o_i = a[1] + c[1], c[0] - a[0]
            pr = wr * o_r - wi * o_i
            pi = wr * o_i + wi * o_r
            values = (er * 32768 + pr, ei * 32768 + pi, er * 32768 - pr, pi - ei * 32768)
            if any(v % 65536 == 32768 for v in values):
                bank[word_a][low_lane] = a
                bank[word_b][high_lane] = c
                break


def coefficient_memory(rng, kind):
    def value():
        if kind == "unit":
            return (8192 + rng.randint(-700, 700), rng.randint(-700, 700))
        return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
    memory = [[value() for _ in range(8)] for _ in range(256)]
    # odd coefficients for tones 0 and 1024
    memory[0][0] = (8191, -8191)
    memory[0][4] = (-12287, 3)
    return memory


# build and run

def build(rtl):
    if not ICG_MODEL.exists():
        raise SystemExit(f"missing {ICG_MODEL}")
    folder = BUILD / ("obj" if rtl == ROOT / "rtl" else "obj_" + rtl.name)
    sources = [rtl / f for f in RTL] + [HERE / f for f in BENCH] + [ICG_MODEL]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "-O2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", f"-I{rtl}",
               "--top-module", "tb_output", "-Mdir", str(folder), "-o", "tb_output"]
    result = subprocess.run(command + [str(s) for s in sources], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit("build failed")
    return folder / "tb_output"


def prepare(seed):
    rng = random.Random(seed)
    folder = BUILD / f"seed_{seed}"
    folder.mkdir(parents=True, exist_ok=True)
    memories = []
    kinds = ["random", "unit", "random", "unit"]
    for line in range(4):
        memory = coefficient_memory(rng, kinds[line])
        write_words(folder / f"coef_{line}.hex", memory)
        memories.append(memory)
    records = []
    lines = []
    for index, symbol in enumerate(SYMBOLS):
        (line, exp, shift, sync, probe, mu, ref_exp, ready, bus, gap, bank_kind) = symbol
        bank = bank_image(rng, bank_kind)
        write_words(folder / f"bank_{index}.hex", bank)
        records.append(dict(line=line, bank_image=bank, exp=exp, shift=shift, sync=sync,
                            probe=probe, mu=mu, ref_exp=ref_exp, ready=ready, bus=bus))
        lines.append(f"{line} {index % 2} {exp} {shift} {sync} {probe} {mu} {ref_exp} "
                     f"{ready} {bus} {gap}\n")
    (folder / "symbols.txt").write_text("".join(lines))
    return folder, records, memories


def simulate(binary, folder, seed):
    result = subprocess.run([str(binary), f"+dir={folder}", f"+seed={seed}"],
                            capture_output=True, text=True, timeout=1200)
    (folder / "sim.out").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


# checks

class Checks:
    def __init__(self):
        self.results = []

    def add(self, name, ok, detail=""):
        self.results.append((name, ok, detail))
        if not ok:
            print(f"MISS {name}: {detail}")


def expected_word(record, snapshot, x_by_tone, word):
    p = ref.probe_value(record["probe"])
    d = record["exp"] - record["ref_exp"]
    lanes = []
    for j in range(8):
        k = ref.rev(word) + 256 * j
        wr, wi = snapshot[word][j]
        xr, xi = x_by_tone[k]
        z = (ref.sat16(ref.R(xr * wr - xi * wi, 13)), ref.sat16(ref.R(xr * wi + xi * wr, 13)))
        za = tuple(ref.sat16(v << d) if d >= 0 else ref.R(v, -d) for v in z)
        dr, di = ref.pattern(k)
        e = (ref.sat16(p * 8192 * dr - za[0]), ref.sat16(p * 8192 * di - za[1]))
        vr = p * (e[0] * dr + e[1] * di)
        vi = p * (e[1] * dr - e[0] * di)
        lanes.append((ref.sat16(wr + ref.R(wr * vr - wi * vi, 14 + record["mu"])),
                      ref.sat16(wi + ref.R(wr * vi + wi * vr, 14 + record["mu"]))))
    return lanes


def model_beats(record, coefficient):
    sys.path.insert(0, str(ROOT))
    from model import transform, equalizer
    split_beats = transform.split(record["bank_image"], record["shift"])
    by_tone = [coefficient(k) for k in range(2048)]
    model_record = equalizer.Record(enable=True, sync=bool(record["sync"]),
                                    probe=ref.probe_value(record["probe"]), mu=record["mu"],
                                    ref_exp=record["ref_exp"])
    beats, _ = equalizer.run(record["line"], split_beats, record["exp"], model_record, by_tone)
    return [(b.tone_index, b.exp, int(b.err), tuple(b.lanes)) for b in beats]


def check_run(folder, records, memories, code, output, checks, seed):
    tag = f"seed {seed}"
    checks.add(f"{tag}: simulation ends cleanly",
               code == 0 and "bench errors 0" in output and "Error" not in output,
               output[-600:] if code != 0 or "Error" in output else "")
    log = (folder / "log.txt").read_text().split("\n") if (folder / "log.txt").exists() else []
    events = []
    beats = []
    starts = {}
    dones = []
    releases = []
    for number, line in enumerate(log):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "T":
            beats.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]),
                          int(fields[5]), int(fields[6]), int(fields[7], 16)))
        elif kind == "S":
            starts[int(fields[2])] = int(fields[1])
            events.append((int(fields[1]), number, fields))
        elif kind == "D":
            dones.append(int(fields[1]))
        elif kind == "X":
            releases.append(int(fields[1]))
        elif kind in "RWMFQN":
            events.append((int(fields[1]), number, fields))
    checks.add(f"{tag}: every phase ends", len(dones) == len(records),
               f"{len(dones)} of {len(records)}")
    checks.add(f"{tag}: one bank release per phase", len(releases) == len(records),
               f"{len(releases)} of {len(records)}")
    if len(dones) != len(records):
        return None

    memory = [[list(word) for word in m] for m in memories]
    in_flight = set()
    flight_misses = []
    phase = -1
    snapshot = {}
    reads = Counter()
    writes = Counter()
    write_misses = []
    bus_misses = []
    bus_reads = 0
    refusal_misses = []
    refusals = 0
    snapshots = []
    x_by_tone = {}
    events.sort(key=lambda e: (e[0], e[1]))

    def close_phase():
        if phase < 0:
            return
        record = records[phase]
        snapshots.append(dict(snapshot))
        checks.add(f"{tag} phase {phase}: each coefficient word read once",
                   len(reads) == 256 and set(reads.values()) == {1},
                   f"{len(reads)} words, counts {sorted(set(reads.values()))}")
        if record["sync"]:
            checks.add(f"{tag} phase {phase}: each word written back once",
                       len(writes) == 256 and set(writes.values()) == {1},
                       f"{len(writes)} words")
            checks.add(f"{tag} phase {phase}: write-back data", not write_misses,
                       f"{len(write_misses)} words differ, first {write_misses[:1]}")
        else:
            checks.add(f"{tag} phase {phase}: no write-back", not writes, f"{len(writes)}")

    for cycle, _, fields in events:
        kind = fields[0]
        if kind == "S":
            close_phase()
            phase = int(fields[2])
            snapshot = {}
            reads = Counter()
            writes = Counter()
            write_misses = []
            record = records[phase]
            x_by_tone = {}
            for t, tones, values in ref.split(record["bank_image"], record["shift"]):
                for k, x in zip(tones, values):
                    x_by_tone[k] = x
            continue
        line, word = int(fields[2]), int(fields[3])
        if kind == "R":
            if phase < 0 or line != records[phase]["line"]:
                checks.add(f"{tag}: equalizer read of a foreign line", False, " ".join(fields))
                continue
            reads[word] += 1
            snapshot[word] = [tuple(v) for v in memory[line][word]]
            if records[phase]["sync"]:
                in_flight.add((line, word))
        elif kind == "W":
            written = unpack_word(int(fields[4], 16))
            writes[word] += 1
            in_flight.discard((line, word))
            record = records[phase]
            if word not in snapshot:
                write_misses.append((word, "written before read"))
            else:
                expected = expected_word(record, snapshot, x_by_tone, word)
                if written != expected:
                    write_misses.append((word, written, expected))
            memory[line][word] = list(written)
        if kind in "MFQ" and (line, word) in in_flight:
            flight_misses.append((cycle, kind, line, word))
        if kind == "N":
            refusals += 1
            if (line, word) not in in_flight:
                refusal_misses.append((cycle, line, word))
        if kind == "M":
            lane, value = int(fields[4]), int(fields[5], 16)
            memory[line][word][lane] = (signed16(value >> 16), signed16(value))
        elif kind == "F":
            value = int(fields[4], 16)
            memory[line][word] = [(signed16(value >> 16), signed16(value))] * 8
        elif kind == "Q":
            lane, value = int(fields[4]), int(fields[5], 16)
            bus_reads += 1
            i, q = memory[line][word][lane]
            if value != ((i & 0xFFFF) << 16 | (q & 0xFFFF)):
                bus_misses.append((cycle, line, word, lane))
    close_phase()
    checks.add(f"{tag}: no bus access to a word in flight", not flight_misses,
               f"{len(flight_misses)} accesses, first {flight_misses[:2]}")
    checks.add(f"{tag}: bus reads return the memory contents ({bus_reads} reads)",
               not bus_misses, f"{len(bus_misses)} differ, first {bus_misses[:1]}")
    checks.add(f"{tag}: bus accesses refused only on a word in flight ({refusals} refused)",
               not refusal_misses, f"{len(refusal_misses)} others, first {refusal_misses[:1]}")

    # beats, phase by phase in link order
    position = 0
    latencies = {}
    for index, record in enumerate(records):
        snap = snapshots[index]
        def coefficient(k, snap=snap):
            return snap[ref.rev(k & 255)][k >> 8]
        expected, _ = ref.phase(record["bank_image"], record["shift"], record["exp"],
                                record["sync"], record["probe"], record["mu"],
                                record["ref_exp"], coefficient)
        count = len(expected)
        got = beats[position:position + count]
        position += count
        misses = []
        for number, (want, beat) in enumerate(zip(expected, got)):
            t, exp, err, lanes = want
            (_, line, index_got, exp_got, err_got, last_got, data) = beat
            last = number == count - 1
            if (line, index_got, exp_got, err_got, last_got) != (record["line"], t, exp, err,
                                                                 int(last)):
                misses.append((number, "sideband", beat[:6], (record["line"], t, exp, err, last)))
            elif unpack_word(data, 4) != list(lanes):
                misses.append((number, "data", t, err))
        checks.add(f"{tag} phase {index}: {count} beats match the reference",
                   len(got) == count and not misses,
                   f"{len(got)} beats, {len(misses)} misses, first {misses[:2]}")
        model = model_beats(record, coefficient)
        checks.add(f"{tag} phase {index}: reference agrees with model/",
                   model == expected, "the two references differ")
        if got:
            latencies[index] = got[0][0] - starts[index]
    if position != len(beats):
        checks.add(f"{tag}: no extra beats", False, f"{len(beats) - position} extra")
    return latencies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, nargs="*", default=[1, 2])
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl",
                        help="folder of the design sources, for probes of the bench")
    arguments = parser.parse_args()

    binary = build(arguments.rtl.resolve())
    checks = Checks()
    for seed in arguments.seeds:
        folder, records, memories = prepare(seed)
        code, output = simulate(binary, folder, seed)
        latencies = check_run(folder, records, memories, code, output, checks, seed)
        if latencies:
            print(f"seed {seed}: cycles from op_start to the first transfer, by phase: "
                  + ", ".join(f"{i}:{latencies[i]}" for i in sorted(latencies)))

    print("rounding and saturation sites met by the reference:")
    for site, hits in sorted(ref.HITS.items()):
        print(f"  {site}: {hits}")
    passed = sum(1 for _, ok, _ in checks.results if ok)
    failed = len(checks.results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not checks.results else 0


if __name__ == "__main__":
    sys.exit(main())
