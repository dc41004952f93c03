#!/usr/bin/env python3
"""Write runs/signoff.csv from the whole sign-off runs of both levels."""
import csv
import json
import sys

LEVELS = ("aps", "aps_slice")
FIGURES = (
    "bench_bank_latency_cycles", "bench_bank_latency_spread_cycles", "bench_cycles",
    "bench_falling_walk_idle_cycles", "bench_lane_samples_per_cycle", "bench_loop_latency_cycles",
    "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions",
    "hold_slack_ns", "period_ns", "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints",
    "wire_length_um",
)


def main(report_dir, out_path):
    rows = []
    reports = {}
    for level in LEVELS:
        with open(f"{report_dir}/{level}/report.json") as handle:
            reports[level] = json.load(handle)
    for level in LEVELS:
        path = f"{report_dir}/{level}/report.json"
        report = reports[level]
        # The record check itself compares with the file written here, so it alone may fail. The
        # top's check of the levels fails with it when the slice's record is all that failed.
        failed = [name for name, check in report["checks"].items()
                  if name != "record" and check.get("status") not in ("pass", "n/a")]
        if level == "aps" and failed == ["levels"]:
            slice_failed = [name for name, check in reports["aps_slice"]["checks"].items()
                            if check.get("status") not in ("pass", "n/a")]
            if slice_failed == ["record"]:
                failed = []
        if report.get("not_run") or failed:
            sys.exit(f"record: {path} is not a whole run that passed: {' '.join(failed)}")
        figures = report["figures"]
        missing = [name for name in FIGURES if name not in figures]
        if missing:
            sys.exit(f"record: {path} has no {', '.join(missing)}")
        for name in FIGURES:
            rows.append((level, name, f"{figures[name]:.6g}"))
    with open(out_path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(("name", "figure", "value"))
        writer.writerows(rows)


if __name__ == "__main__":
    main(*sys.argv[1:3])
