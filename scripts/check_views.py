"""Check the hand-off views of lecce_rfe against the design."""

import argparse
import ast
import math
import re
import sys
from pathlib import Path

# model arcs against flat timing of the netlist with its parasitics
TOLERANCE_PS = 3.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOCKS = ["core_clk", "fab_clk"]
UNCONSTRAINED = 1e20

failures = []


# a view that cannot be read or parsed stops the check with status 2
class Unreadable(Exception):
    pass


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# netlist ports

def read_ports(netlist):
    lines = iter(read_text(netlist).splitlines())
    for line in lines:
        if re.match(r"module\s+lecce_rfe\s*\(", line):
            break
    else:
        raise Unreadable(f"no module lecce_rfe in {netlist}")
    for line in lines:
        if line.rstrip().endswith(");"):
            break
    declared = []
    for line in lines:
        if not line.strip():
            continue
        if not re.match(r"\s*(input|output|inout)\b", line):
            break
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;\s*", line)
        if not match:
            raise Unreadable(f"unparsed port declaration in {netlist}: {line.strip()}")
        declared.append(match.groups())
    ports, buses = {}, []
    for direction, msb, lsb, name in declared:
        buses.append((direction, msb, lsb, name))
        if msb is None:
            ports[name] = direction
        else:
            step = 1 if int(msb) < int(lsb) else -1
            for index in range(int(msb), int(lsb) + step, step):
                ports[f"{name}[{index}]"] = direction
    if not ports:
        raise Unreadable(f"no ports declared in {netlist}")
    return ports, buses


def write_wrapper(netlist, out):
    _, buses = read_ports(netlist)
    lines = [f"module lecce_rfe_harness ({', '.join(name for _, _, _, name in buses)});"]
    for direction, msb, lsb, name in buses:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, _, name in buses)
    lines += [f"  lecce_rfe u_block (\n    {connections});", "endmodule", ""]
    Path(out).write_text("\n".join(lines))


# design data

def read_die(config):
    match = re.search(r"^\s*export\s+DIE_AREA\s*[:?]?=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$",
                      read_text(config), re.M)
    if not match:
        raise Unreadable(f"no DIE_AREA in {config}")
    return [float(value) for value in match.groups()]


def read_pin_sides(script):
    tree = ast.parse(read_text(script))
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(target, "id", None) == "PIN_SIDES" for target in node.targets):
            return ast.literal_eval(node.value)
    raise Unreadable(f"no PIN_SIDES in {script}")


def wanted_edge(sides, port):
    for interface, patterns, edge, _span in sides:
        if any(glob_match(pattern, port) for pattern in patterns):
            return interface, edge
    return None, None


# LEF

