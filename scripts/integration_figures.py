import argparse
import functools
import json
import re
import statistics
import sys
import tomllib
from pathlib import Path

CLOCKS = ["core_clk", "fab_clk"]
CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
CHIP_INSTANCES = 4
INTERFACES = [
    ("pass-through in", ["pt_in_"]),
    ("samples", ["smp_", "frm_"]),
    ("pass-through out", ["pt_out_"]),
    ("tone link", ["tone_"]),
    ("test", ["scan_", "test_mode"]),
    ("core clock and reset", ["core_clk", "core_rst_n"]),
    ("bus, fabric clock and reset", ["ahb_", "fab_"]),
]
FAMILIES = ["pt_in_", "pt_out_", "smp_", "frm_", "tone_", "ahb_", "scan_"]
LEF_SKIPPED = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "MACRO", "FOREIGN", "CLASS", "PORT")
CHECKOUT = Path(__file__).resolve().parent.parent
LIMITS = CHECKOUT / "signoff" / "lecce_rfe.limits.toml"

roots = {}
missing = []


class Missing(Exception):
    pass


def show(path):
    for label, root in roots.items():
        if root and Path(path).is_relative_to(root):
            return f"{label}/{Path(path).relative_to(root)}"
    return str(path)


def lack(what, where):
    print(f"missing: {what} ({where})")
    missing.append(what)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Missing(f"{show(path)}: {error.strerror}")


def read_lines(path):
    try:
        with open(path) as stream:
            yield from enumerate(stream, 1)
    except OSError as error:
        raise Missing(f"{show(path)}: {error.strerror}")


def unparsed(path, number, line):
    return Missing(f"{show(path)}:{number}: unparsed line: {line.strip()[:80]}")


def table(header, rows, source):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        for index, cell in enumerate(row):
            print(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    print()
    print(f"source: {source}")
    print()


def ps(value):
    return f"{value:.1f}"


def series(values):
    values = sorted({round(value, 3) for value in values})
    steps = {round(after - before, 3) for before, after in zip(values, values[1:])}
    if len(steps) == 1:
        return f"{values[0]:g} + {steps.pop():g} k, k = 0 to {len(values) - 1}"
    return ", ".join(f"{value:g}" for value in values)


def runs(starts):
    groups = []
    for value in sorted(starts):
        group = groups[-1] if groups else None
        if group and (len(group) == 1 or abs(value - group[-1] - (group[-1] - group[-2])) < 1e-3):
            group.append(value)
        else:
            groups.append([value])
    return ", ".join(f"at {group[0]:g}" if len(group) == 1 else
                     f"{group[0]:g} to {group[-1]:g} every {group[1] - group[0]:.2f} ({len(group)})" for group in groups)


# port names

def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def bit_ranges(bits):
    spans = []
    for bit in sorted(bits, reverse=True):
        if spans and spans[-1][1] == bit + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in spans)


def compress(names, every):
    names = set(names)
    collapsed = {}
    for family in FAMILIES:
        members = {name for name in every if name.startswith(family)}
        if len({split_bit(name)[0] for name in members}) > 2 and members <= names:
            collapsed.update((split_bit(name)[0], family + "*") for name in members)
    buses = {}
    for name in sorted(names, key=split_bit):
        base, bit = split_bit(name)
        buses.setdefault(base, set()).add(bit)
    parts = []
    for base, bits in buses.items():
        part = collapsed.get(base) or (base if bits == {None} else f"{base}[{bit_ranges(bits)}]")
        if part not in parts:
            parts.append(part)
    return ", ".join(f"``{part}``" for part in parts)


# readers

def read_report(signoff):
    path = signoff / "report.json"
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Missing(f"{show(path)}: {error}")


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Missing(f"report.json figures.{name}")
    return value


def check_item(report, check, name):
    for item in report.get("checks", {}).get(check, {}).get("items", []):
        if item.get("name") == name:
            return item["text"]
    raise Missing(f"report.json checks.{check} item {name}")


