#!/bin/bash
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: tools/eqcheck.sh NETLIST STAGES WORK" >&2
    exit 2
fi

netlist=$1
stages=$2
work=$(realpath -m "$3")

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with every input copied one folder below.
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
# The scan outputs are left out on both sides. The flow wires them to the
# chains, which the RTL lacks.
libraries=()
for lib in $SLOW_LIBS $MACRO_LIBS; do
    libraries+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN_NAME" "${libraries[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES

# NETLIST
# A copy in which scan_out is an inner wire
python3 - "$netlist" "$work/in/netlist.v" "$DESIGN_NAME" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
body = text.index(";", head.start()) + 1
text = text[:body] + re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text[body:], count=1)
open(target, "w").write(text)
PYTHON

cp -r "$stages" "$work/in/stages"

# JOB
liberty=$(printf "'%s', " $SLOW_LIBS $MACRO_LIBS)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_cfg']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