def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": {}}
    pin = layer = None
    in_obs = False
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS", "PORT"):
            continue
        if keyword == "MACRO":
            if words[1:] != ["lecce_rfe"]:
                raise Unreadable(f"{path}:{number}: macro {' '.join(words[1:])}, not lecce_rfe")
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and len(words) == 2:
            pin = macro["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": []})
            layer = None
        elif keyword == "DIRECTION" and pin is not None and len(words) == 2:
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and pin is not None and len(words) == 2:
            pin["use"] = words[1]
        elif keyword == "OBS" and len(words) == 1:
            in_obs, pin, layer = True, None, None
        elif keyword == "LAYER" and len(words) == 2:
            layer = words[1]
        elif keyword == "RECT" and len(words) == 5 and layer is not None:
            box = tuple(float(value) for value in words[1:])
            if in_obs:
                macro["obs"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
            else:
                raise Unreadable(f"{path}:{number}: shape outside a pin or obstruction")
        elif keyword == "END":
            if len(words) == 1 and in_obs:
                in_obs = False
            elif len(words) == 2 and pin is not None and words[1] in macro["pins"]:
                pin = None
            layer = None
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    if macro["size"] is None:
        raise Unreadable(f"{path}: no SIZE")
    return macro


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    edges = [edge for edge, touches in (("west", x1 == 0), ("east", abs(x2 - width) < 1e-6),
                                        ("south", y1 == 0), ("north", abs(y2 - height) < 1e-6)) if touches]
    return edges[0] if len(edges) == 1 else ("inside" if not edges else "corner")


def check_lef(lef, ports, die, sides):
    width, height = die[2] - die[0], die[3] - die[1]
    size = lef["size"]
    report("LEF size", abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
           f"{size[0]:g} x {size[1]:g} um, die {width:g} x {height:g} um")

    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    turned = sorted(name for name in set(ports) & set(signal) if signal[name]["direction"] != ports[name])
    report("LEF pins", not (missing or extra or turned),
           f"{len(signal)} signal pins, {len(ports)} ports"
           + (f"; missing {missing[:5]}" if missing else "") + (f"; not ports {extra[:5]}" if extra else "")
           + (f"; direction differs on {turned[:5]}" if turned else ""))

    problems, layers = [], set()
    for name in sorted(set(ports) & set(signal)):
        shapes = signal[name]["shapes"]
        if not shapes:
            problems.append(f"{name} has no shape")
            continue
        interface, wanted = wanted_edge(sides, name)
        for layer, box in shapes:
            layers.add(layer)
            edge = edge_of(box, width, height)
            if layer not in SIGNAL_LAYERS:
                problems.append(f"{name} on {layer}")
            if wanted is None:
                problems.append(f"{name} belongs to no interface")
            elif edge != wanted:
                problems.append(f"{name} ({interface}) on the {edge} edge, not {wanted}")
    report("LEF pin edges", not problems, "; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else "")
           if problems else f"every signal pin on the edge of its interface, on {sorted(layers)}")

    problems = []
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            problems.append(f"no {use} pin {name}")
            continue
        on = {layer for layer, _ in pin["shapes"]}
        if on != set(SUPPLY_LAYERS):
            problems.append(f"{name} on {sorted(on)}")
    report("LEF supply pins", not problems, "; ".join(problems) or
           f"VDD and VSS on {SUPPLY_LAYERS}, {sum(len(lef['pins'][n]['shapes']) for n in SUPPLIES)} shapes")

    problems = []
    for layer in SIGNAL_LAYERS:
        boxes = lef["obs"].get(layer, [])
        if not any(box[0] <= 0 and box[1] <= 0 and box[2] >= width - 1e-6 and box[3] >= height - 1e-6 for box in boxes):
            problems.append(f"{layer} not obstructed over the whole outline")
    for layer in SUPPLY_LAYERS:
        if layer in lef["obs"]:
            problems.append(f"obstruction on {layer}")
    report("LEF obstructions", not problems, "; ".join(problems) or "M1 to M7 over the whole outline, none on M8 or M9")


# Liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Unreadable(f"{path}: unparsed text at offset {position}: {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, string, punct, _continuation, word = match.groups()
        if string is not None:
            yield string[1:-1]
        elif punct is not None:
            yield punct
        elif word is not None:
            yield word


def parse_group(stream, path):
    """Body of a group up to its closing brace: (attributes, [(kind, args, body)])."""
    attributes, groups = {}, []
    for token in stream:
        if token == "}":
            return attributes, groups
        if token in "{}();:,":
            raise Unreadable(f"{path}: unexpected '{token}'")
        name = token
        following = next(stream)
        if following == ":":
            value = next(stream)
            if next(stream) != ";":
                raise Unreadable(f"{path}: attribute {name} not ended by ';'")
            attributes[name] = value
        elif following == "(":
            args = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    args.append(item)
            after = next(stream)
            if after == "{":
                groups.append((name, args, parse_group(stream, path)))
            elif after == ";":
                attributes.setdefault(name, []).append(args)
            else:
                raise Unreadable(f"{path}: {name}(...) followed by '{after}'")
        else:
            raise Unreadable(f"{path}: '{name}' followed by '{following}'")
    raise Unreadable(f"{path}: file ends inside a group")


def read_liberty(path):
    stream = tokens(read_text(path), path)
    try:
        if next(stream) != "library" or next(stream) != "(":
            raise Unreadable(f"{path}: no library group")
        next(stream)
        if next(stream) != ")" or next(stream) != "{":
            raise Unreadable(f"{path}: no library group")
        library = parse_group(stream, path)
    except StopIteration:
        raise Unreadable(f"{path}: file ends early")
    cells = [body for kind, args, body in library[1] if kind == "cell" and args == ["lecce_rfe"]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no cell lecce_rfe")
    pins, supplies = {}, {}

    def add_pin(name, body):
        attributes, groups = body
        arcs = []
        for kind, _args, (timing, tables) in groups:
            if kind != "timing":
                continue
            values = {}
            for table_kind, _table_args, (table_attributes, _) in tables:
                numbers = [float(value) for row in table_attributes.get("values", []) for cell in row
                           for value in cell.split(",") if value.strip()]
                if not numbers:
                    raise Unreadable(f"{path}: {name} {table_kind} has no values")
                values[table_kind] = numbers
            arcs.append({"related": timing.get("related_pin"), "type": timing.get("timing_type", "combinational"),
                         "values": values})
        pins[name] = {"direction": attributes.get("direction"), "arcs": arcs}

    for kind, args, body in cells[0][1]:
        if kind == "pg_pin":
            for name in args:
                supplies[name] = body[0].get("pg_type")
        elif kind == "pin":
            for name in args:
                add_pin(name, body)
        elif kind == "bus":
            bus_attributes = body[0]
            members = [(member_args, member_body) for member_kind, member_args, member_body in body[1] if member_kind == "pin"]
            for member_args, member_body in members:
                for name in member_args:
                    member_body[0].setdefault("direction", bus_attributes.get("direction"))
                    add_pin(name, member_body)
    if not pins:
        raise Unreadable(f"{path}: cell lecce_rfe has no pins")
    return pins, supplies


def check_liberty(corner, pins, supplies, ports):
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(ports) & set(pins) if pins[name]["direction"] != ports[name])
    arcs = sum(len(pin["arcs"]) for pin in pins.values())
    report(f"Liberty {corner} pins", not (missing or extra or turned),
           f"{len(pins)} pins, {arcs} arcs" + (f"; missing {missing[:5]}" if missing else "")
           + (f"; not ports {extra[:5]}" if extra else "") + (f"; direction differs on {turned[:5]}" if turned else ""))
    wanted = {name: f"primary_{use.lower()}" for name, use in SUPPLIES.items()}
    report(f"Liberty {corner} supply pins", supplies == wanted,
           ", ".join(f"{name} {kind}" for name, kind in sorted(supplies.items())) or "none")


def clock_to_output(pins):
    found = {}
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            if arc["type"] in ("rising_edge", "falling_edge"):
                delays = arc["values"].get("cell_rise", []) + arc["values"].get("cell_fall", [])
                if delays:
                    found[name] = min(delays[0], found.get(name, math.inf))
    return found


def check_early(corner, late, early):
    late_delays, early_delays = clock_to_output(late), clock_to_output(early)
    later = sorted(name for name in late_delays if early_delays.get(name, math.inf) > late_delays[name])
    checks_differ = sorted(name for name, pin in late.items() if pin["direction"] == "input"
                           and pin["arcs"] != early.get(name, {}).get("arcs"))
    report(f"Liberty {corner} early view", not (later or checks_differ),
           f"{len(early_delays)} outputs no later than in the late view, input arcs equal"
           + (f"; later or missing on {later[:5]}" if later else "")
           + (f"; input arcs differ on {checks_differ[:5]}" if checks_differ else ""))


def check_corner_order(slow, fast):
    slow_delays, fast_delays = clock_to_output(slow), clock_to_output(fast)
    common = sorted(set(slow_delays) & set(fast_delays))
    inverted = [name for name in common if fast_delays[name] >= slow_delays[name]]
    report("Liberty corners", bool(common) and not inverted,
           f"clock-to-output at the smallest load, {len(common)} outputs: FF {min(fast_delays.values()):.1f} to "
           f"{max(fast_delays.values()):.1f} ps, SS {min(slow_delays.values()):.1f} to {max(slow_delays.values()):.1f} ps"
           + (f"; FF not faster on {inverted[:5]}" if inverted else "") if common else "no clock-to-output arcs")


# timing in the harness

def read_slacks(path, ports):
    rows = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "setup_ps", "hold_ps"]:
        raise Unreadable(f"{path}: no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            raise Unreadable(f"{path}: unparsed line: {line}")
        port, _direction, setup, hold = fields
        try:
            rows[port] = tuple(None if value in ("none", "INF") or abs(float(value)) > UNCONSTRAINED else float(value)
                               for value in (setup, hold))
        except ValueError:
            raise Unreadable(f"{path}: unparsed line: {line}")
    expected = set(ports) - set(CLOCKS)
    if set(rows) != expected:
        raise Unreadable(f"{path}: {len(rows)} ports, {len(expected)} expected")
    return rows


def check_timing(corner, flat, model, ports):
    worst = {"setup": (0.0, None), "hold": (0.0, None)}
    problems, compared = [], 0
    for port in sorted(flat):
        for index, check in enumerate(("setup", "hold")):
            flat_slack, model_slack = flat[port][index], model[port][index]
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                problems.append(f"{port} {check}: flat {flat_slack}, model {model_slack}")
                continue
            compared += 1
            difference = model_slack - flat_slack
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > TOLERANCE_PS:
                problems.append(f"{port} {check} slack {model_slack:.1f} ps in the model, {flat_slack:.1f} flat")
    detail = (f"{compared} port checks, largest difference setup {worst['setup'][0]:+.1f} ps ({worst['setup'][1]}), "
              f"hold {worst['hold'][0]:+.1f} ps ({worst['hold'][1]}), tolerance {TOLERANCE_PS:g} ps")
    report(f"Liberty {corner} against flat timing", compared > 0 and not problems,
           detail + ("; " + "; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "")
                     if problems else ""))


# constraints of each mode

def read_mode_source(path):
    text = read_text(path)
    clocks_file = re.search(r"^source \$rfe_sdc_dir/(clocks_\w+\.tcl)\s*$", text, re.M)
    if not clocks_file:
        raise Unreadable(f"{path}: sources no clocks file")
    clocks = {name: float(period) for name, period in re.findall(
        r"^create_clock -name (\w+) -period ([\d.]+)", read_text(Path(path).parent / clocks_file.group(1)), re.M)}
    cases = {port: value for value, port in re.findall(r"^set_case_analysis (\d) \[get_ports (\w+)\]", text, re.M)}
    if not clocks:
        raise Unreadable(f"{path}: no clocks")
    return clocks, cases


def check_sdc(mode, written_path, source_path, ports):
    clocks, cases = read_mode_source(source_path)
    text = read_text(written_path)
    if "Created by write_sdc" not in text:
        raise Unreadable(f"{written_path}: not written by the tool")
    written_clocks = {name: float(period) for name, period in
                      re.findall(r"^create_clock -name (\w+) -period ([\d.]+)", text, re.M)}
    written_cases = {port: value for value, port in re.findall(r"^set_case_analysis (\d) \[get_ports \{(\w+)\}\]", text, re.M)}
    delayed = set(re.findall(r"^set_(?:input|output)_delay .*\[get_ports \{([^}]+)\}\]$", text, re.M))
    references = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text)))
    undelayed = sorted(set(ports) - set(clocks) - set(cases) - delayed)
    problems = []
    if written_clocks != clocks:
        problems.append(f"clocks {written_clocks}, the mode has {clocks}")
    if written_cases != cases:
        problems.append(f"case analysis {written_cases}, the mode has {cases}")
    if undelayed:
        problems.append(f"{len(undelayed)} ports without a delay, e.g. {undelayed[:3]}")
    report(f"SDC {mode}", not problems, "; ".join(problems) or
           f"clocks {', '.join(f'{name} {period:g} ps' for name, period in clocks.items())}, "
           f"case analysis {cases}, {len(delayed)} ports with delays, reference pins {references}")


