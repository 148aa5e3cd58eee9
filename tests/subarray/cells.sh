#!/usr/bin/env bash
# Cell estimate of dbf_subarray: Yosys with the macros as black boxes, mapped to ASAP7 RVT at SS
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SUBARRAY_WORK:-$root/build/subarray_rtl}/synth
lib=$FLOW_HOME/platforms/asap7/lib/NLDM

mkdir -p "$work"
cd "$work"

# Run-time copies of the kit's Liberty, unzipped for ABC
for name in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  gunzip -c "$lib/asap7sc7p5t_$name.lib.gz" > "$name.lib"
done
cp "$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" SEQ.lib

cells="-liberty AO_RVT_SS_nldm_211120.lib -liberty INVBUF_RVT_SS_nldm_220122.lib -liberty OA_RVT_SS_nldm_211120.lib"
cells="$cells -liberty SIMPLE_RVT_SS_nldm_211120.lib -liberty SEQ.lib"
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"

# Flat, as the flow synthesizes, and with the hierarchy kept for the figures per module
sources=$(ls "$root"/rtl/dbf_subarray.sv "$root"/rtl/sa_*.sv "$root"/rtl/mem_*.sv | tr '\n' ' ')
for view in flat hier; do
  keep=""
  if [[ $view == hier ]]; then
    keep="--keep-hierarchy"
  fi
  cat > $view.ys <<EOT
read_liberty -lib $lib/fakeregfile_128x64.lib
read_liberty -lib $lib/fakeregfile_64x64.lib
read_liberty -lib $lib/fakeregfile_32x46.lib
read_liberty -lib $lib/fakeram_256x64.lib
read_liberty -lib $lib/fakeram7_256x32.lib
read_slang $keep --ignore-assertions --top dbf_subarray $sources
hierarchy -top dbf_subarray
synth -top dbf_subarray
dfflibmap -liberty SEQ.lib
abc -D 892.8 $cells $dont_use
opt_clean
tee -q -o $view.txt stat $cells
EOT
  yosys -q -l $view.log $view.ys > /dev/null &
done
wait

python3 - flat.txt hier.txt <<'PY'
import re
import sys


def blocks(path):
    text = open(path).read()
    for block in re.split(r"\n=== ", text)[1:]:
        name = block.split(" ===")[0].strip().split("$")[0]
        cells = re.search(r"^\s+(\d+)\s+\S+\s+cells$", block, re.M)
        flops = sum(int(n) for n in re.findall(r"^\s+(\d+)\s+\S+\s+DFF\S+", block, re.M))
        area = re.search(r"Chip area for (?:top )?module .*: ([\d.]+)", block)
        yield name, int(cells.group(1)) if cells else 0, flops, float(area.group(1)) if area else 0.0


totals = {}
for name, cells, flops, area in blocks(sys.argv[2]):
    if name == "design hierarchy":
        continue
    entry = totals.setdefault(name, [0, 0, 0, 0.0])
    entry[0] += 1
    entry[1] += cells
    entry[2] += flops
    entry[3] += area
print(f"{'module':24s} {'instances':>9s} {'cells':>7s} {'flops':>6s} {'area um2':>9s}")
for name, (count, cells, flops, area) in sorted(totals.items(), key=lambda item: -item[1][1]):
    if cells > count:
        print(f"{name:24s} {count:9d} {cells:7d} {flops:6d} {area:9.1f}")
for name, cells, flops, area in blocks(sys.argv[1]):
    if name == "dbf_subarray":
        print(f"{'dbf_subarray, flat':24s} {'':9s} {cells:7d} {flops:6d} {area:9.1f}")
PY
