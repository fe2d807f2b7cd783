#!/bin/bash
set -uo pipefail

# Copies of the derivative's sources that break one rule each. Every run must
# fail, and a run that breaks a rule of the wrapper's held-half check must fail
# on that check's message.
source=${VARIANT_SOURCE:-build/wide/source}
work=${VARIANT_WORK:-build/own_checks/wide_variants}
if [ -z "${SIM:-}" ]; then
  echo "variants: FAIL: no simulator command (SIM)" >&2
  exit 1
fi
if [ ! -f "$source/design.json" ]; then
  echo "variants: FAIL: no sources in $source" >&2
  exit 1
fi

# CELL MODELS
source scripts/cell_models.sh
cell_models "$work"

failed=0
variant() {
  local name=$1 expected=$2 plusargs=$3 file=$4
  shift 4
  local out=$work/$name
  if ! python3 tests/wide/variant.py --source "$source" --out "$out" --file "$file" "$@"; then
    echo "variants: FAIL: $name could not be made" >&2
    failed=1
    return
  fi
  { for model in "$work"/cells/*.v; do echo "-v $model"; done; cat "$out/files.f"; } > "$out/run.f"
  $SIM -f "$out/run.f" $plusargs +period_ns=0.8889 > "$out/run.log" 2>&1
  if grep -q "^BENCH PASS" "$out/run.log"; then
    echo "variants: FAIL: $name passed ($plusargs)"
    failed=1
  elif [ -n "$expected" ] && ! grep -q "$expected" "$out/run.log"; then
    echo "variants: FAIL: $name failed without '$expected', see $out/run.log"
    failed=1
  else
    echo "variants: $name fails as it must: $(grep -m1 -i "error\|fail\|fatal" "$out/run.log" | cut -c1-150)"
  fi
}

# WRAPPER CHECKS
variant read_while_held "while half 0" +test=held_gap rtl/gpm_sequencer.v \
  "a1_enable <= issue | write_a1;" "a1_enable <= issue | write_a1 | a0_write;"
variant no_half_0 "with no half 0 held" +test=workload rtl/gpm_sequencer.v \
  "a0_enable <= issue | write_a0;" "a0_enable <= issue;"
variant wrong_address "half 0 held for" +test=workload rtl/gpm_sequencer.v \
  "a_address <= pred_write_request ? pred_write_address :" \
  "a_address <= pred_write_request ? pred_write_address ^ {7'd0, write_a1} :"
variant half_0_to_macro "macro accessed for half 0" +test=workload rtl/gpm_sram_256x256.v \
  "wire macro_enable = high_enable | (low_enable & ~low_write);" "wire macro_enable = high_enable | low_enable;" \
  ".we_in   (high_write)," ".we_in   (high_write | low_write),"

# RECORDS AND TESTS
variant forwards_nothing "" +test=held_gap rtl/gpm_sram_256x256.v \
  ".wd_in   ({write_data, held_q})," ".wd_in   ({write_data, write_data}),"
variant no_gap "" +test=held_gap tb/gpm_refine_tb.sv \
  "if (half_gap_left > 0) half_gap_left--;" "if (1'b0) half_gap_left--;"
variant reset_early "" +test=held_reset tb/gpm_refine_tb.sv \
  "first_edge = last_beat_edge + 4 + 2 * gap;" "first_edge = last_beat_edge + 3 + 2 * gap;"
variant reset_late "" +test=held_reset tb/gpm_refine_tb.sv \
  "first_edge = last_beat_edge + 4 + 2 * gap;" "first_edge = last_beat_edge + 6 + 2 * gap;"
variant early_last_off "" +test=held_early tb/gpm_refine_tb.sv \
  "prediction_beat(first + 2, 0, 7, 3));" "prediction_beat(first + 2, 0, 7, 3) + 1);"

if [ $failed -ne 0 ]; then
  echo "variants: FAIL: a copy that breaks a rule was not caught"
  exit 1
fi
echo "variants: PASS: every copy that breaks a rule fails"