def read_lef(path):
    lef = {"dbu": None, "size": None, "pins": {}, "obs": {}}
    pin = layer = None
    in_obs = False
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        words = raw.strip().rstrip(";").split()
        if not words or words[0] in LEF_SKIPPED:
            continue
        key = words[0]
        if key == "DATABASE" and len(words) == 3:
            lef["dbu"] = int(words[2])
        elif key == "SIZE" and len(words) == 4:
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN" and len(words) == 2:
            pin = lef["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": []})
            layer = None
        elif key in ("DIRECTION", "USE") and pin is not None and len(words) == 2:
            pin[key.lower()] = words[1]
        elif key == "OBS" and len(words) == 1:
            in_obs, pin, layer = True, None, None
        elif key == "LAYER" and len(words) == 2:
            layer = words[1]
        elif key == "RECT" and len(words) == 5 and layer is not None and (in_obs or pin is not None):
            box = tuple(float(value) for value in words[1:])
            if in_obs:
                lef["obs"].setdefault(layer, []).append(box)
            else:
                pin["shapes"].append((layer, box))
        elif key == "END":
            if len(words) == 1:
                in_obs = False
            elif pin is not None and words[1] in lef["pins"]:
                pin = None
            layer = None
        else:
            raise unparsed(path, number, raw)
    if lef["size"] is None or lef["dbu"] is None or not lef["pins"]:
        raise Missing(f"{show(path)}: no SIZE, UNITS or PIN")
    return lef


def read_sta(path, kinds):
    records = {kind: [] for kind in kinds}
    for _, line in read_lines(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in records:
            records[fields[0]].append(fields[1:])
    return records


def group_at(text, start, path):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    raise Missing(f"{show(path)}: unbalanced braces")


@functools.cache
def read_clock_pin(path, clock):
    text = read_text(path)
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(fF|pF)\s*\)", text)
    supply = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)", text)
    match = re.search(rf'\bpin\s*\(\s*"?{clock}"?\s*\)\s*\{{', text)
    if not (unit and load and supply and match):
        raise Missing(f"{show(path)}: time_unit, capacitive_load_unit, voltage_map or pin {clock}")
    to_ps = 1000.0 if unit[1] == "ns" else 1.0
    group = group_at(text, match.start(), path)
    capacitance = re.search(r"\bcapacitance\s*:\s*([\d.]+)", group)
    paths = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", group):
        body = group_at(group, timing.start(), path)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        rise = re.search(r'cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-\d.]+)"\s*\)', body)
        if kind and kind[1].endswith("clock_tree_path"):
            if not rise:
                raise Missing(f"{show(path)}: {clock} {kind[1]} has no scalar cell_rise")
            paths[kind[1]] = float(rise[1]) * to_ps
    if not capacitance or set(paths) != {"min_clock_tree_path", "max_clock_tree_path"}:
        raise Missing(f"{show(path)}: {clock} capacitance, min_clock_tree_path or max_clock_tree_path")
    femtofarads = float(capacitance[1]) * (1000.0 if load[1] == "pF" else 1.0)
    return femtofarads, paths, float(supply[1]), to_ps


# sections

def run_summary(report, signoff):
    print(f"run: {report.get('name')} top {report.get('top')}, verdict {report.get('verdict')}")
    unsettled = [f"{name} ({check['status']})" for name, check in report.get("checks", {}).items()
                 if check.get("status") not in ("pass", "n/a")]
    print(f"checks not passed: {', '.join(unsettled) or 'none'}")
    print(f"source: {show(signoff / 'report.json')}")
    print()


