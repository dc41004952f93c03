#!/usr/bin/env python3

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SLICE = "aps_slice"
VOTE_FANOUT = 16

# PLACEMENT MODELS
# Each unit stands at one point along the spine, in um from the die's south edge (column) or
# west edge (row). Lane k's launch and return registers stand beside slice k's port edge.
# Release 3.0's points are the unit centres on its routed top, so the row model can be held
# against that layout's global routing.
COLUMN_SLICE = 117.72
COLUMN_CHANNEL = 4.32
COLUMN_HEIGHT = 4 * COLUMN_SLICE + 3 * COLUMN_CHANNEL


def column_slice_middle(index):
    row = index % 4
    return COLUMN_HEIGHT - row * (COLUMN_SLICE + COLUMN_CHANNEL) - COLUMN_SLICE / 2


def row_slice_middle(index):
    return (index % 4) * 121.632 + 117.288 / 2


def column_model(units, south_of_centre):
    return {
        "length": COLUMN_HEIGHT,
        "units": units,
        "slice": column_slice_middle,
        "ports": [
            ("s_axis_*", COLUMN_HEIGHT),
            ("status_error*", COLUMN_HEIGHT),
            ("m_axis_*", 0.0),
            ("status_corr_*", 0.0),
            ("clk", COLUMN_HEIGHT / 2),
            ("rst_n", COLUMN_HEIGHT / 2),
            ("scan_en", COLUMN_HEIGHT / 2),
        ],
        "scan_near": lambda index: COLUMN_HEIGHT if index % 4 < 2 else 0.0,
        "top_scan": (COLUMN_HEIGHT, 0.0),
        "cuts": {
            "channel north": COLUMN_HEIGHT - COLUMN_SLICE - COLUMN_CHANNEL / 2,
            "north of centre": 250.0,
            "centre channel": COLUMN_HEIGHT / 2,
            "south of centre": south_of_centre,
            "channel south": COLUMN_SLICE + COLUMN_CHANNEL / 2,
        },
    }


MODELS = {
    "column": column_model(
        {
            "u_ingress": 465.0,
            "u_config": 275.0,
            "u_schedule": 275.0,
            "u_sequencer": 270.0,
            "u_crossbar": 262.0,
            "u_reset_pipe": COLUMN_HEIGHT / 2,
            "u_tracker": 222.0,
            "u_gather": 90.0,
            "u_out_fifo": 45.0,
        },
        200.0,
    ),
    # The crossbar beside the ingress, since the input window that feeds it is twice a beat wide.
    "column-north": column_model(
        {
            "u_ingress": 465.0,
            "u_config": 440.0,
            "u_schedule": 440.0,
            "u_sequencer": 435.0,
            "u_crossbar": 430.0,
            "u_reset_pipe": COLUMN_HEIGHT / 2,
            "u_tracker": 241.9,
            "u_gather": 90.0,
            "u_out_fifo": 45.0,
        },
        230.0,
    ),
    "row": {
        "length": 482.112,
        "units": {
            "u_ingress": 24.0,
            "u_config": 76.0,
            "u_schedule": 75.5,
            "u_sequencer": 115.9,
            "u_crossbar": 75.1,
            "u_reset_pipe": 241.07,
            "u_tracker": 189.8,
            "u_gather": 327.3,
            "u_out_fifo": 379.4,
        },
        "slice": row_slice_middle,
        "ports": [
            ("s_axis_*", 0.0),
            ("status_error*", 0.0),
            ("m_axis_*", 482.112),
            ("status_corr_*", 482.112),
            ("clk", 241.07),
            ("rst_n", 241.07),
            ("scan_en", 241.07),
        ],
        "scan_near": lambda index: 0.0 if index % 4 < 2 else 482.112,
        "top_scan": (0.0, 482.112),
        "cuts": {"west": 120.5, "centre": 241.1, "east": 361.6},
    },
}


class ParseError(Exception):
    pass


# NETLIST
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*,?\s*$")
BIT = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[(\d+)\])?$")
CONSTANT = re.compile(r"^\d+'[bh][0-9a-fA-FxXzZ]+$")


