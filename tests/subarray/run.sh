#!/usr/bin/env bash
# Lint, port-level simulation and model check of dbf_subarray
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
# RTL_DIR runs the benches on another copy of the RTL
rtl=${RTL_DIR:-$root/rtl}
work=${SUBARRAY_WORK:-$root/build/subarray_rtl}
jobs=${NUM_CORES:-2}
sources=("$rtl"/dbf_subarray.sv "$rtl"/sa_*.sv "$rtl"/mem_*.sv "$root"/macros/fake*.sv)

for source in "${sources[@]}"; do
  if [[ ! -f $source ]]; then
    echo "run.sh: $source not found" >&2
    exit 1
  fi
done

mkdir -p "$work"

# Lint, with the waivers explained in lint.vlt
verilator --lint-only -Wall --top-module dbf_subarray "$root/tests/subarray/lint.vlt" "${sources[@]}"

# Bench with the RTL assertions on
verilator --binary --timing --assert -j "$jobs" -Wno-fatal --top-module dbf_subarray_tb \
  --Mdir "$work/obj" -o dbf_subarray_tb "$root/tests/subarray/dbf_subarray_tb.sv" "${sources[@]}" \
  > "$work/verilator.log"

# Each run must end in BENCH PASS, and its log must match the model
status=0
runs=("+mu=3" "+mu=3 +flood" "+mu=0 +burst_offset=96" "+mu=1 +burst_offset=250" "+frozen +init_gain=32768"
  "+frozen +step_cancelled")
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  # shellcheck disable=SC2086
  "$work/obj/dbf_subarray_tb" $run +dump > "$work/$name.log" || true
  bench=$(grep -E "^BENCH (PASS|FAIL)" "$work/$name.log" | tail -n 1 || true)
  model=$(python3 "$root/tests/subarray/check_model.py" "$work/$name.log" | tail -n 1 || true)
  echo "$run: ${bench:-no verdict}, $model"
  grep -E "^frames " "$work/$name.log" || true
  if [[ $bench != "BENCH PASS" || $model != "model check passed" ]]; then
    grep -E "BENCH FAIL|Assertion|ssert" "$work/$name.log" | head -n 5 || true
    status=1
  fi
done
exit $status
