#!/bin/bash
set -euo pipefail

work=${ACTIVITY_WORK:-build/own_checks/gate_activity}
monitor=tests/power/gate_activity_monitor.sv

fail() {
  echo "gate_activity: FAIL: $1" >&2
  exit 1
}

if [ -z "${SIM:-}" ]; then
  fail "no simulator command (SIM)"
fi

# CELL MODELS
source scripts/cell_models.sh
cell_models "$work"

# FILES AND PLUSARGS
# The design's files and the bench's, and the bench run of the workload test, from design.json.
if ! python3 - design.json "$work" "$monitor" <<'PYTHON'
import json, sys

design_file, work, monitor = sys.argv[1:]
design = json.load(open(design_file))
bench = design["bench"]
runs = [run for run in bench["plusargs"] if "+test=workload" in run.split()]
if len(runs) != 1:
    sys.exit(f"{design_file} has {len(runs)} bench runs of the workload test")

with open(f"{work}/files.f", "w") as files:
    for model in sorted(__import__("glob").glob(f"{work}/cells/*.v")):
        print(f"-v {model}", file=files)
    for folder in design["inc"] + bench["inc"]:
        print(f"+incdir+{folder}", file=files)
    for name in design["files"] + bench["files"] + [monitor]:
        print(name, file=files)

period = design["clocks"][0]["period_ns"]
with open(f"{work}/plusargs.txt", "w") as plusargs:
    print(f"{runs[0]} +period_ns={period}", file=plusargs)
PYTHON
then
  fail "design.json names no single workload run"
fi

# SIMULATION
log=$work/workload.log
if ! $SIM -f "$work/files.f" $(cat "$work/plusargs.txt") > "$log" 2>&1; then
  tail -20 "$log" >&2
  fail "the workload run did not finish, see $log"
fi
if ! grep -q "^BENCH PASS" "$log"; then
  grep "BENCH\|rror" "$log" | head -20 >&2 || true
  fail "the workload run did not pass, see $log"
fi

# TABLE
# A gate's clock is the port whose edge count it shares. A gate behind
# another gate sees fewer edges than clk_core, and its share of the workload
# is taken over clk_core, the clock of every gate that has gates behind it.
python3 - "$log" "$work/gate_activity.txt" "$@" <<'PYTHON'
import re, sys

log, table, *wanted = sys.argv[1:]
gates = {}
clocks = None
for line in open(log):
    found = re.match(r"gate_activity: gate \S*?\.dut\.(\S+)\.gate_activity (\d+) (\d+)\s*$", line)
    if found:
        gates[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    found = re.match(r"gate_activity: clocks \S+ (\d+) (\d+)\s*$", line)
    if found:
        clocks = {"clk_core": int(found.group(1)), "clk_cfg": int(found.group(2))}

def fail(message):
    print(f"gate_activity: FAIL: {message}")
    sys.exit(1)

if clocks is None or clocks["clk_core"] == 0:
    fail(f"no clock counts in {log}")
if not gates:
    fail(f"no clock gate found in {log}")
missing = [name for name in wanted if name not in gates]
if missing:
    fail(f"no clock gate named {', '.join(missing)}; the gates are {', '.join(sorted(gates))}")

rows = []
for name in sorted(wanted or gates):
    edges, enabled = gates[name]
    if edges == 0:
        fail(f"the clock of {name} never rose")
    if edges == clocks["clk_core"]:
        clock = "clk_core"
    elif edges == clocks["clk_cfg"]:
        clock = "clk_cfg"
    elif edges < clocks["clk_core"]:
        clock = "clk_core, gated"
    else:
        fail(f"the clock of {name} rose {edges} times, more than clk_core")
    root = clocks["clk_cfg" if clock == "clk_cfg" else "clk_core"]
    rows.append((name, clock, edges, enabled, 100.0 * enabled / edges, 100.0 * enabled / root))

width = max(len(row[0]) for row in rows)
lines = [f"{'gate':<{width}}  {'clock':<15}  {'cycles':>8}  {'enabled':>8}  {'of its clock':>12}  {'of the workload':>15}"]
for name, clock, edges, enabled, share, workload in rows:
    lines.append(f"{name:<{width}}  {clock:<15}  {edges:>8}  {enabled:>8}  {share:>11.2f}%  {workload:>14.2f}%")
lines.append(f"workload: {clocks['clk_core']} clk_core and {clocks['clk_cfg']} clk_cfg cycles, {len(rows)} gates")
open(table, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
PYTHON
echo "gate_activity: PASS"
