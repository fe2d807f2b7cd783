"""Sort the power of a sign-off run's instances into groups by cell and name."""
import argparse
import csv
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="output folder of a sign-off run, with report.json and power/")
parser.add_argument("--out", required=True)
parser.add_argument("--ceilings", default="",
                    help="GROUP=MW pairs separated by semicolons; a group over its ceiling fails")
args = parser.parse_args()

instances_file = os.path.join(args.run, "power", "instances.tsv")
report_file = os.path.join(args.run, "report.json")
for path in (instances_file, report_file):
    if not os.path.exists(path):
        sys.exit(f"power_breakdown: FAIL: {path} does not exist")
with open(report_file) as handle:
    figures = json.load(handle).get("figures", {})
if "power_mw" not in figures:
    sys.exit(f"power_breakdown: FAIL: no power_mw in {report_file}")

# GROUPS
# The first rule that matches the cell or the instance name decides.
CLOCK_NAMES = re.compile(r"(^|/)(clkbuf_|clkload|clk_core_|clk_cfg_|chain_(south|north)_|chain_delay|sram_clock|clock_balance)")
RULES = [
    ("SRAM macros", lambda cell, name: cell.startswith("fakeram")),
    ("flip-flops", lambda cell, name: re.match(r"S?DFF|SDF", cell) is not None),
    ("clock tree and gates", lambda cell, name: cell.startswith("ICG") or CLOCK_NAMES.search(name) is not None),
    ("hold cells", lambda cell, name: re.match(r"hold\d+$", name.split("/")[-1]) is not None),
    ("repair and port buffers", lambda cell, name: re.match(r"(BUF|HB|INV)", cell) is not None
        and re.match(r"(rebuffer|split|input|output|place|wire|max_cap|max_length)\d*", name.split("/")[-1]) is not None),
    ("fill, decap and taps", lambda cell, name: re.match(r"(FILLER|DECAP|TAPCELL)", cell) is not None),
    ("combinational logic", lambda cell, name: True),
]
KINDS = ("internal_w", "switching_w", "leakage_w", "total_w")

totals = {group: dict.fromkeys(KINDS, 0.0) for group, _ in RULES}
counts = dict.fromkeys(totals, 0)
rows = 0
with open(instances_file) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        try:
            values = {kind: float(row[kind]) for kind in KINDS}
        except (KeyError, ValueError):
            sys.exit(f"power_breakdown: FAIL: unparsed line in {instances_file}: {row}")
        for group, rule in RULES:
            if rule(row["cell"], row["instance"]):
                break
        counts[group] += 1
        for kind in KINDS:
            totals[group][kind] += values[kind]
        rows += 1
if rows == 0:
    sys.exit(f"power_breakdown: FAIL: no instances in {instances_file}")

# REPORT
instance_total = sum(group["total_w"] for group in totals.values()) * 1e3

# CEILINGS
# A ceiling may name several groups joined by " + ".
ceilings = []
for entry in filter(None, (part.strip() for part in args.ceilings.split(";"))):
    names, _, value = entry.rpartition("=")
    groups = [name.strip() for name in names.split(" + ")]
    unknown = [name for name in groups if name not in totals]
    if not names or unknown:
        sys.exit(f"power_breakdown: FAIL: unknown group in ceiling '{entry}'")
    try:
        ceilings.append((groups, float(value)))
    except ValueError:
        sys.exit(f"power_breakdown: FAIL: unparsed ceiling '{entry}'")
lines = [f"power by group, sign-off run {os.path.normpath(args.run)} (mW)", "",
         f"{'group':26s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}"]
for group, _ in RULES:
    values = totals[group]
    lines.append(f"{group:26s} {counts[group]:7d} " + " ".join(f"{values[kind] * 1e3:9.3f}" for kind in KINDS))
lines.append(f"{'instances in all':26s} {rows:7d} " + " ".join(
    f"{sum(totals[group][kind] for group in totals) * 1e3:9.3f}" for kind in KINDS))
rest = figures["power_mw"] - instance_total
lines += ["",
          f"power of the run (power_mw) {figures['power_mw']:.3f}",
          f"not in the instance list    {rest:.3f}  (the assumed power of the SRAM macros, from the limits file)",
          f"run's own split: internal {figures.get('internal_power_mw', float('nan')):.3f}, "
          f"switching {figures.get('switching_power_mw', float('nan')):.3f}, "
          f"leakage {figures.get('leakage_power_mw', float('nan')):.3f}, "
          f"clock {figures.get('clock_power_mw', float('nan')):.3f}, "
          f"sequential {figures.get('sequential_power_mw', float('nan')):.3f}, "
          f"combinational {figures.get('combinational_power_mw', float('nan')):.3f}, "
          f"macro {figures.get('macro_power_mw', float('nan')):.3f}"]
over = 0
if ceilings:
    lines += ["", "ceilings (mW):"]
for groups, ceiling in ceilings:
    value = sum(totals[group]["total_w"] for group in groups) * 1e3
    verdict = "pass" if value <= ceiling else "FAIL"
    over += verdict == "FAIL"
    lines.append(f"  {' + '.join(groups):45s} {value:8.3f} of {ceiling:8.3f}  {verdict}")
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if over:
    sys.exit(f"power_breakdown: FAIL: {over} group(s) over the ceiling")