def outline(report, flow, signoff):
    die = figure(report, "die_width_um"), figure(report, "die_height_um")
    core = figure(report, "core_width_um"), figure(report, "core_height_um")
    path = flow / "results/asap7/lecce_rfe/base/6_final.def"
    dbu, origins = None, []
    for number, line in read_lines(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("ROW "):
            words = line.split()
            origins.append((int(words[3]), int(words[4])))
        elif line.startswith("COMPONENTS"):
            break
    if not dbu or not origins:
        raise Missing(f"{show(path)}: no UNITS or ROW before COMPONENTS")
    west, south = (min(values) / dbu for values in zip(*origins))
    print(f"die {die[0]:.2f} x {die[1]:.2f} um, {figure(report, 'die_area_um2'):,.0f} um2")
    print(f"core {core[0]:.2f} x {core[1]:.2f} um, in from the west {west:.2f}, south {south:.2f}, "
          f"east {die[0] - west - core[0]:.2f}, north {die[1] - south - core[1]:.2f} um")
    print(f"source: {show(signoff / 'report.json')} figures die_* and core_*, rows of {show(path)}")
    print()
    return dbu


def pins(lef, path):
    width, height = lef["size"]
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    placed = {}
    for name, pin in signals.items():
        if len(pin["shapes"]) != 1:
            raise Missing(f"{show(path)}: pin {name} has {len(pin['shapes'])} shapes, one expected")
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        edges = [edge for edge, touches in (("west", x1 == 0), ("east", abs(x2 - width) < 1e-6),
                                            ("south", y1 == 0), ("north", abs(y2 - height) < 1e-6)) if touches]
        if len(edges) != 1:
            raise Missing(f"{show(path)}: pin {name} is not on one edge of the outline")
        along = (x1 + x2) / 2 if edges[0] in ("north", "south") else (y1 + y2) / 2
        size = (x2 - x1, y2 - y1) if edges[0] in ("north", "south") else (y2 - y1, x2 - x1)
        placed[name] = (edges[0], layer, along, size)

    rows, grouped = [], set()
    for interface, prefixes in INTERFACES:
        names = [name for name in placed if name not in grouped and any(name.startswith(prefix) for prefix in prefixes)]
        if not names:
            raise Missing(f"{show(path)}: no pin of the interface {interface}")
        grouped.update(names)
        edges = sorted({placed[name][0] for name in names})
        spans = []
        for edge in edges:
            spots = [placed[name][2] for name in names if placed[name][0] == edge]
            spans.append(f"{'x' if edge in ('north', 'south') else 'y'} {min(spots):.2f} to {max(spots):.2f}")
        rows.append([interface, compress(names, signals), ", ".join(edges),
                     ", ".join(sorted({placed[name][1] for name in names})), "; ".join(spans), str(len(names))])
    if stray := sorted(set(placed) - grouped):
        raise Missing(f"{show(path)}: pins in no interface: {', '.join(stray[:5])}")

    sizes = sorted({f"{along:.3f} x {across:.3f}" for _, _, _, (along, across) in placed.values()})
    print(f"signal pins: {len(placed)}, shapes {', '.join(sizes)} um (along x across the edge)")
    for edge in ("west", "east", "north", "south"):
        spots = sorted(along for where, _, along, _ in placed.values() if where == edge)
        layers = sorted({layer for where, layer, _, _ in placed.values() if where == edge})
        pitch = min((after - before for before, after in zip(spots, spots[1:])), default=None)
        print(f"{edge}: {len(spots)} pins" + (f" on {', '.join(layers)}" if layers else "")
              + (f", closest pitch {pitch:.3f} um" if pitch is not None else ""))
    for name in ("core_clk", "core_rst_n", "fab_clk", "fab_rst_n", "pt_in_data[1]", "pt_out_data[1]"):
        if name not in placed:
            raise Missing(f"{show(path)}: no pin {name}")
        edge, _, along, _ = placed[name]
        print(f"{name} on the {edge} edge at {'x' if edge in ('north', 'south') else 'y'} {along:.2f}")
    print()
    table(["Interface", "Ports", "Edge", "Layer", "Span (um)", "Pins"], rows,
          f"{show(path)}, pin centres along the edge from the lower left corner")


def layers(lef, path):
    width, height = lef["size"]
    rows = []
    names = sorted(set(lef["obs"]) | {layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]},
                   key=lambda layer: (len(layer), layer))
    for layer in names:
        boxes = lef["obs"].get(layer, [])
        whole = any(box == (0.0, 0.0, width, height) for box in boxes)
        obstructed = "whole outline" if whole else (f"{len(boxes)} shapes" if boxes else "none")
        straps = []
        for supply in ("VDD", "VSS"):
            owned = lef["pins"].get(supply, {"shapes": []})["shapes"]
            shapes = [box for shape_layer, box in owned if shape_layer == layer]
            if not shapes:
                continue
            across_y = [box for box in shapes if box[2] - box[0] > box[3] - box[1]]
            across_x = [box for box in shapes if box not in across_y]
            for boxes_of, axis, low, high in ((across_y, "y", 1, 3), (across_x, "x", 0, 2)):
                if boxes_of:
                    widths = sorted({f"{box[high] - box[low]:.2f}" for box in boxes_of})
                    straps.append(f"``{supply}`` {len(boxes_of)} straps {'/'.join(widths)} um wide, "
                                  f"{axis} {runs([box[low] for box in boxes_of])}")
        signal = sorted({name for name, pin in lef["pins"].items()
                         if pin["use"] not in ("POWER", "GROUND") and any(shape[0] == layer for shape in pin["shapes"])})
        pins_text = "; ".join(straps + ([f"{len(signal)} signal pins"] if signal else [])) or "none"
        rows.append([layer, obstructed, pins_text])
    table(["Layer", "Obstructed in the abstract", "Pin shapes"], rows, f"{show(path)}, strap starts at their lower edge")


