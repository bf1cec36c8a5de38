"""Clock arrivals of the placement estimate against extraction, stage by stage.

Reads two files written by scripts/clock_estimate/arrivals.tcl on one
database (CE_MODE=ext and CE_MODE=est) and prints: the register arrivals'
difference (mean, spread, tails), the stage delay error (driver input to its
sinks) by kind of net, the stages with the largest error, and the path from
the root to named registers. Stops with an error on a file that has no
register arrival.

    python3 scripts/clock_estimate/stage_error.py EXT EST [--path PIN ...]
"""
import argparse
import collections
import re
import statistics
import sys


def load(path):
    drivers, sinks = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "D" and len(fields) == 7:
                drivers[fields[1]] = (fields[2], number_or_none(fields[3]), number_or_none(fields[4]),
                                      float(fields[5]), int(fields[6]))
            elif fields[0] == "S" and len(fields) == 6:
                sinks[fields[2]] = (fields[1], number_or_none(fields[3]), number_or_none(fields[4]), fields[5])
            else:
                sys.exit(f"{path}:{number}: unparsed line")
    return drivers, sinks


def number_or_none(text):
    return None if text == "NA" else float(text)


def is_register(pin, sinks):
    master = sinks[pin][3]
    return pin.endswith("/CLK") and (master.startswith(("SDF", "DFF")))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ext")
    parser.add_argument("est")
    parser.add_argument("--path", nargs="*", default=[])
    parser.add_argument("--worst", type=int, default=15)
    args = parser.parse_args()
    ext_drivers, ext_sinks = load(args.ext)
    est_drivers, est_sinks = load(args.est)

    registers = [pin for pin in ext_sinks if is_register(pin, ext_sinks) and pin in est_sinks
                 and ext_sinks[pin][1] is not None and est_sinks[pin][1] is not None]
    if not registers:
        sys.exit("no register arrival in both files")
    delta = [ext_sinks[p][1] - est_sinks[p][1] for p in registers]
    ext_arrivals = [ext_sinks[p][1] for p in registers]
    est_arrivals = [est_sinks[p][1] for p in registers]
    print(f"registers {len(registers)}: extraction - estimate mean {statistics.mean(delta):.1f} ps, "
          f"sd {statistics.pstdev(delta):.1f}, min {min(delta):.1f}, max {max(delta):.1f}")
    print(f"arrivals: extraction {min(ext_arrivals):.1f} to {max(ext_arrivals):.1f} ps, "
          f"estimate {min(est_arrivals):.1f} to {max(est_arrivals):.1f} ps")

    by_net = collections.defaultdict(list)
    for pin, (net, *_rest) in ext_sinks.items():
        by_net[net].append(pin)
    stages = []
    for net, (driver, ext_out, ext_slew, hpwl, fanout) in ext_drivers.items():
        if net not in est_drivers:
            continue
        inst = driver.rsplit("/", 1)[0]
        inputs = [inst + "/" + pin for pin in ("A", "CLK") if inst + "/" + pin in ext_sinks]
        if not inputs:
            continue
        source = inputs[-1]
        if ext_sinks[source][1] is None or est_sinks.get(source, (0, None))[1] is None:
            continue
        loads = [p for p in by_net[net] if ext_sinks[p][1] is not None and est_sinks.get(p, (0, None))[1] is not None]
        if not loads:
            continue
        ext_stage = statistics.mean(ext_sinks[p][1] - ext_sinks[source][1] for p in loads)
        est_stage = statistics.mean(est_sinks[p][1] - est_sinks[source][1] for p in loads)
        master = ext_sinks[source][3]
        kind = "gate output" if master.startswith("ICG") else re.sub(r"[_0-9].*", "", net.split("/")[-1]) or "other"
        stages.append((net, master, kind, hpwl, fanout, ext_stage, est_stage, ext_slew, est_drivers[net][2]))
    errors = [s[5] - s[6] for s in stages]
    print(f"stages {len(stages)}: error mean {statistics.mean(errors):.2f} ps, sd {statistics.pstdev(errors):.2f}, "
          f"over +10 ps {sum(e > 10 for e in errors)}, under -10 ps {sum(e < -10 for e in errors)}")
    groups = collections.defaultdict(list)
    for stage in stages:
        groups[(stage[1], stage[2])].append(stage)
    print("master / kind of net: count, mean half-perimeter um, stage ext / est ps, error mean / max")
    for key in sorted(groups, key=lambda k: -len(groups[k])):
        rows = groups[key]
        print(f"  {key[0]:22s} {key[1]:12s} {len(rows):5d} {statistics.mean(r[3] for r in rows):6.1f} "
              f"{statistics.mean(r[5] for r in rows):6.1f} / {statistics.mean(r[6] for r in rows):6.1f} "
              f"{statistics.mean(r[5] - r[6] for r in rows):6.1f} / {max(r[5] - r[6] for r in rows):6.1f}")
    print(f"largest stage errors (net, master, half-perimeter um, fanout, ext / est ps, error):")
    for stage in sorted(stages, key=lambda s: -(s[5] - s[6]))[:args.worst]:
        print(f"  {stage[0]:45s} {stage[1]:20s} {stage[3]:6.1f} {stage[4]:3d} "
              f"{stage[5]:6.1f} / {stage[6]:6.1f} {stage[5] - stage[6]:+6.1f}")

    driver_of = {net: values[0] for net, values in ext_drivers.items()}

    def parent(pin):
        net = ext_sinks[pin][0]
        if net not in driver_of:
            return None
        inst = driver_of[net].rsplit("/", 1)[0]
        for name in ("A", "CLK"):
            if inst + "/" + name in ext_sinks:
                return inst + "/" + name
        return None

    for pin in args.path:
        if pin not in ext_sinks:
            sys.exit(f"{pin}: not a clock pin in {args.ext}")
        print(f"path to {pin} (pin, master, extraction, estimate, difference in ps):")
        while pin:
            net, arrival, _slew, master = ext_sinks[pin]
            estimate = est_sinks[pin][1]
            print(f"  {pin:50s} {master:20s} {arrival:7.1f} {estimate:7.1f} {arrival - estimate:+6.1f}")
            pin = parent(pin)


if __name__ == "__main__":
    main()
