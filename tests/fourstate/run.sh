#!/usr/bin/env bash
# usage: run.sh TOP_NETLIST TILE_NETLIST OUT_DIR [FAULT]
# A fault is a sed script applied to a copy of the top netlist, and the run must then fail.
set -euo pipefail

top=$1
tile=$2
out=$3
fault=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
order=${POLY_ORDER:-2}

for file in "$top" "$tile" "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  [[ -s $file ]] || { echo "FOURSTATE FAIL: $file not found"; exit 1; }
done

name=good
if [[ -n $fault ]]; then
  name=$(basename "$fault" .sed)
  mkdir -p "$out/$name"
  sed -f "$fault" "$top" > "$out/$name/damaged.v"
  if cmp -s "$top" "$out/$name/damaged.v"; then
    echo "FOURSTATE FAIL: $fault changed nothing in $top"
    exit 1
  fi
  top=$out/$name/damaged.v
fi
work=$out/$name
mkdir -p "$work"

start=$SECONDS
python3 "$here/prepare.py" --kit "$kit" --top "$top" --tile "$tile" --out "$work"
iverilog -g2012 -o "$work/sim.vvp" -DTIC_POLY_ORDER="$order" -s fourstate_tb \
  "$work/cells.v" "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/rtl/sim/fakeram7_128x64.sv" "$work/tile.v" "$work/top.v" "$here/fourstate_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FOURSTATE FAIL: the bench did not build"; exit 1; }
echo "built in $((SECONDS - start)) s"

start=$SECONDS
vvp -n "$work/sim.vvp" > "$work/run.log" 2>&1 || true
grep -v "^VCD\|^WARNING: .*timescale" "$work/run.log" | tail -40
echo "ran in $((SECONDS - start)) s"

verdict=$(grep -E "^FOURSTATE (PASS|FAIL)" "$work/run.log" | tail -1 || true)
if [[ -z $fault ]]; then
  [[ $verdict == "FOURSTATE PASS" ]]
else
  [[ $verdict == "FOURSTATE FAIL"* ]] || { echo "the damaged netlist passed: $fault"; exit 1; }
  echo "the damaged netlist fails, as it must"
fi