def supply(report, signoff, views, dbu):
    volts, points = {}, {}
    for net in ("VDD", "VSS"):
        path = signoff / "ir" / f"{net}.tcl"
        text = read_text(path)
        found = re.search(r'^set ::so::volts "([\d.]+)"', text, re.M)
        listed = re.search(r"^set ::so::sources (.*)$", text, re.M)
        box = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
        sources = re.findall(box, listed[1]) if listed else []
        if not found or not sources:
            raise Missing(f"{show(path)}: no ::so::volts or ::so::sources")
        volts[net] = float(found[1])
        points[net] = [(layer, (int(a) + int(c)) / 2 / dbu, (int(b) + int(d)) / 2 / dbu) for layer, a, b, c, d in sources]
    corners = []
    for corner in CORNERS:
        _, _, level, _ = read_clock_pin(views / f"lecce_rfe_{corner.lower()}.lib", CLOCKS[0])
        corners.append(f"{level:.2f} V at {corner}")
    print(f"supply {volts['VDD']:.2f} V in the static drop analysis, {', '.join(corners)}")
    print(f"source: {show(signoff / 'ir/VDD.tcl')}, {show(views)}/lecce_rfe_{{ss,ff}}.lib voltage_map")
    print()
    table(["Rail", "Feed points", "Layer", "x (um)", "y (um)"],
          [[f"``{net}``", str(len(spots)), ", ".join(sorted({spot[0] for spot in spots})),
            series(spot[1] for spot in spots), series(spot[2] for spot in spots)] for net, spots in points.items()],
          f"{show(signoff / 'ir')}/{{VDD,VSS}}.tcl ::so::sources, centres, {dbu} units a micron")

    rows = []
    for net in ("VDD", "VSS"):
        text = check_item(report, "ir", f"drop/{net}")
        match = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)", text)
        if not match:
            raise Missing(f"report.json checks.ir item drop/{net}: unparsed: {text}")
        drop, budget = float(match[1]), float(match[2])
        per_percent = volts["VDD"] * 10
        shares = (budget, drop, budget - drop)
        rows.append([f"``{net}``", *(f"{share:.3g}% ({share * per_percent:.1f} mV)" for share in shares)])
        print(f"worst {net} drop at {match[4]}")
    print()
    table(["Rail", "Budget", "Block, at its feed points", "Left to the chip's grid and bumps"], rows,
          f"{show(signoff / 'report.json')} checks.ir drop/VDD and drop/VSS, mV of the {volts['VDD']:.2f} V supply")


