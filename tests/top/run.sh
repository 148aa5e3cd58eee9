#!/usr/bin/env bash
# Benches of the top's own units and of dbf_top. A unit whose RTL has not landed yet is taken
# from the stand-ins.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
# RTL_DIR runs the benches on another copy of the RTL
rtl=${RTL_DIR:-$root/rtl}
work=${TOP_WORK:-$root/build/top_rtl}
standins=${TOP_STANDINS:-$work/standin}
jobs=${NUM_CORES:-2}
mkdir -p "$work"

# Build and run one bench; the last line of its log must be BENCH PASS
run_bench() {
  local top=$1
  shift
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL \
    --top-module "$top" --Mdir "$work/$top" -o "$top" "$@" > "$work/$top.verilator.log" 2>&1 \
    || { tail -30 "$work/$top.verilator.log" >&2; return 1; }
  "$work/$top/$top" "${plusargs[@]}" "${extra[@]}" > "$work/$top.log"
  grep -v "^- " "$work/$top.log" | tail -3
  if ! grep -v "^- " "$work/$top.log" | tail -1 | grep -q "^BENCH PASS$" \
     || grep -q "^BENCH FAIL" "$work/$top.log"; then
    echo "run.sh: $top failed" >&2
    return 1
  fi
}

plusargs=()
extra=("$@")
run_bench top_cma_tb "$root/tests/top/top_cma_tb.sv" "$rtl/top_cma.sv" "$rtl/top_cma_product.sv"
run_bench top_frame_tb "$root/tests/top/top_frame_tb.sv" "$rtl/top_frame.sv"
run_bench top_beam_tb "$root/tests/top/top_beam_tb.sv" "$rtl/top_beam.sv" "$rtl/mem_rf_128x64.sv" \
  "$root/macros/fakeregfile_128x64.sv"

sources=("$root"/macros/*.sv)
forced=" ${TOP_FORCE_STANDINS:-} "
for module in dbf_subarray top_csr top_delay; do
  if [[ -f $rtl/$module.sv && $forced != *" $module "* ]]; then
    continue
  fi
  if [[ ! -f $standins/$module.sv ]]; then
    echo "run.sh: neither rtl/$module.sv nor a stand-in in $standins" >&2
    exit 1
  fi
  echo "run.sh: $module is a stand-in from $standins"
  sources+=("$standins/$module.sv")
  plusargs+=(+standin)
done
for source in "$rtl"/*.sv; do
  module=$(basename "$source" .sv)
  if [[ $forced != *" $module "* ]]; then
    sources+=("$source")
  fi
done
run_bench dbf_top_tb "$root/tests/top/dbf_top_tb.sv" "${sources[@]}"
