#!/usr/bin/env python3
"""Sort the endpoint tables of flow/common/endpoints.tcl into units and classes."""

import argparse
import csv
import re
import sys

MEMORIES = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_32x46")
GATE_PINS = ("ENA", "SE")


def owner(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def unit(pin, level):
    """The unit that a pin belongs to: its first level of hierarchy, or ports."""
    name = owner(pin)
    if not name:
        return "ports"
    first = name.split(".", 1)[0] if "." in name else name.split("/", 1)[0]
    first = re.sub(r"(_[0-9]+|\[[0-9]+\])$", "", first)
    if first == name and "." not in name:
        return "slice ports" if level == "aps_slice" else "top glue"
    return first


def crossing_side(pin):
    """The slice that a flat pin lies in, or None at the top."""
    match = re.match(r"u_slice_([0-7])/", pin)
    return match.group(1) if match else None


def path_class(row, level):
    start, end = row["start"], row["end"]
    start_cell, end_cell = row["start_cell"], row["end_cell"]
    end_pin = end.rsplit("/", 1)[-1]
    if end_pin in ("SI",):
        return "scan"
    if start_cell == "port" and re.match(r"scan_", start):
        return "scan"
    if end_cell == "port" and re.match(r"scan_", end):
        return "scan"
    if level == "aps" and (start_cell == "aps_slice" or end_cell == "aps_slice"):
        if start_cell == "aps_slice" and end_cell == "aps_slice":
            return "slice to slice"
        return "slice to top" if start_cell == "aps_slice" else "top to slice"
    if level == "flat":
        start_slice, end_slice = crossing_side(start), crossing_side(end)
        if start_slice is not None and end_slice is None:
            return "slice to top"
        if start_slice is None and end_slice is not None:
            return "top to slice"
    if start_cell == "port":
        return "input port"
    if end_cell == "port":
        return "output port"
    if start_cell in MEMORIES:
        return "memory read"
    if end_cell in MEMORIES:
        return "memory write"
    if end_cell.startswith("ICG") and end_pin in GATE_PINS:
        return "clock gate enable"
    return "inside unit" if unit(start, level) == unit(end, level) else "between units"


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows and open(path).read().count("\n") < 1:
        sys.exit(f"endpoint groups: {path} has no header")
    for row in rows:
        for key in ("slack", "cells", "cell_ps", "wire_ps"):
            try:
                row[key] = float(row[key])
            except (KeyError, ValueError):
                sys.exit(f"endpoint groups: {path}: unreadable {key} in {row}")
    return rows


def flat_unit(pin):
    side = crossing_side(pin)
    inner = pin.split("/", 1)[1] if side is not None else pin
    name = unit(inner, "aps_slice" if side is not None else "aps")
    return ("slice " if side is not None else "top ") + name


def report(path, level):
    # The tables hold setup below 10 ps and hold below 5 ps.
    margin = 5.0 if path.endswith("-hold.tsv") else 10.0
    rows = read_table(path)
    failing = [row for row in rows if row["slack"] < 0]
    lines = [f"{path}", f"  endpoints below 0: {len(failing)}, below {margin:g} ps: {len(rows)}"]
    if rows:
        worst = min(row["slack"] for row in rows)
        total = sum(row["slack"] for row in failing)
        lines.append(f"  worst {worst:.1f} ps, total of the failing {total:.1f} ps")
    groups = {}
    for row in rows:
        kind = path_class(row, level)
        pin = row["start"] if row["end_cell"] == "port" else row["end"]
        pin_unit = flat_unit(pin) if level == "flat" else unit(pin, level)
        key = (pin_unit, kind)
        group = groups.setdefault(key, {"fail": 0, "near": 0, "worst": 0.0, "total": 0.0})
        group["worst"] = min(group["worst"], row["slack"])
        if row["slack"] < 0:
            group["fail"] += 1
            group["total"] += row["slack"]
        else:
            group["near"] += 1
    if groups:
        lines.append(f"  {'unit':<24} {'class':<18} {'fail':>6} {'near':>6} {'worst':>8} {'total':>10}")
        for (name, kind), group in sorted(groups.items(), key=lambda item: item[1]["worst"]):
            lines.append(f"  {name:<24} {kind:<18} {group['fail']:>6} {group['near']:>6} "
                         f"{group['worst']:>8.1f} {group['total']:>10.1f}")
    lines.append("  ten worst: slack, start, end, cells, cell ps, wire ps, launch, capture, skew")
    for row in sorted(rows, key=lambda item: item["slack"])[:10]:
        skew = row["skew"]
        lines.append(f"  {row['slack']:.1f} {row['start']} -> {row['end']} {int(row['cells'])} "
                     f"{row['cell_ps']:.1f} {row['wire_ps']:.1f} {row['launch'] or '-'} {row['capture'] or '-'} {skew or '-'}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("aps_slice", "aps", "flat"))
    parser.add_argument("--out", required=True)
    parser.add_argument("tables", nargs="+")
    options = parser.parse_args()
    lines = []
    for path in options.tables:
        lines += report(path, options.level)
        lines.append("")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