def split_bits(expression, widths, line_number):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ParseError(f"line {line_number}: unbalanced concatenation")
        bits = []
        for part in expression[1:-1].split(","):
            bits.extend(split_bits(part, widths, line_number))
        return bits
    if CONSTANT.match(expression):
        return [None]
    match = BIT.match(expression)
    if not match:
        raise ParseError(f"line {line_number}: cannot read connection '{expression}'")
    name, index = match.group(1), match.group(3)
    if index is not None:
        return [f"{name}[{index}]"]
    if name not in widths:
        raise ParseError(f"line {line_number}: undeclared net '{name}'")
    high, low = widths[name]
    if high is None:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path):
    widths = {}
    ports = {}
    instances = []
    modules = 0
    ended = False
    in_header = False
    current = None
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for line_number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("//"):
            continue
        if in_header:
            in_header = not stripped.endswith(");")
            continue
        if stripped.startswith("module "):
            modules += 1
            if modules > 1:
                raise ParseError(f"line {line_number}: more than one module, the netlist is not flat")
            in_header = not stripped.endswith(");")
            continue
        if stripped == "endmodule":
            ended = True
            continue
        if ended:
            raise ParseError(f"line {line_number}: statement after endmodule")
        if current is not None:
            if stripped == ");":
                instances.append(current)
                current = None
                continue
            match = CONNECTION.match(line)
            if not match:
                raise ParseError(f"line {line_number}: cannot read '{stripped[:60]}'")
            current[2][match.group(1)] = split_bits(match.group(2), widths, line_number)
            continue
        match = DECLARATION.match(line)
        if match:
            kind, high, low, name = match.group(1), match.group(3), match.group(4), match.group(5)
            widths[name] = (int(high), int(low)) if high is not None else (None, None)
            if kind != "wire":
                ports[name] = kind
            continue
        match = INSTANCE.match(line)
        if match:
            current = (match.group(1), match.group(2).lstrip("\\"), {})
            continue
        raise ParseError(f"line {line_number}: cannot read '{stripped[:60]}'")
    if modules != 1 or not ended or current is not None or in_header:
        raise ParseError("netlist ends inside a statement or holds no module")
    if not instances:
        raise ParseError("netlist holds no instance")
    return widths, ports, instances


def read_lef_directions(path, macro):
    directions = {}
    inside = False
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:2] == ["END", macro]:
                break
            elif inside and words[:1] == ["PIN"]:
                pin = words[1]
            elif inside and pin and words[:1] == ["DIRECTION"]:
                directions[re.sub(r"\[\d+\]$", "", pin)] = words[1]
    if not directions:
        raise ParseError(f"{path}: no pins of {macro}")
    return directions


# UNITS
def unit_of(name):
    lane = re.match(r"g_lane\[(\d+)\]\.u_port", name)
    if lane:
        return f"lane {lane.group(1)}"
    slice_match = re.match(r"u_slice_(\d+)$", name)
    if slice_match:
        return f"slice {slice_match.group(1)}"
    first = name.split(".", 1)[0]
    return first if first.startswith("u_") and first != name else None


