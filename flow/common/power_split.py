#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import statistics
import sys
import tomllib

TOLERANCE_MW = 0.01
# With the output delays set in sign-off's frame and a gate's inputs delayed one at a time, as
# sign-off's timer delays them, the two timers agreed within 0.94 ps at every end of release
# 2.0 at both levels and corners.
SLACK_OVER_PS = 1.0
SLACK_UNDER_PS = 1.0
# At the top the paths from the slices' scan_out pins, through the slice's view and across the
# spine, read up to 0.52 ps apart at SS at 800 ps (every other port within 0.05 ps on average).
PORT_TOLERANCE_PS = 1.0
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FACT_FIELDS = {
    "level": 2, "reference": 4, "slack": 2, "endpoint": 4, "port": 3, "cell": 5, "pair": 5, "sink": 8,
    "tree": 4, "net": 2, "hold": 5, "end": 9, "end_of_facts": 0,
}
REQUIRED_FACTS = {
    "SS": ["slack", "endpoint", "port", "cell", "pair", "sink", "tree", "net"],
    "FF": ["slack", "endpoint", "port", "hold"],
}
MEMORY_TOLERANCE_MW = 1e-4
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\n|"[^"\n]*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)
VOLTAGE_UNITS = {"1V": 1.0, "1mV": 1e-3}
CAPACITANCE_UNITS = {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9}
POWER_UNITS = {"1W": 1.0, "1mW": 1e-3, "1uW": 1e-6, "1nW": 1e-9, "1pW": 1e-12}
HOLD_CLASSES = [
    ("scan", "scan inputs"), ("port", "port inputs"), ("memory", "memory pins"), ("slice", "slice pins"),
    ("output", "output ports"), ("register", "other (register to register)"),
    ("enable", "scan enables (constant in func mode)"), ("untimed", "no timed path"),
]


def fail(message):
    sys.exit(f"power split: {message}")


