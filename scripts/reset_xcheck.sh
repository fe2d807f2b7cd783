#!/bin/bash
set -euo pipefail

work=${RESET_WORK:-build/own_checks/reset}
rtl=${RESET_RTL:-rtl}
bench=${RESET_TB:-tests/reset/reset_x_tb.sv}
netlist=""
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
  netlist=$1
  shift
fi

if [ -n "$netlist" ]; then
  simulator=${SIM_GATES:-}
  run=netlist_$(basename "$(dirname "$netlist")")
  if [ ! -f "$netlist" ]; then
    echo "reset_xcheck: FAIL: $netlist does not exist" >&2
    exit 1
  fi
else
  simulator=${SIM:-}
  run=rtl
  if ! compgen -G "$rtl/*.v" > /dev/null; then
    echo "reset_xcheck: FAIL: no RTL files in $rtl" >&2
    exit 1
  fi
fi
if [ -z "$simulator" ]; then
  echo "reset_xcheck: FAIL: no simulator command (SIM for the RTL, SIM_GATES for a netlist)" >&2
  exit 1
fi

# SRAM MODELS
macros=${MACROS:-fakeram_256x128 fakeram7_64x256}
for macro in $macros; do
  if [ ! -f "models/$macro.v" ]; then
    echo "reset_xcheck: FAIL: no model models/$macro.v for the macro $macro" >&2
    exit 1
  fi
done

# CELL MODELS
source scripts/cell_models.sh
cell_models "$work"

# FILES
{
  for model in "$work"/cells/*.v; do
    echo "-v $model"
  done
  for macro in $macros; do
    echo "models/$macro.v"
  done
  if [ -n "$netlist" ]; then
    echo "$netlist"
  else
    echo "+define+RESET_X_RTL"
    ls "$rtl"/*.v
  fi
  echo "$bench"
} > "$work/$run.f"

# SIMULATION
log=$work/$run.log
if ! $simulator -f "$work/$run.f" "$@" > "$log" 2>&1; then
  grep "reset_x_tb" "$log" >&2 || tail -20 "$log" >&2
  echo "reset_xcheck: FAIL: $run, see $log" >&2
  exit 1
fi
grep "reset_x_tb" "$log"
if ! grep -q "reset_x_tb: no control output was unknown" "$log"; then
  echo "reset_xcheck: FAIL: $run, see $log" >&2
  exit 1
fi
echo "reset_xcheck: PASS ($run)"
