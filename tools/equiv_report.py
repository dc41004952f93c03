import json
import sys

report_path = sys.argv[1]
boxes = int(sys.argv[2])

with open(report_path) as file:
    report = json.load(file)

faults = []

# VERDICT
if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0 or report.get("end") != "pass":
    faults.append(f"verdict {report.get('verdict')}, exit {report.get('exit_code')}: {report.get('why')}")

# COMPARE POINTS
comparison = report.get("comparison", {})
comparable = comparison.get("compare_points_comparable", 0)
compared = comparison.get("compare_points_compared", 0)
if comparable == 0 or compared != comparable or comparison.get("sat_result") != "UNSAT":
    faults.append(f"{compared} of {comparable} compare points compared, solver {comparison.get('sat_result')}")

for design in report.get("designs", []):
    points = design["compare_points"]
    for key in ("one_sided", "agreed_open", "open", "broken", "pass_through", "cell_mismatch"):
        if points.get(key, 0):
            faults.append(f"{design['role']}: {points[key]} compare points {key}")
    for key, count in points.get("skipped", {}).items():
        if count:
            faults.append(f"{design['role']}: {count} compare points skipped ({key})")

# BOXES
boxed = f"boxes, compared at their pins alone: {boxes}"
if boxed not in report.get("assumes", []):
    faults.append(f"expected {boxed}; the claim rests on: {'; '.join(report.get('assumes', []))}")

# SUMMARY
golden, candidate = report["designs"][0], report["designs"][1]
counted = report.get("counted", {})
resources = report.get("resources", {})
print(f"equiv: {report.get('verdict')}: {compared} of {comparable} compare points of the reference "
      f"({candidate['compare_points']['collected']} of the netlist), "
      f"{counted.get('outputs_compared')} outputs and {counted.get('box_pins_compared')} slice pins, "
      f"stored bits {golden['free_variables']['sequential_outputs']} against "
      f"{candidate['free_variables']['sequential_outputs']}; "
      f"{resources.get('wall_s', 0):.0f} s, {resources.get('peak_rss_mb')} MB")
print(f"equiv: claim: {report.get('claim')}")
for fault in faults:
    print(f"equiv: FAIL: {fault}")
sys.exit(1 if faults else 0)
