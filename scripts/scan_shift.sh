#!/bin/bash
set -euo pipefail

netlist=${1:-build/gpm_refine/final/gpm_refine.v}
work=${SCAN_WORK:-build/own_checks/scan}

if [ -z "${SIM_GATES:-}" ]; then
  echo "scan_shift: FAIL: SIM_GATES names no simulator command for netlists" >&2
  exit 1
fi
if [ ! -f "$netlist" ]; then
  echo "scan_shift: FAIL: $netlist does not exist" >&2
  exit 1
fi

# SRAM MODELS
macros=${MACROS:-fakeram_256x128 fakeram7_64x256}
for macro in $macros; do
  if [ ! -f "models/$macro.v" ]; then
    echo "scan_shift: FAIL: no model models/$macro.v for the macro $macro" >&2
    exit 1
  fi
done

# CELL MODELS
source scripts/cell_models.sh
cell_models "$work"

# CHAINS
if ! python3 tests/scan/scan_chains.py "$netlist" --order "$work/order.tsv" > "$work/chains.txt"; then
  echo "scan_shift: FAIL: the chains of $netlist are not whole" >&2
  exit 1
fi

# SHIFT
{
  for model in "$work"/cells/*.v; do
    echo "-v $model"
  done
  for macro in $macros; do
    echo "models/$macro.v"
  done
  echo "$netlist"
  echo "tests/scan/scan_shift_tb.sv"
} > "$work/files.f"

if ! $SIM_GATES -f "$work/files.f" +chains="$work/chains.txt" > "$work/shift.log" 2>&1; then
  grep "scan_shift_tb" "$work/shift.log" >&2 || tail -20 "$work/shift.log" >&2
  echo "scan_shift: FAIL: see $work/shift.log" >&2
  exit 1
fi
grep "scan_shift_tb" "$work/shift.log"
if grep -q "scan_shift_tb: chain .* wrong" "$work/shift.log"; then
  echo "scan_shift: FAIL: see $work/shift.log" >&2
  exit 1
fi
echo "scan_shift: PASS"
