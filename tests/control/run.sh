#!/usr/bin/env bash
# Unit tests of top_csr and top_delay: lint, model vectors, Verilator and Icarus simulations
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${CONTROL_WORK:-$root/build/control_rtl}
jobs=${NUM_CORES:-2}
# RTL_DIR runs the benches on another copy of the RTL
rtl=${RTL_DIR:-$root/rtl}
tests=$root/tests/control

mkdir -p "$work"

# Lint
# Address bits [1:0], the unused write bytes and the dropped low bits of rounded sums are
# unused by design, so we stop only on other warnings.
for top in top_csr top_delay; do
  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module "$top" "$rtl/$top"*.sv
done
echo "lint: clean"

python3 "$tests/make_delay_vectors.py" "$work/vectors"

# Verilator runs start from zeros and from two random states, Icarus runs in four states
build() {
  local top=$1
  shift
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal --x-assign unique --x-initial unique \
      --top-module "$top" --Mdir "$work/obj_$top" -o "$top" "$@" > "$work/$top.verilator.log" 2>&1; then
    grep -A4 "%Error" "$work/$top.verilator.log" >&2
    echo "run.sh: $top does not build with Verilator" >&2
    exit 1
  fi
  if ! iverilog -g2012 -o "$work/$top.vvp" -s "$top" "$@" > "$work/$top.iverilog.log" 2>&1; then
    cat "$work/$top.iverilog.log" >&2
    echo "run.sh: $top does not build with Icarus" >&2
    exit 1
  fi
}

run() {
  local top=$1
  shift
  "$work/obj_$top/$top" "$@"
  for seed in 1 2; do
    "$work/obj_$top/$top" +verilator+rand+reset+2 +verilator+seed+$seed "$@" | grep -v "^- "
  done
  vvp -n "$work/$top.vvp" "$@" | grep -v "finish called"
}

vectors=$work/vectors

build top_delay_cordic_tb "$tests/top_delay_cordic_tb.sv" "$rtl/top_delay_cordic.sv"
# shellcheck disable=SC2046
run top_delay_cordic_tb +vectors_file="$vectors/cordic_vectors.hex" $(cat "$vectors/cordic_plusargs")

build top_delay_tb "$tests/top_delay_tb.sv" "$rtl/top_delay.sv" "$rtl/top_delay_cordic.sv"
# shellcheck disable=SC2046
run top_delay_tb +stimulus="$vectors/delay_stimulus.hex" +expected="$vectors/delay_expected.hex" \
  $(cat "$vectors/delay_plusargs")

build top_csr_tb "$tests/top_csr_tb.sv" "$rtl/top_csr.sv" "$rtl/top_csr_counter.sv" "$rtl/cell_reset_sync.sv"
run top_csr_tb