def corner_argument(text):
    corner, _, rest = text.partition("=")
    parts = rest.split(",")
    if not corner or len(parts) != 4:
        raise argparse.ArgumentTypeError("CORNER=LATE_LIBERTY,EARLY_LIBERTY,FLAT_TSV,MODEL_TSV")
    return corner, parts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write the harness top around lecce_rfe")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--out", required=True)
    check = commands.add_parser("check", help="check the views")
    check.add_argument("--netlist", required=True, help="the views' netlist, whose ports are the reference")
    check.add_argument("--lef", required=True)
    check.add_argument("--config", required=True, help="flow/config.mk, for the die")
    check.add_argument("--pin-sides", required=True, help="scripts/check_floorplan.py, for the edge of each interface")
    check.add_argument("--sdc", action="append", required=True, metavar="MODE=WRITTEN,SOURCE",
                       help="a mode's constraints as written and as in constraints/")
    check.add_argument("--corner", type=corner_argument, action="append", required=True,
                       help="CORNER=LATE_LIBERTY,EARLY_LIBERTY,FLAT_TSV,MODEL_TSV, slow corner first")
    args = parser.parse_args()

    try:
        if args.command == "wrapper":
            write_wrapper(args.netlist, args.out)
            return 0
        ports, _ = read_ports(args.netlist)
        check_lef(read_lef(args.lef), ports, read_die(args.config), read_pin_sides(args.pin_sides))
        models = []
        for corner, (late_liberty, early_liberty, flat_tsv, model_tsv) in args.corner:
            late, late_supplies = read_liberty(late_liberty)
            early, early_supplies = read_liberty(early_liberty)
            models.append(late)
            check_liberty(f"{corner} late", late, late_supplies, ports)
            check_liberty(f"{corner} early", early, early_supplies, ports)
            check_early(corner, late, early)
            check_timing(corner, read_slacks(flat_tsv, ports), read_slacks(model_tsv, ports), ports)
        if len(models) == 2:
            check_corner_order(*models)
        for argument in args.sdc:
            mode, _, paths = argument.partition("=")
            if len(paths.split(",")) != 2:
                raise Unreadable(f"--sdc {argument}: MODE=WRITTEN,SOURCE expected")
            check_sdc(mode, *paths.split(","), ports)
    except Unreadable as error:
        print(f"ERROR check_views: {error}")
        return 2
    except Exception as error:
        print(f"ERROR check_views: {type(error).__name__}: {error}")
        return 2
    print(f"check_views: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
