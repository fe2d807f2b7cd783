#!/bin/bash
set -euo pipefail

# Every bench run on the RTL of release 1.1, whose SRAM clocks are not gated,
# with SRAM models that flip rd_out after each edge with ce_in low.
# A pass shows that no reader uses rd_out after an idle edge, so a gated macro
# clock, which holds rd_out instead, changes nothing that the ports show.
# IDLE_DESIGN names a design.json instead, whose files, bench and runs are
# taken as listed, for a derivative whose sources are a patched copy.
work=${IDLE_WORK:-build/own_checks/macro_idle}
design=${IDLE_DESIGN:-}
if [ -z "$design" ]; then
  reference=${IDLE_RTL:?IDLE_RTL names the folder of the release 1.1 RTL}
fi

fail() {
  echo "macro_idle_check: FAIL: $1" >&2
  exit 1
}

if [ -z "${SIM:-}" ]; then
  fail "no simulator command (SIM)"
fi
if [ -n "$design" ]; then
  if [ ! -f "$design" ]; then
    fail "$design does not exist"
  fi
elif ! compgen -G "$reference/rtl/*.v" > /dev/null; then
  fail "no RTL files in $reference/rtl"
fi

# CELL MODELS
source scripts/cell_models.sh
cell_models "$work"

# FILES AND RUNS
if [ -n "$design" ]; then
  if ! python3 - "$design" "$work" <<'PYTHON'
import glob, json, os, sys

design_file, work = sys.argv[1:]
design = json.load(open(design_file))
bench = design["bench"]
missing = [name for name in design["files"] + bench["files"] if not os.path.isfile(name)]
if missing:
    sys.exit(f"{design_file} names missing files: {' '.join(missing)}")
with open(f"{work}/files.f", "w") as files:
    for model in sorted(glob.glob(f"{work}/cells/*.v")):
        print(f"-v {model}", file=files)
    for folder in design["inc"] + bench["inc"]:
        print(f"+incdir+{folder}", file=files)
    for name in design["files"] + bench["files"]:
        print(name, file=files)
with open(f"{work}/runs.txt", "w") as runs:
    for run in bench["plusargs"]:
        print(run, file=runs)
PYTHON
  then
    fail "$design could not be read"
  fi
elif ! python3 - design.json "$reference" "$work" <<'PYTHON'
import json, os, sys

design_file, reference, work = sys.argv[1:]
design = json.load(open(design_file))
reference_design = json.load(open(os.path.join(reference, "design.json")))
bench = design["bench"]
with open(f"{work}/files.f", "w") as files:
    for model in sorted(__import__("glob").glob(f"{work}/cells/*.v")):
        print(f"-v {model}", file=files)
    for folder in design["inc"] + bench["inc"]:
        print(f"+incdir+{folder}", file=files)
    for name in reference_design["files"]:
        stem = os.path.basename(name).split(".")[0]
        # The reference's RTL, and this project's SRAM models
        print(name if stem in design["macros"] else os.path.join(reference, name), file=files)
    for name in bench["files"]:
        print(name, file=files)
with open(f"{work}/runs.txt", "w") as runs:
    for run in bench["plusargs"]:
        print(run, file=runs)
PYTHON
then
  fail "design.json could not be read"
fi

# SIMULATION
runs=0
while read -r plusargs; do
  runs=$((runs + 1))
  log=$work/run_$runs.log
  if ! $SIM -f "$work/files.f" -D MACRO_IDLE_NOISE $plusargs > "$log" 2>&1; then
    tail -20 "$log" >&2
    fail "run $runs ($plusargs) failed, see $log"
  fi
  if ! grep -q "^BENCH PASS" "$log"; then
    grep "BENCH\|rror" "$log" | head -10 >&2 || true
    fail "run $runs ($plusargs) did not pass, see $log"
  fi
  echo "macro_idle_check: run $runs passed: $plusargs"
done < "$work/runs.txt"
if [ "$runs" -eq 0 ]; then
  fail "no bench runs in design.json"
fi
echo "macro_idle_check: PASS: $runs bench runs with rd_out flipped after idle SRAM edges"