def power(report, signoff):
    text = check_item(report, "power", "total")
    print(f"power: {text}")
    print()
    path = signoff / "power" / "instances.tsv"
    parts = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    macros = {}
    for number, line in read_lines(path):
        fields = line.rstrip("\n").split("\t")
        if number == 1:
            if fields != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise unparsed(path, number, line)
            continue
        try:
            if len(fields) != 6:
                raise ValueError
            watts = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            raise unparsed(path, number, line)
        if fields[1].startswith("fakeram"):
            count, milliwatts = macros.get(fields[1], (0, 0.0))
            macros[fields[1]] = (count + 1, milliwatts + watts[3])
        else:
            for part, value in zip(parts, watts):
                parts[part] += value
    total = figure(report, "power_mw")
    added = total - sum(parts.values()) - sum(milliwatts for _, milliwatts in macros.values())
    try:
        stated = tomllib.loads(read_text(LIMITS))["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise Missing(f"{show(LIMITS)}: power.macro_mw: {error}")
    if set(stated) != set(macros) or abs(sum(count * stated[name] for name, (count, _) in macros.items()) - added) > 0.05:
        raise Missing(f"stated SRAM power: {show(LIMITS)} states {stated}, the run adds {added:.2f} mW")

    rows = [[f"standard cells, {part}", f"{value:.1f}"] for part, value in parts.items()]
    for name, (count, milliwatts) in sorted(macros.items()):
        rows.append([f"{count} x ``{name}``, from its Liberty", f"{milliwatts:.1f}"])
    for name, (count, _) in sorted(macros.items()):
        rows.append([f"{count} x ``{name}`` at {stated[name]:g} mW each (stated, estimate)",
                     f"{count * stated[name]:.1f}"])
    rows.append(["block", f"{total:.1f}"])
    rows.append([f"{CHIP_INSTANCES} instances", f"{CHIP_INSTANCES * total:.0f}"])
    table(["Part", "Power (mW)"], rows,
          f"{show(path)} per instance, {show(signoff / 'report.json')} power_mw, {show(LIMITS)} power.macro_mw")


def clocks(report, signoff, views, own):
    rows, models = [], []
    for clock in CLOCKS:
        period = figure(report, f"period_{clock}_ns")
        capacitance, _, _, _ = read_clock_pin(views / "lecce_rfe_ss.lib", clock)
        rate = f"{1 / period:.4g} GHz" if period < 1 else f"{1e3 / period:.4g} MHz"
        rows.append([f"``{clock}``", f"{period:g} ns ({rate})", f"{capacitance:.1f} fF"])
    table(["Clock", "Period", "Pin capacitance (SS)"], rows,
          f"{show(signoff / 'report.json')} period_*_ns, {show(views / 'lecce_rfe_ss.lib')} clock pins")

    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            path = signoff / "timing" / "func" / corner / "sta.tsv"
            arrivals = [float(fields[2]) * 1e3 for fields in read_sta(path, ["sink"])["sink"] if fields[0] == clock]
            if not arrivals:
                raise Missing(f"{show(path)}: no sink records of {clock}")
            rows.append([f"``{clock}``", corner, ps(min(arrivals)), ps(statistics.fmean(arrivals)), ps(max(arrivals)),
                         f"{len(arrivals):,}"])
    table(["Clock", "Corner", "Earliest register (ps)", "Mean (ps)", "Latest register (ps)", "Registers"], rows,
          f"sink records of {show(signoff / 'timing/func')}/{{SS,FF}}/sta.tsv, mode func: one a register clock pin, "
          "midway between its early and late arrival, SRAM clock pins left out")

    for clock in CLOCKS:
        spans = []
        for corner in CORNERS:
            _, paths, _, _ = read_clock_pin(views / f"lecce_rfe_{corner.lower()}.lib", clock)
            spans.append(f"{ps(paths['min_clock_tree_path'])} to {ps(paths['max_clock_tree_path'])} ps at {corner}")
        models.append(f"{clock} rising, min_clock_tree_path to max_clock_tree_path: {', '.join(spans)}")
    print("\n".join(models))
    print(f"source: {show(views)}/lecce_rfe_{{ss,ff}}.lib")
    print()

    if own is None:
        lack("clock skew over register and SRAM clock pins", "no --own folder given, check-clock-final.log")
        print()
        return
    path = own / "check-clock-final.log"
    text = read_text(path)
    heading = re.search(r"^clock trees of .*$", text, re.M)
    found = {match[1]: match.groups()[1:] for match in re.finditer(
        r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\S+)$", text, re.M)}
    if not heading or set(CLOCKS) - set(found):
        raise Missing(f"{show(path)}: no clock tree table of {', '.join(CLOCKS)}")
    print(heading[0])
    for clock in CLOCKS:
        sinks, macros, low, mean, high, skew, limit = found[clock]
        print(f"{clock}: skew {skew} ps" + (f" (limit {limit} ps)" if limit != "-" else "")
              + f" over {sinks} clock pins ({macros} of SRAMs), late arrival {low} to {high} ps, mean {mean} ps")
    print(f"source: {show(path)}")
    print()


def late_outputs(views):
    lines = []
    for corner in CORNERS:
        _, _, _, to_ps = read_clock_pin(views / f"lecce_rfe_{corner.lower()}.lib", CLOCKS[0])
        path = views / f"model_{corner.lower()}.outputs.tsv"
        worst = None
        for number, line in read_lines(path):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                columns = fields
                continue
            row = dict(zip(columns, fields))
            try:
                apart = to_ps * max(float(row[f"arrival_max_{edge}"]) - float(row[f"arrival_min_{edge}"])
                                    for edge in ("rise", "fall"))
            except (KeyError, ValueError):
                raise unparsed(path, number, line)
            if worst is None or apart > worst[0]:
                worst = (apart, row["port"])
        if worst is None:
            raise Missing(f"{show(path)}: no outputs")
        lines.append(f"{ps(worst[0])} ps at {corner} ({worst[1]})")
    print(f"late model over early, largest output arrival difference: {', '.join(lines)}")
    print(f"source: {show(views)}/model_{{ss,ff}}.outputs.tsv")
    print()


def budgets(signoff):
    ports, settings = {}, {}
    for mode in MODES:
        path = signoff / "timing" / mode / "SS" / "sta.tsv"
        records = read_sta(path, ["sdc", "port", "clock"])
        sources = {source for fields in records["clock"] for source in fields[3:]}
        if mode == MODES[0]:
            ports = {fields[0]: fields[1] for fields in records["port"] if fields[0] not in sources}
        setting = settings[mode] = {"delay": {}, "least": set(), "held": {}, "untimed": set(), "bound": {},
                                    "driver": {}, "load": {}}
        for fields in records["sdc"]:
            command, options = fields[0], fields[1:]
            words = " ".join(options).replace("{", "").replace("}", "").split()
            names = [word.removeprefix("ports:") for word in words if word.startswith("ports:")]
            if command in ("set_input_delay", "set_output_delay") and "-min" in options:
                setting["least"].add(float(options[0]) * 1e3)
            elif command in ("set_input_delay", "set_output_delay"):
                clock = options[options.index("-clock") + 1].removeprefix("clocks:")
                setting["delay"][names[-1]] = (clock, float(options[0]) * 1e3)
            elif command == "set_case_analysis":
                setting["held"][names[0]] = options[0]
            elif command == "set_false_path" and "-setup" in options and "-to" in options:
                setting["untimed"].update(names)
            elif command == "set_max_delay" and names:
                setting["bound"].update((name, float(options[-1]) * 1e3) for name in names)
            elif command == "set_driving_cell":
                setting["driver"][names[-1]] = options[options.index("-lib_cell") + 1]
            elif command == "set_load":
                setting["load"][names[-1]] = float(options[-2])

    def cell(mode, name):
        setting = settings[mode]
        if name in setting["held"]:
            also = f" ({setting['delay'][name][1]:g} set)" if name in setting["delay"] else ""
            return f"held at {setting['held'][name]}{also}"
        if name in setting["bound"]:
            return f"no budget, set_max_delay {setting['bound'][name]:g}"
        if name not in setting["delay"]:
            return "no delay set"
        return f"{setting['delay'][name][1]:g}" + (f", ``{split_bit(name)[0]}`` not timed for setup"
                                                  if name in setting["untimed"] else "")

    groups = {}
    for name, direction in ports.items():
        clocks_of = sorted({settings[mode]["delay"][name][0] for mode in MODES if name in settings[mode]["delay"]})
        key = (direction, ", ".join(f"``{clock}``" for clock in clocks_of), *(cell(mode, name) for mode in MODES))
        groups.setdefault(key, []).append(name)
    rows = []
    for (direction, *cells), names in groups.items():
        same_way = [name for name in ports if ports[name] == direction]
        rows.append([f"{compress(names, same_way)} {'in' if direction == 'input' else 'out'}", *cells])
    rows.sort(key=lambda row: row[0].replace("``", ""))
    least = sorted(set.union(*(settings[mode]["least"] for mode in MODES)))
    table(["Ports", "Clock", *(f"Mode ``{mode}`` (ps)" for mode in MODES)], rows,
          f"sdc records (write_sdc, ns and fF) of {show(signoff / 'timing')}/{{func,shift}}/SS/sta.tsv, "
          f"the run's reading of constraints/ports_*.tcl; maximum delays, "
          f"minimum delays {', '.join(f'{value:g}' for value in least)} ps")

    setting = settings[MODES[0]]
    drivers = sorted(set(setting["driver"].values()))
    loads = sorted(set(setting["load"].values()))
    print(f"inputs driven by {', '.join(drivers)} ({len(setting['driver'])} ports), "
          f"outputs loaded with {', '.join(f'{load:g}' for load in loads)} fF ({len(setting['load'])} ports)")
    print(f"source: {show(signoff / 'timing/func/SS/sta.tsv')} set_driving_cell and set_load")
    print()


def read_netlist(path, flops):
    buffers, flop_pins, assigned = {}, {}, {}
    cell = name = None
    for _, line in read_lines(path):
        if cell is None:
            if found := re.match(r"\s*assign (scan_out\[\d+\]) = \\?(\S+)\s*;", line):
                assigned[found[1]] = found[2]
                continue
            if not (header := re.match(r"\s*(\w+)\s+\\?(\S+)\s+\(", line)):
                continue
            cell, name, text = header[1], header[2], ""
        text += line
        if text.rstrip().endswith(");"):
            pins = dict(re.findall(r"\.(\w+)\(\s*\\?(\S+?)\s*\)", text))
            if name in flops:
                flop_pins[name] = pins
            elif cell.startswith(("HB", "BUF")) and set(pins) == {"A", "Y"}:
                buffers[pins["Y"]] = pins["A"]
            cell = None
    return buffers, flop_pins, assigned


# through the hold and port buffers, which do not invert
def upstream(net, buffers):
    for _ in range(len(buffers) + 1):
        if net not in buffers:
            return net
        net = buffers[net]
    raise Missing("a loop of buffers in the netlist")


def scan(flow, signoff):
    views = flow / "views"
    path = views / "lecce_rfe_scan_chains.txt"
    chains, current = {}, None
    for number, line in read_lines(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if match := re.fullmatch(r"chain (\d+) (\w+) (\d+)", line):
            current = chains[int(match[1])] = {"clock": match[2], "length": int(match[3]), "flops": []}
        elif current is not None and " " not in line:
            current["flops"].append(line.replace("\\", ""))
        else:
            raise unparsed(path, number, line)
    if not chains:
        raise Missing(f"{show(path)}: no chain")
    stitched = {flop for chain in chains.values() for flop in chain["flops"]}
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise Missing(f"{show(path)}: chain {index} lists {len(chain['flops'])} flip-flops, "
                          f"its header {chain['length']}")

    netlist = views / "lecce_rfe.v"
    buffers, flop_pins, assigned = read_netlist(netlist, stitched)
    assigned.update((net, net) for net in buffers if net.startswith("scan_out["))
    port_of = {upstream(net, buffers): port for port, net in assigned.items()}

    path_sta = signoff / "timing" / "func" / "SS" / "sta.tsv"
    records = read_sta(path_sta, ["register"])["register"]
    registers = {fields[0].rsplit("/", 1)[0] for fields in records if fields[1] == "0"}

    rows = []
    for clock in sorted({chain["clock"] for chain in chains.values()}, key=CLOCKS.index):
        indices = sorted(index for index, chain in chains.items() if chain["clock"] == clock)
        lengths = [chains[index]["length"] for index in indices]
        usual = statistics.mode(lengths)
        odd = [f"{length:,} in chain {index}" for index, length in zip(indices, lengths) if length != usual]
        ports_in, ports_out = [], []
        for index in indices:
            first, last = (flop_pins.get(chains[index]["flops"][end], {}) for end in (0, -1))
            found_in = re.fullmatch(r"scan_in\[(\d+)\]", upstream(first.get("SI"), buffers) or "")
            found_out = re.fullmatch(r"scan_out\[(\d+)\]", port_of.get(last.get("QN")) or last.get("QN") or "")
            if not found_in or not found_out:
                raise Missing(f"{show(netlist)}: chain {index} does not run from a scan_in port to a scan_out port")
            ports_in.append(int(found_in[1]))
            ports_out.append(int(found_out[1]))
        span = f"{indices[0]} to {indices[-1]}" if len(indices) > 1 else str(indices[0])
        if ports_in == indices == ports_out:
            wiring = f"``scan_in[{bit_ranges(ports_in)}]``, ``scan_out[{bit_ranges(ports_out)}]``"
        else:
            wiring = "; ".join(f"chain {index}: ``scan_in[{bit_in}]``, ``scan_out[{bit_out}]``"
                               for index, bit_in, bit_out in zip(indices, ports_in, ports_out))
        rows.append([span, f"``{clock}``", f"{usual:,}" + (f", and {', '.join(odd)}" if odd else ""), wiring])
    table(["Chains", "Clock", "Length (flip-flops)", "Ports"], rows,
          f"{show(path)}, ports from {show(netlist)}")

    print(f"flip-flops in chains: {len(stitched):,}; of odd length: chains "
          f"{', '.join(str(index) for index, chain in chains.items() if chain['length'] % 2) or 'none'}")
    left = sorted(registers - stitched)
    print(f"register clock pins, SRAMs aside: {len(registers):,}; in no chain: {len(left)}"
          + (f" ({', '.join(left)})" if 0 < len(left) <= 12 else ""))
    if stray := stitched - registers:
        raise Missing(f"{show(path)}: {len(stray)} chain flip-flops have no register record in {show(path_sta)}")
    print(f"source: {show(path)}, register records of {show(path_sta)}")
    print()


def build_times(views):
    path = views / "times.txt"
    rows = []
    for number, line in read_lines(path):
        match = re.fullmatch(r"(\S+)\s+([\d.]+) s\s+(\d+) kB", line.strip())
        if not match:
            raise unparsed(path, number, line)
        rows.append([match[1], f"{float(match[2]):.1f}", f"{int(match[3]) / 1e3:,.0f}"])
    if not rows:
        raise Missing(f"{show(path)}: empty")
    table(["Step", "Time (s)", "Peak memory (MB)"], rows, f"{show(path)}, memory as 1000 kB a MB")


def main():
    parser = argparse.ArgumentParser(description="Print the figures of doc/integration.rst from one finished run.")
    parser.add_argument("--flow", type=Path, required=True, help="flow work folder, with results/ and views/")
    parser.add_argument("--signoff", type=Path, required=True, help="output folder of the signoff command")
    parser.add_argument("--own", type=Path, help="output folder of the project's own checks")
    args = parser.parse_args()
    roots.update(flow=args.flow.resolve(), signoff=args.signoff.resolve(), own=args.own.resolve() if args.own else None,
                 checkout=CHECKOUT)
    flow, signoff, own = roots["flow"], roots["signoff"], roots["own"]
    views = flow / "views"
    for label, root in roots.items():
        if root:
            print(f"{label} = {root}")
    print()

    def section(title, what, step, *arguments):
        if title:
            print(title)
            print()
        try:
            return step(*arguments)
        except Missing as error:
            lack(what, error)
            print()

    report = section("Run", "run verdict and every report.json figure", read_report, signoff)
    if report:
        run_summary(report, signoff)
    lef = section(None, "abstract, so pin spans and layers", read_lef, views / "lecce_rfe.lef")
    dbu = None
    if report:
        dbu = section("Outline", "die and core", outline, report, flow, signoff)
    else:
        lack("die and core", "no report.json")
    if lef:
        section("Pins", "pin spans", pins, lef, views / "lecce_rfe.lef")
        section("Layers", "layers of the abstract", layers, lef, views / "lecce_rfe.lef")
    if report and dbu:
        section("Supply and static drop", "static drop", supply, report, signoff, views, dbu)
    else:
        lack("static drop", "no report.json or no rows in the final DEF")
    if report:
        section("Power", "power parts", power, report, signoff)
        section("Clocks", "clock figures", clocks, report, signoff, views, own)
    else:
        lack("power parts and clock figures", "no report.json")
    section("Timing models", "late and early model outputs", late_outputs, views)
    section("Port budgets", "port budgets", budgets, signoff)
    section("Scan", "scan chains", scan, flow, signoff)
    section("View build times", "view build times", build_times, views)

    if missing:
        print(f"missing {len(missing)}: {'; '.join(missing)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
