#!/usr/bin/env bash
# Scan shift simulation of a stitched partition database: Verilator on its gate netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
odb=${1:-$root/build/flow/results/asap7/dbf_subarray/base/6_final.odb}
work=${SCAN_WORK:-$root/build/scan}/$(basename "$odb" .odb)
jobs=${NUM_CORES:-2}
lib=$FLOW_HOME/platforms/asap7/lib/NLDM

if [[ ! -f $odb ]]; then
  echo "run.sh: $odb not found" >&2
  exit 1
fi
mkdir -p "$work"

# Gate netlist and scan flop count
SCAN_ODB=$odb SCAN_NETLIST=$work/netlist.v SCAN_FLOPS=$work/flops.txt \
  openroad -no_splash -exit "$root/tests/scan/netlist.tcl" > "$work/netlist.log" 2>&1
flops=$(cat "$work/flops.txt")

# Cell models from the kit's Liberty, written at run time. Yosys leaves out the
# clock gate, whose model is our own.
libs=$(ls "$lib"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_TT_nldm_*.lib* | grep -v FAKE)
script=""
for file in $libs; do
  script="$script read_liberty -ignore_miss_func $file;"
done
yosys -q -l "$work/cells.log" -p "$script write_verilog -noattr $work/cells.v" > /dev/null

# The stitch gives the first chain the odd flop.
chain0=$(( (flops + 1) / 2 ))
chain1=$(( flops / 2 ))

verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift_tb \
  "$root/tests/scan/scan_shift_tb.sv" "$work/netlist.v" "$work/cells.v" \
  "$root"/macros/fake*.sv "$root/macros/ICGx1_ASAP7_75t_R.sv" > "$work/verilator.log" 2>&1 || {
  grep -A4 "%Error" "$work/verilator.log" | head -n 20 >&2
  echo "run.sh: the netlist does not build with Verilator" >&2
  exit 1
}

"$work/obj/scan_shift_tb" +chain0="$chain0" +chain1="$chain1" +verilator+seed+7 +verilator+rand+reset+2 \
  > "$work/shift.log" 2>&1 || true
cat "$work/shift.log"
grep -q "^BENCH PASS" "$work/shift.log"
