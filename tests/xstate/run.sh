#!/usr/bin/env bash
# Four-state Icarus run of dbf_top on the RTL and our macro models
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${XSTATE_WORK:-$root/build/xstate}
tests=$root/tests/xstate

for tool in iverilog vvp yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "xstate: $tool not found" >&2
    exit 1
  fi
done
shopt -s nullglob
rtl=("$root"/rtl/*.sv)
macros=("$root"/macros/*.sv)
if [[ ${#rtl[@]} -eq 0 || ${#macros[@]} -eq 0 || ! -f $root/rtl/dbf_top.sv ]]; then
  echo "xstate: RTL or macro models missing under $root" >&2
  exit 1
fi
mkdir -p "$work"

# Icarus 13 rejects some SystemVerilog that Verilator and Yosys take, such as unpacked-array
# function ports and loop variables in constant selects. We give Icarus each module that it
# rejects as Yosys elaborates it, flattened down to the macros, and say which. Where the
# module takes parameters, Icarus reports the instance's parent, which then stands in whole.
sources=("${rtl[@]}")
blackboxes=""
for file in "${macros[@]}"; do
  blackboxes+=" --blackboxed-module $(basename "$file" .sv)"
done
translated=()
for attempt in 1 2 3 4 5 6; do
  if iverilog -g2012 -o "$work/dbf_top_xstate_tb.vvp" -s dbf_top_xstate_tb \
      "$tests/dbf_top_xstate_tb.sv" "${sources[@]}" "${macros[@]}" > "$work/iverilog.log" 2>&1; then
    break
  fi
  mapfile -t rejected < <(grep -o "^[^:]*\.sv:[0-9]*: error" "$work/iverilog.log" | cut -d: -f1 | sort -u)
  if [[ ${#rejected[@]} -eq 0 || $attempt -eq 6 ]]; then
    grep -v "constant selects\|System task" "$work/iverilog.log" >&2
    echo "xstate: the bench does not build with Icarus" >&2
    exit 1
  fi
  for file in "${rejected[@]}"; do
    module=$(basename "$file" .sv)
    if [[ $file != "$root"/rtl/* || $module == dbf_top || " ${translated[*]} " == *" $module "* ]]; then
      grep -v "constant selects\|System task" "$work/iverilog.log" >&2
      echo "xstate: Icarus rejects $file, which we cannot stand in for" >&2
      exit 1
    fi
    yosys -q -l "$work/$module.yosys.log" -p "read_slang ${rtl[*]} ${macros[*]} --top $module $blackboxes; \
      hierarchy -top $module; proc; flatten; opt_clean; write_verilog -noattr $work/$module.v"
    translated+=("$module")
    for i in "${!sources[@]}"; do
      if [[ ${sources[$i]} == "$file" ]]; then
        sources[$i]=$work/$module.v
      fi
    done
  done
done
if [[ ${#translated[@]} -gt 0 ]]; then
  echo "xstate: Icarus runs ${translated[*]} as Yosys elaborates it"
fi

status=0
vvp -n "$work/dbf_top_xstate_tb.vvp" "$@" > "$work/run.log" 2>&1 || status=$?
grep -v "finish called" "$work/run.log"
if [[ $status -ne 0 ]] || [[ $(grep "^XSTATE" "$work/run.log" | tail -1) != "XSTATE PASS"* ]]; then
  echo "xstate: FAIL (vvp exit $status, log $work/run.log)" >&2
  exit 1
fi