def assign_units(instances, nets):
    """Give each unnamed cell the unit of the cells that it drives, since synthesis keeps a
    module's logic ahead of that module's registers. A cell that drives several lanes is
    shared, so it takes the unit that drives it instead."""
    units = [unit_of(name) for _, name, _ in instances]
    drives = collections.defaultdict(set)
    driven_by = collections.defaultdict(set)
    for pins in nets.values():
        drivers = [index for index, pin in pins if index >= 0 and pin in OUTPUT_PINS]
        sinks = [index for index, pin in pins if index >= 0 and pin not in OUTPUT_PINS]
        if len(sinks) > 4 * VOTE_FANOUT:
            continue
        for driver in drivers:
            drives[driver].update(sinks)
            for sink in sinks:
                driven_by[sink].add(driver)

    def settle(neighbours, shared_ok):
        changed = True
        while changed:
            changed = False
            for index, unit in enumerate(units):
                if unit is not None:
                    continue
                known = [units[other] for other in neighbours[index] if units[other] and not units[other].startswith("slice")]
                if not known:
                    continue
                lanes = {name for name in known if name.startswith("lane ")}
                others = [name for name in known if not name.startswith("lane ")]
                if len(lanes) > 1 and not shared_ok:
                    if not others:
                        continue
                    known = others
                units[index] = collections.Counter(known).most_common(1)[0][0]
                changed = True

    settle(drives, False)
    settle(driven_by, False)
    settle(drives, True)
    settle(driven_by, True)
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", required=True, help="the slice's LEF, for its pin directions")
    parser.add_argument("--outline", choices=sorted(MODELS), default="column")
    parser.add_argument("--cut", action="append", type=float, default=[], help="extra cut, um")
    parser.add_argument("--categories", type=int, default=12)
    arguments = parser.parse_args()

    try:
        widths, ports, instances = read_netlist(arguments.netlist)
        slice_directions = read_lef_directions(arguments.lef, SLICE)
    except (OSError, ParseError) as error:
        sys.exit(f"spine_cut: {error}")

    # NETS
    # Pin index -1 stands for a top port.
    nets = collections.defaultdict(list)
    for name, kind in ports.items():
        high, low = widths[name]
        bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        for bit in bits:
            nets[bit].append((-1, bit))
    for index, (cell, name, connections) in enumerate(instances):
        for pin, bits in connections.items():
            for bit in bits:
                if bit is not None:
                    nets[bit].append((index, pin))
    units = assign_units(instances, nets)
    unplaced = sum(1 for unit in units if unit is None)

    # POSITIONS
    model = MODELS[arguments.outline]

    def port_position(bit):
        name = re.sub(r"\[\d+\]$", "", bit)
        index = re.search(r"\[(\d+)\]$", bit)
        if name in ("scan_in", "scan_out"):
            chain = int(index.group(1))
            if chain < 4:
                return model["top_scan"][0 if name == "scan_in" else 1]
            return model["scan_near"]((chain - 4) // 4)
        for pattern, position in model["ports"]:
            if re.fullmatch(pattern.replace("*", ".*"), name):
                return position
        raise ParseError(f"port {bit} has no place in the {arguments.outline} model")

    def unit_position(unit):
        if unit.startswith("lane ") or unit.startswith("slice "):
            return model["slice"](int(unit.split()[1]))
        if unit not in model["units"]:
            raise ParseError(f"unit {unit} has no place in the {arguments.outline} model")
        return model["units"][unit]

    def group(unit):
        return "lanes" if unit.startswith("lane ") else "slices" if unit.startswith("slice ") else unit

    cuts = dict(model["cuts"])
    for position in arguments.cut:
        cuts[f"at {position:.1f}"] = position
    counts = {cut: collections.Counter() for cut in cuts}
    try:
        for bit, pins in nets.items():
            if bit == "clk":
                continue
            places = []
            driver = "port"
            sinks = set()
            for index, pin in pins:
                if index < 0:
                    places.append(port_position(bit))
                    if ports[re.sub(r"\[\d+\]$", "", bit)] == "input":
                        driver = "pins"
                    else:
                        sinks.add("pins")
                    continue
                cell, name, _ = instances[index]
                unit = units[index] or "unplaced"
                if unit == "unplaced":
                    continue
                places.append(unit_position(unit))
                if cell == SLICE:
                    if pin not in slice_directions:
                        raise ParseError(f"{name}/{pin} is not a pin of {SLICE} in the LEF")
                    output = slice_directions[pin] == "OUTPUT"
                else:
                    output = pin in OUTPUT_PINS
                if output:
                    driver = group(unit)
                else:
                    sinks.add(group(unit))
            if len(places) < 2:
                continue
            low, high = min(places), max(places)
            label = f"{driver} -> {', '.join(sorted(sinks - {driver}) or ['itself'])}"
            for cut, position in cuts.items():
                if low < position < high:
                    counts[cut][label] += 1
    except ParseError as error:
        sys.exit(f"spine_cut: {error}")

    print(f"spine_cut: {len(instances)} instances, {len(nets)} nets, {unplaced} cells left without a unit")
    for cut, position in sorted(cuts.items(), key=lambda item: -item[1]):
        total = sum(counts[cut].values())
        print(f"cut {cut} ({position:.1f} um): {total} nets")
        for label, count in counts[cut].most_common(arguments.categories):
            print(f"    {count:5d}  {label}")


if __name__ == "__main__":
    main()
