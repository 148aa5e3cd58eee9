#!/usr/bin/env bash
# Unit test of sa_weight_cmul: random and edge operands, Verilator simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WEIGHT_WORK:-$root/build/weight_rtl}
jobs=${NUM_CORES:-2}
cycles=${WEIGHT_CYCLES:-2000000}

mkdir -p "$work"

verilator --lint-only -Wall --top-module sa_weight_cmul "$root/rtl/sa_weight_cmul.sv"

verilator --binary --timing -j "$jobs" -Wno-fatal --top-module sa_weight_cmul_tb --Mdir "$work/obj" \
  -o sa_weight_cmul_tb "$root/tests/weight/sa_weight_cmul_tb.sv" "$root/rtl/sa_weight_cmul.sv" \
  > "$work/verilator.log"

"$work/obj/sa_weight_cmul_tb" +cycles="$cycles" | tee "$work/run.log"
grep -q "^BENCH PASS" "$work/run.log"
