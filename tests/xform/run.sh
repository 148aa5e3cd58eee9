#!/usr/bin/env bash
# Unit test of sa_xform: vectors from the reference model, Verilator simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${XFORM_WORK:-$root/build/xform}
jobs=${NUM_CORES:-4}
memories=${XFORM_MEMORIES:-"$root/rtl/mem_rf_64x64.sv $root/rtl/mem_rf_32x46.sv $root/macros/fakeregfile_64x64.sv $root/macros/fakeregfile_32x46.sv"}

for source in $memories; do
  if [[ ! -f $source ]]; then
    echo "run.sh: memory model $source not found" >&2
    exit 1
  fi
done

mkdir -p "$work"
python3 "$root/model/xform.py"
python3 "$root/tests/xform/make_vectors.py" "$work"

verilator --binary --timing -j "$jobs" -Wno-WIDTHEXPAND -Wno-UNUSEDSIGNAL \
  --top-module sa_xform_tb --Mdir "$work/obj" -o sa_xform_tb \
  "$root/tests/xform/sa_xform_tb.sv" "$root"/rtl/sa_xform*.sv "$root/rtl/sa_quarter_wave.sv" $memories > "$work/verilator.log"

# shellcheck disable=SC2046
"$work/obj/sa_xform_tb" +stimulus="$work/stimulus.hex" +expected="$work/expected.hex" $(cat "$work/plusargs")