def read_json(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        try:
            return json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{path} does not read as JSON: {error}")


def figure(report, path, key):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {key}")
    return float(value)


def read_power(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            fail(f"{path} starts with {header}, not {POWER_COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_COLUMNS):
                fail(f"{path}:{number}: unparsed line: {line.strip()!r}")
            name, cell = fields[:2]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * abs(total):
                fail(f"{path}:{number}: the parts of {name} do not add up to its total")
            if name in rows:
                fail(f"{path}:{number}: {name} is listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


# LIBERTY
# Groups as (kind, arguments, attributes, groups); a complex attribute keeps its arguments.
def parse_liberty(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    tokens = []
    line = 1
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        piece = match.group()
        if not (piece.isspace() or piece.startswith("/*") or piece.startswith("\\")):
            tokens.append((piece, line))
        line += piece.count("\n")
        position = match.end()
    if position != len(text):
        fail(f"{path}:{text.count(chr(10), 0, position) + 1}: unparsed Liberty")
    tokens.append(("", line))
    at = 0

    def take():
        nonlocal at
        at += 1
        return tokens[at - 1]

    def unparsed(where):
        fail(f"{path}:{where}: unparsed Liberty")

    def bare(token):
        return token[1:-1] if token.startswith('"') else token

    def statements(closing):
        attributes, groups = {}, []
        while True:
            name, where = take()
            if name == closing:
                return attributes, groups
            if name in ("", "(", ")", "{", "}", ":", ";", ","):
                unparsed(where)
            mark, _where = take()
            if mark == ":":
                value, _where = take()
                if value in ("", "(", ")", "{", "}", ":", ";", ","):
                    unparsed(where)
                attributes[name] = bare(value)
                if tokens[at][0] == ";":
                    take()
            elif mark == "(":
                arguments = []
                while True:
                    token, _where = take()
                    if token == ")":
                        break
                    if token in ("", "(", "{", "}", ":", ";"):
                        unparsed(where)
                    if token != ",":
                        arguments.append(bare(token))
                if tokens[at][0] == "{":
                    take()
                    inner, nested = statements("}")
                    groups.append((name, arguments, inner, nested, where))
                else:
                    attributes.setdefault(name, []).append(arguments)
                    if tokens[at][0] == ";":
                        take()
            else:
                unparsed(where)

    attributes, groups = statements("")
    if attributes or len(groups) != 1 or groups[0][0] != "library":
        fail(f"{path} holds no single library group")
    return groups[0]


# The power run's slews are not known here, so a table must hold one value at every index.
def table_value(group, path):
    kind, _arguments, attributes, _groups, where = group
    values = attributes.get("values")
    if not values or len(values) != 1:
        fail(f"{path}:{where}: unparsed Liberty table {kind}")
    try:
        numbers = [float(piece) for text in values[0] for piece in text.split(",") if piece.strip()]
    except ValueError:
        fail(f"{path}:{where}: unparsed Liberty table {kind}")
    if not numbers:
        fail(f"{path}:{where}: unparsed Liberty table {kind}")
    if max(numbers) - min(numbers) > 1e-9 * max(abs(value) for value in numbers):
        fail(f"{path}:{where}: the table {kind} varies with its index, which the split does not read")
    return numbers[0]


# Energy in joules and leakage in watts.
def memory_view(path):
    _kind, _arguments, library, groups, _where = parse_liberty(path)
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1 or len(cells[0][1]) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    try:
        volts = VOLTAGE_UNITS[library["voltage_unit"]]
        leakage_unit = POWER_UNITS[library["leakage_power_unit"]]
        (count, unit), = library["capacitive_load_unit"]
        farads = float(count) * CAPACITANCE_UNITS[unit.lower()]
    except (KeyError, ValueError, TypeError):
        fail(f"{path}: unparsed Liberty units")
    joules = volts * volts * farads
    types = {}
    for kind, arguments, attributes, _groups, where in groups:
        if kind == "type":
            try:
                ends = int(attributes["bit_from"]), int(attributes["bit_to"])
            except (KeyError, ValueError):
                fail(f"{path}:{where}: unparsed Liberty type")
            types[arguments[0]] = range(min(ends), max(ends) + 1)
    name, cell, cell_groups = cells[0][1][0], cells[0][2], cells[0][3]
    if any(group[0] == "leakage_power" for group in cell_groups):
        fail(f"{path}: {name} has leakage by state, which the split does not read")
    try:
        leakage = float(cell.get("cell_leakage_power", 0.0)) * leakage_unit
    except ValueError:
        fail(f"{path}: unparsed cell_leakage_power")
    pins = {}
    for kind, arguments, attributes, pin_groups, where in cell_groups:
        if kind not in ("pin", "bus"):
            continue
        direction = attributes.get("direction")
        if kind == "pin":
            bits = arguments
        elif attributes.get("bus_type") in types:
            bits = [f"{arguments[0]}[{bit}]" for bit in types[attributes["bus_type"]]]
        else:
            fail(f"{path}:{where}: bus {arguments[0]} has no type")
        powers = []
        for group in pin_groups:
            if group[0] != "internal_power":
                continue
            if direction != "input":
                fail(f"{path}:{group[4]}: internal power on the {direction} {arguments[0]}, which the split "
                     f"does not read")
            tables = {table[0]: table_value(table, path) for table in group[3]}
            if set(tables) - {"rise_power", "fall_power"} or not tables:
                fail(f"{path}:{group[4]}: unparsed Liberty internal_power")
            energy = (tables.get("rise_power", 0.0) + tables.get("fall_power", 0.0)) / 2 * joules
            powers.append((group[2].get("when"), energy))
        for bit in bits:
            pins[bit] = {"direction": direction, "clock": attributes.get("clock") == "true",
                         "bus": kind == "bus", "powers": powers}
    return name, pins, leakage


# A when condition's duty from its pins' duties, as if they were independent.
def when_duty(text, duties, where):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"{where}: unparsed when condition {text!r}")
    at = 0

    def peek():
        return tokens[at] if at < len(tokens) else ""

    def either():
        nonlocal at
        value = both()
        while peek() in ("+", "|"):
            at += 1
            other = both()
            value = value + other - value * other
        return value

    def both():
        nonlocal at
        value = apart()
        while peek() in ("*", "&") or (peek() not in ("", ")", "+", "|", "^", "'")):
            if peek() in ("*", "&"):
                at += 1
            other = apart()
            value = value * other
        return value

    def apart():
        nonlocal at
        value = single()
        while peek() == "^":
            at += 1
            other = single()
            value = value * (1 - other) + other * (1 - value)
        return value

    def single():
        nonlocal at
        token = peek()
        at += 1
        if token == "!":
            value = 1 - single()
        elif token == "(":
            value = either()
            if peek() != ")":
                fail(f"{where}: unparsed when condition {text!r}")
            at += 1
        elif token in ("0", "1"):
            value = float(token)
        elif token and token[0].isalpha() or token.startswith("_"):
            if token not in duties:
                fail(f"{where}: the when condition {text!r} names {token}, which has no activity line")
            value = duties[token]
        else:
            fail(f"{where}: unparsed when condition {text!r}")
        while peek() == "'":
            at += 1
            value = 1 - value
        return value

    value = either()
    if at != len(tokens):
        fail(f"{where}: unparsed when condition {text!r}")
    return value


def read_activity(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.strip())
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except (AttributeError, ValueError):
                fail(f"{path}:{number}: unparsed line: {line.strip()!r}")
            activity[match.group(1).replace("\\", "")] = (density, duty)
    if not activity:
        fail(f"{path} sets no activity")
    return activity


# Which pins of each memory carry a net, from the netlist that sign-off exported.
def memory_nets(path, cells):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    names = "|".join(re.escape(cell) for cell in cells)
    start = re.compile(r"^\s*(" + names + r")\s+(\\\S+|\w+)\s*\(", re.M)
    connected = {}
    for match in start.finditer(text):
        depth, at = 1, match.end()
        while depth and at < len(text):
            if text[at] == "\\":
                while at < len(text) and not text[at].isspace():
                    at += 1
            elif text[at] in "({":
                depth += 1
            elif text[at] in ")}":
                depth -= 1
            at += 1
        body = text[match.end():at - 1]
        instance = match.group(2).lstrip("\\")
        pins = {}
        for port in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)", body):
            connection = port.group(2)
            if connection.startswith("{"):
                pins[port.group(1)] = [piece.strip() for piece in connection[1:-1].split(",")]
            else:
                pins[port.group(1)] = [connection] if connection else []
        connected[instance] = (match.group(1), pins)
    return connected


# MEMORY POWER
# Each memory's clock pins, other inputs, switching and leakage, times the blocks that hold it.
def memory_power(signoff, power, multiplier):
    memories = {name: row for name, row in power.items() if row[0].startswith("fake")}
    if not memories:
        return []
    views = {}
    for path in sorted(glob.glob(os.path.join(signoff, "power", "macro*.lib"))):
        name, pins, leakage = memory_view(path)
        if name in views:
            fail(f"{name} has two views among {signoff}/power/macro*.lib")
        views[name] = (path, pins, leakage)
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    netlist = os.path.join(signoff, "layout", "final.v")
    nets = memory_nets(netlist, {row[0] for row in memories.values()})
    rows = []
    for instance, (cell, internal, switching, leakage, total) in sorted(memories.items()):
        if cell not in views:
            fail(f"no view of {cell} among {signoff}/power/macro*.lib")
        if nets.get(instance, ("",))[0] != cell:
            fail(f"{netlist} has no {cell} {instance}")
        path, pins, view_leakage = views[cell]
        ports = nets[instance][1]
        carried = set()
        for port, pieces in ports.items():
            bits = [bit for bit in pins if bit == port or bit.startswith(port + "[")]
            if not bits:
                fail(f"{netlist}: {instance} has a pin {port} that {path} lacks")
            if pieces and len(pieces) != len(bits):
                fail(f"{netlist}: {instance}/{port} has {len(pieces)} nets for {len(bits)} bits")
            if pieces:
                carried.update(bits)
        duties = {}
        for bit in carried:
            key = f"{instance}.{bit}"
            if key not in activity:
                fail(f"{instance}/{bit} carries a net but has no activity line")
            duties[bit] = activity[key][1]
        clocks, other, buses = [], 0.0, 0.0
        for bit, pin in pins.items():
            if bit not in carried or not pin["powers"]:
                continue
            density = activity[f"{instance}.{bit}"][0]
            watts = 0.0
            for when, energy in pin["powers"]:
                duty = when_duty(when, duties, f"{path} ({instance}/{bit})") if when else 1.0
                watts += energy * duty * density
            if pin["clock"]:
                energies = {energy for _when, energy in pin["powers"]}
                clocks.append((bit, density, sum(energies) / len(energies), watts))
            elif pin["bus"]:
                buses += watts
            else:
                other += watts
        if not clocks:
            fail(f"{instance}: {path} prices no clock pin")
        # Sign-off's power run charges no internal power that a view gives a whole bus.
        clock_w = sum(clock[3] for clock in clocks)
        if abs(1000 * (clock_w + other - internal)) > MEMORY_TOLERANCE_MW:
            fail(f"{instance}: its clock pins and other inputs draw {1000 * (clock_w + other):.6f} mW by {path} "
                 f"and the activity, and sign-off gives {1000 * internal:.6f} mW of internal power")
        if abs(1000 * (view_leakage - leakage)) > MEMORY_TOLERANCE_MW:
            fail(f"{instance}: {path} gives {1000 * view_leakage:.6f} mW of leakage and sign-off "
                 f"{1000 * leakage:.6f} mW")
        if abs(1000 * (clock_w + other + switching + leakage - total)) > MEMORY_TOLERANCE_MW:
            fail(f"{instance}: the parts add up to {1000 * (clock_w + other + switching + leakage):.6f} mW and "
                 f"sign-off has {1000 * total:.6f} mW")
        rows.append({"instance": instance, "cell": cell, "clocks": clocks, "other": multiplier * other,
                     "buses": multiplier * buses, "switching": multiplier * switching,
                     "leakage": multiplier * leakage, "total": multiplier * total, "multiplier": multiplier})
    return rows


def memory_lines(rows, prefix):
    lines = []
    for row in rows:
        scale = row["multiplier"]
        pins = []
        for bit, density, energy, watts in row["clocks"]:
            each = f"{scale} x {1000 * watts:.3f} = " if scale > 1 else ""
            pins.append(f"{bit} {density / 1e6:,.2f} M edges/s x {1e12 * energy:.4f} pJ = "
                        f"{each}{1000 * scale * watts:.3f} mW")
        clock_mw = 1000 * scale * sum(clock[3] for clock in row["clocks"])
        rest = 1000 * (row["other"] + row["switching"] + row["leakage"])
        lines.append(f"memory: {prefix}{row['instance']} ({row['cell']}): {', '.join(pins)}; rest {rest:.3f} mW "
                     f"(other inputs {1000 * row['other']:.3f}, switching {1000 * row['switching']:.3f}, "
                     f"leakage {1000 * row['leakage']:.3f}); sum {clock_mw + rest:.3f} mW, "
                     f"sign-off {1000 * row['total']:.3f} mW")
    clock_mw = 1000 * sum(row["multiplier"] * clock[3] for row in rows for clock in row["clocks"])
    pins = sum(len(row["clocks"]) * row["multiplier"] for row in rows)
    parts = {key: 1000 * sum(row[key] for row in rows) for key in ("other", "switching", "leakage", "total", "buses")}
    lines.append(f"memory: {pins} clock pins {clock_mw:.3f} mW, other inputs {parts['other']:.3f}, switching "
                 f"{parts['switching']:.3f}, leakage {parts['leakage']:.3f}; sum "
                 f"{clock_mw + parts['other'] + parts['switching'] + parts['leakage']:.3f} mW, sign-off "
                 f"{parts['total']:.3f} mW")
    lines.append(f"memory: the views price the memories' address, data and mask pins at {parts['buses']:.3f} mW "
                 f"more, in bus groups, which sign-off's power run does not charge")
    return lines


def memory_note(cells, macro_mw):
    counted = {}
    for cell in cells:
        counted[cell] = counted.get(cell, 0) + 1
    return ", ".join(f"{cell} {count} x {float(macro_mw.get(cell, 0.0)):.2f}" if count > 1 else
                     f"{cell} {float(macro_mw.get(cell, 0.0)):.2f}" for cell, count in sorted(counted.items()))


def read_facts(path, corner):
    if not os.path.isfile(path):
        fail(f"{path} is missing; the {corner} session did not run")
    facts = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, start=1):
        kind, *fields = line.split("\t")
        if FACT_FIELDS.get(kind) != len(fields):
            fail(f"{path}:{number}: unparsed line: {line!r}")
        facts.setdefault(kind, []).append(fields)
    if not lines or lines[-1] != "end_of_facts":
        fail(f"{path} stops short, without its last line")
    for kind in REQUIRED_FACTS[corner]:
        if kind not in facts:
            fail(f"{path} has no {kind} line")
    return facts


def number(text, path):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: {text!r} is not a number")


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["aps_slice", "aps"], required=True)
    parser.add_argument("--signoff", help="sign-off folder, default build/signoff/LEVEL")
    parser.add_argument("--database", help="routed database, default build/LEVEL/final.odb")
    parser.add_argument("--facts", required=True, help="folder with SS.tsv and FF.tsv")
    parser.add_argument("--limits", help="default signoff/LEVEL.limits.toml")
    parser.add_argument("--slice-report", default="build/signoff/aps_slice/report.json")
    parser.add_argument("--slice-limits", default="signoff/aps_slice.limits.toml")
    parser.add_argument("--slice-power-mw", type=float)
    parser.add_argument("--abstract", default="build/aps_abstract")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    level = options.level
    signoff = options.signoff or f"build/signoff/{level}"
    database = options.database or f"build/{level}/final.odb"
    limits_path = options.limits or f"signoff/{level}.limits.toml"
    report_path = os.path.join(signoff, "report.json")
    report = read_json(report_path)
    power = read_power(os.path.join(signoff, "power", "instances.tsv"))
    slow = read_facts(os.path.join(options.facts, "SS.tsv"), "SS")
    fast = read_facts(os.path.join(options.facts, "FF.tsv"), "FF")
    for facts, corner in ((slow, "SS"), (fast, "FF")):
        if facts.get("level") != [[level, corner]]:
            fail(f"the {corner} facts in {options.facts} are not of {level} at {corner}")
    lines = [f"level: {level}, sign-off {signoff}, database {database}"]

    # SLICE VIEWS
    # The top's sessions must read the slice's views that sign-off timed it with.
    if level == "aps":
        for role in ("slow", "fast"):
            view = os.path.join(options.abstract, f"aps_slice_{role}.lib")
            if not os.path.isfile(view):
                fail(f"{view} is missing")
            recorded = [digest for name, digest in report.get("inputs", {}).items()
                        if os.path.basename(name) == os.path.basename(view)]
            with open(view, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
            if recorded and digest not in recorded:
                fail(f"{view} is not the view that sign-off read for {level}")

    # TIMER AGAINST SIGN-OFF
    for facts, corner, check in ((slow, "SS", "setup"), (fast, "FF", "hold")):
        side, value = facts["slack"][0]
        own = number(value, options.facts)
        theirs = 1000 * figure(report, report_path, f"{check}_slack_func_{corner}_ns")
        lines.append(f"timing: worst {check} at {corner} (func) {own:.1f} ps, sign-off {theirs:.1f} ps")
        side, end, own_end, their_end = facts["endpoint"][0]
        own_end = number(own_end, options.facts)
        their_end = number(their_end, options.facts)
        if abs(their_end - theirs) > 0.05:
            fail(f"sign-off's table gives {their_end:.2f} ps at its worst {check} end and its report "
                 f"{theirs:.2f} ps")
        lines.append(f"timing: at sign-off's worst {check} end {end}, {own_end:.1f} ps, sign-off {their_end:.1f} ps")
        if not -SLACK_UNDER_PS <= own_end - their_end <= SLACK_OVER_PS:
            fail(f"the {corner} session reads {own_end:.2f} ps at {end} and sign-off "
                 f"{their_end:.2f} ps: the layout, parasitics or views are not those that sign-off timed")
        ports = [(number(own_port, options.facts) - number(their_port, options.facts), name)
                 for name, own_port, their_port in facts["port"]]
        apart, port = max((abs(difference), name) for difference, name in ports)
        lines.append(f"timing: at the {len(ports)} output ports, {check} slacks at most {apart:.2f} ps apart "
                     f"({port})")
        if apart > PORT_TOLERANCE_PS:
            fail(f"the {corner} session and sign-off read {check} at output {port} {apart:.2f} ps apart: "
                 f"the layout, parasitics or views are not those that sign-off timed")
        for reference, reference_side, arrival, count in facts.get("reference", []):
            if reference_side == side:
                lines.append(f"timing: {count} output delays count from {reference} at "
                             f"{number(arrival, options.facts):.1f} ps, its {'late' if side == 'max' else 'early'} "
                             f"arrival, as sign-off's timer takes it")

    # CELLS AGAINST THE POWER TABLE
    cells = {}
    for name, cell, group, gated, spare in slow["cell"]:
        cells[name] = (cell, group, gated, spare)
    missing = sorted(name for name in power if name not in cells)
    if missing:
        fail(f"{len(missing)} instances of instances.tsv are not in {database}, such as {missing[:3]}")
    left_out = sorted(name for name, cell in cells.items() if name not in power and cell[1] != "physical")
    if left_out:
        fail(f"{len(left_out)} instances of {database} are not in instances.tsv, such as {left_out[:3]}")
    for name, (cell, *_rest) in power.items():
        if cell != cells[name][0]:
            fail(f"{name} is a {cell} in instances.tsv and a {cells[name][0]} in {database}")
        if cells[name][1] == "physical" and power[name][4] != 0.0:
            fail(f"{name} ({cell}) has no signal pin but draws {power[name][4]} W")

    groups = {}
    for name, (cell, group, gated, spare) in cells.items():
        entry = groups.setdefault(group, {"count": 0, "mw": 0.0})
        entry["count"] += 1
        if name in power:
            entry["mw"] += 1000 * power[name][4]

    def group(key):
        return groups.get(key, {"count": 0, "mw": 0.0})

    # POWER
    if not os.path.isfile(limits_path):
        fail(f"{limits_path} is missing")
    with open(limits_path, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    memories = [cell for cell, group_name, *_rest in cells.values() if group_name == "memory"]
    specified_mw = sum(float(macro_mw.get(cell, 0.0)) for cell in memories)
    slices = group("slice")["count"]
    slice_mw = 0.0
    slice_leakage_mw = 0.0
    if slices:
        if options.slice_power_mw is not None:
            slice_mw = options.slice_power_mw
            slice_leakage_mw = None
        else:
            slice_report = read_json(options.slice_report)
            slice_mw = figure(slice_report, options.slice_report, "power_mw")
            slice_leakage_mw = figure(slice_report, options.slice_report, "leakage_power_mw")
    flops = [name for name, cell in cells.items() if cell[1] == "flop"]
    unclocked = [name for name in flops if cells[name][2] not in ("0", "1")]
    if unclocked:
        fail(f"{len(unclocked)} flip-flops are not on the clock tree, such as {unclocked[:3]}")
    behind_gates = sum(cells[name][2] == "1" for name in flops)
    used_spares = sum(cell[3] == "used" for cell in cells.values())
    own_mw = sum(1000 * row[4] for row in power.values())
    own_leakage_mw = sum(1000 * row[3] for row in power.values())
    total_mw = own_mw + specified_mw + slices * slice_mw
    signoff_mw = figure(report, report_path, "power_mw")

    lines.append(f"power: typical corner, the workload's activity, from {signoff}/power/instances.tsv")
    if memories:
        lines.append(f"power: memories {group('memory')['mw']:.2f} mW ({len(memories)}, Liberty), "
                     f"and the specification's {specified_mw:.2f} mW that sign-off adds")
        lines.append(f"memory: clock pins at the edges a second of {signoff}/activity/activity.tcl and the energy "
                     f"of {signoff}/power/macro*.lib")
        lines.extend(memory_lines(memory_power(signoff, power, 1), ""))
        lines.append(f"memory: and the specification's {specified_mw:.3f} mW ({memory_note(memories, macro_mw)}), "
                     f"{group('memory')['mw'] + specified_mw:.3f} mW in all")
    if slices:
        lines.append(f"power: slices {slices * slice_mw:.2f} mW ({slices} x {slice_mw:.2f})")
        slice_signoff = os.path.dirname(options.slice_report)
        slice_power = read_power(os.path.join(slice_signoff, "power", "instances.tsv"))
        slice_memories = [row[0] for row in slice_power.values() if row[0].startswith("fake")]
        if not os.path.isfile(options.slice_limits):
            fail(f"{options.slice_limits} is missing")
        with open(options.slice_limits, "rb") as handle:
            slice_macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        slice_specified_mw = slices * sum(float(slice_macro_mw.get(cell, 0.0)) for cell in slice_memories)
        rows = memory_power(slice_signoff, slice_power, slices)
        lines.append(f"memory: the slices' {len(slice_memories)} memories each, clock pins at the edges a second of "
                     f"{slice_signoff}/activity/activity.tcl and the energy of {slice_signoff}/power/macro*.lib")
        lines.extend(memory_lines(rows, "u_slice_*/"))
        liberty_mw = 1000 * sum(row["total"] for row in rows)
        lines.append(f"memory: and the specification's {slice_specified_mw:.3f} mW ({slices} x "
                     f"{slice_specified_mw / slices:.3f}: {memory_note(slice_memories, slice_macro_mw)}), "
                     f"{liberty_mw + slice_specified_mw:.3f} mW in all")
    lines.append(f"power: flip-flops {group('flop')['mw']:.2f} mW ({group('flop')['count']:,}, "
                 f"{behind_gates:,} behind gates)")
    lines.append(f"power: clock tree buffers {group('tree')['mw']:.2f} mW ({group('tree')['count']:,})")
    lines.append(f"power: clock gates {group('gate')['mw']:.2f} mW ({group('gate')['count']:,})")
    lines.append(f"power: hold buffers {group('hold')['mw']:.2f} mW ({group('hold')['count']:,})")
    spare_flops = [name for name, cell in cells.items() if cell[1] == "spare" and cell[2] in ("0", "1")]
    spare_flops_mw = sum(1000 * power[name][4] for name in spare_flops if name in power)
    spare_note = f", {used_spares} more taken by a change and counted by function" if used_spares else ""
    lines.append(f"power: spare cells {group('spare')['mw']:.2f} mW ({group('spare')['count']:,} with their ties, "
                 f"of which {len(spare_flops)} flip-flops {spare_flops_mw:.2f} mW{spare_note})")
    lines.append(f"power: other logic {group('logic')['mw']:.2f} mW ({group('logic')['count']:,})")
    lines.append(f"power: physical-only cells {group('physical')['mw']:.2f} mW ({group('physical')['count']:,} "
                 f"taps, fillers and decaps)")
    if slices:
        lines.append(f"power: own cells {own_mw:.2f} mW")
    lines.append(f"power: sum {total_mw:.3f} mW, sign-off {signoff_mw:.3f} mW")
    leakage_line = f"power: leakage {own_leakage_mw:.2f} mW of the {own_mw:.2f} mW of cells"
    if slices and slice_leakage_mw is not None:
        leakage_line += f", {own_leakage_mw + slices * slice_leakage_mw:.2f} mW with the slices'"
    if memories:
        leakage_line += " (the specification's memory power has no leakage part)"
    lines.append(leakage_line)
    lines.append("power: sign-off's own split: clock {:.2f}, sequential {:.2f}, combinational {:.2f}, "
                 "macros {:.2f} mW".format(*(figure(report, report_path, key) for key in (
                     "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"))))
    if abs(total_mw - signoff_mw) > TOLERANCE_MW:
        print("\n".join(lines))
        fail(f"the groups add up to {total_mw:.4f} mW and sign-off has {signoff_mw:.4f} mW")

    # HOLD BUFFERS
    buffers = fast.get("hold", [])
    if not buffers:
        fail(f"no hold buffers in the FF facts of {database}")
    if len(buffers) != group("hold")["count"]:
        fail(f"the FF session found {len(buffers)} hold buffers and the SS session {group('hold')['count']}")
    by_class = {}
    for name, cell, kind, ends, kinds in buffers:
        by_class.setdefault(kind, []).append(kinds)
    unknown = set(by_class) - {key for key, _label in HOLD_CLASSES}
    if unknown:
        fail(f"hold buffers of an unknown class: {sorted(unknown)}")
    endpoints = {}
    for buffer, kind, endpoint, start, launch, capture, crpr, margin, leaf in fast.get("end", []):
        endpoints.setdefault(kind, {}).setdefault(endpoint, tuple(
            [number(value, options.facts) for value in (launch, capture, crpr, margin)] + [leaf]))
    lines.append(f"hold: {len(buffers):,} buffers, FF corner, func mode, clock arrivals with sign-off's derates "
                 f"(launch early, capture late); skew = capture - launch; CRPR = common path credit")
    for key, label in HOLD_CLASSES:
        members = by_class.get(key, [])
        if not members and (key in ("output", "enable", "untimed") or key == ("memory" if slices else "slice")):
            continue
        text = f"hold: {label} {len(members):,}"
        mixed = sum(len([kind for kind in kinds.split(",") if kind not in ("", "port")]) > 1 for kinds in members)
        if mixed:
            text += f" ({mixed} also serve another kind of pin)"
        rows = list(endpoints.get(key, {}).values())
        if rows:
            launch = statistics.fmean(row[0] for row in rows)
            capture = statistics.fmean(row[1] for row in rows)
            skews = [row[1] - row[0] for row in rows]
            crpr = statistics.fmean(row[2] for row in rows)
            requirement = statistics.fmean(row[3] for row in rows)
            text += (f", {len(rows):,} endpoints: launch {launch:.1f} ps, capture {capture:.1f} ps, "
                     f"skew mean {statistics.fmean(skews):.1f} max {max(skews):.1f} ps, CRPR {crpr:.1f} ps, "
                     f"hold requirement {requirement:.1f} ps")
            leaves = [row[4] for row in rows if row[4] in ("same", "different")]
            if leaves:
                share = 100.0 * leaves.count("different") / len(leaves)
                text += f", {share:.0f}% on different leaf nets"
            else:
                text += ", launched from ports (launch = the port's arrival)"
        lines.append(text)

    # CLOCK
    sinks = {}
    for pin, kind, depth, gated, net, early, late, bare in slow.get("sink", []):
        sinks.setdefault(kind, []).append((pin, int(depth), gated, net, number(early, options.facts),
                                           number(late, options.facts), number(bare, options.facts)))
    if "other" in sinks:
        fail(f"the clock reaches pins that take no clock, such as {sinks['other'][0][0]}")
    registers = sinks.get("flop", [])
    if not registers:
        fail("the clock reaches no flip-flop")
    low, mean, high = spread([sink[6] for sink in registers])
    lines.append("clock: SS corner, func mode (scan_en 0); arrivals are the timer's late ones without derates "
                 "unless said")
    lines.append(f"clock: insertion delay at {len(registers):,} flip-flop clock pins min {low:.1f}, mean {mean:.1f}, "
                 f"max {high:.1f} ps")
    early_low, _mean, early_high = spread([sink[4] for sink in registers])
    late_low, _mean, late_high = spread([sink[5] for sink in registers])
    lines.append(f"clock: with derates early {early_low:.1f} to {early_high:.1f} ps, late {late_low:.1f} to "
                 f"{late_high:.1f} ps")
    midway = statistics.fmean((sink[4] + sink[5]) / 2 for sink in registers)
    lines.append(f"clock: mean of early and late with derates {midway:.1f} ps, sign-off "
                 f"{1000 * figure(report, report_path, 'clock_arrival_clk_func_SS_ns'):.1f} ps")
    for kind, label in (("memory", "clock pins of the memories"), ("slice", "clk pins of the slices")):
        if kind in sinks:
            low_pin, mean_pin, high_pin = spread([sink[6] for sink in sinks[kind]])
            levels = max(sink[1] for sink in sinks[kind])
            lines.append(f"clock: insertion delay at {len(sinks[kind])} {label} min {low_pin:.1f}, "
                         f"mean {mean_pin:.1f}, max {high_pin:.1f} ps, {levels} levels")
    lines.append(f"clock: skew by the tree {high - low:.1f} ps (flip-flops, no derates)")
    timer_skew = max(sink[5] for sink in registers) - min(sink[4] for sink in registers)
    lines.append(f"clock: skew by the timer {timer_skew:.1f} ps (latest late minus earliest early at the flip-flops, "
                 f"derates 0.95 and 1.05, no common path credit)")
    launch_pin, launch, capture_pin, capture, crpr = slow["pair"][0]
    launch, capture, crpr = (number(value, options.facts) for value in (launch, capture, crpr))
    # The timer's worst joined pair is often a clock gate, whose clock pin sits up the tree.
    gates = {name for name, cell, kind, depth in slow.get("tree", []) if kind == "gate"}
    gate_note = ", a clock gate's enable check" if capture_pin.rsplit("/", 1)[0] in gates else ""
    lines.append(f"clock: worst skew between registers joined by a setup path, with common path credit "
                 f"{launch - capture - crpr:.1f} ps (launch {launch_pin} at {launch:.1f} ps, capture {capture_pin} at "
                 f"{capture:.1f} ps, credit {crpr:.1f} ps{gate_note})")
    levels = max(sink[1] for sink in registers)
    lines.append(f"clock: levels {levels} (buffers and gates from the clk port to a flip-flop)")
    masters = {}
    for name, cell, kind, depth in slow.get("tree", []):
        masters.setdefault(kind, {}).setdefault(cell, 0)
        masters[kind][cell] += 1
    for kind, label in (("buffer", "tree buffers"), ("inverter", "tree inverters"), ("gate", "clock gates")):
        if kind in masters:
            counted = ", ".join(f"{cell} {count}" for cell, count in sorted(masters[kind].items()))
            lines.append(f"clock: {label} {sum(masters[kind].values()):,}: {counted}")
    tree_count = sum(masters.get("buffer", {}).values()) + sum(masters.get("inverter", {}).values())
    if group("tree")["count"] != tree_count:
        fail("the tree cells of the SS facts and of the cell groups differ")
    length = sum(number(value, options.facts) for _name, value in slow.get("net", []))
    lines.append(f"clock: wire {length:,.1f} um routed on {len(slow.get('net', [])):,} clock nets")
    clocked = {pin.rsplit("/", 1)[0] for pin, *_rest in registers}
    flop_internal = sum(1000 * power[name][1] for name in clocked if name in power)
    clock_mw = group("tree")["mw"] + group("gate")["mw"] + flop_internal
    lines.append(f"clock: power {clock_mw:.2f} mW = tree buffers {group('tree')['mw']:.2f} + clock gates "
                 f"{group('gate')['mw']:.2f} + internal power of the {len(clocked):,} clocked flip-flops "
                 f"{flop_internal:.2f} (sign-off's clock group {figure(report, report_path, 'clock_power_mw'):.2f})")

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
