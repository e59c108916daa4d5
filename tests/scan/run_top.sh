#!/usr/bin/env bash
# usage: run_top.sh TOP_NETLIST TOP_STITCH_LOG TILE_NETLIST TILE_STITCH_LOG OUT_DIR [CASE]
# With a case, the top's netlist is damaged as the case says and the shift must fail.
set -euo pipefail

netlist=$1
log=$2
tile_netlist=$3
tile_log=$4
out=$5
case=${6:-}
here=$(dirname "$0")
root=$here/../..
mkdir -p "$out"
export TMPDIR=/tmp

"$here/cells.sh" "$out"
defines=$(python3 "$here/chains.py" top-lengths "$log" "$tile_log")

name=good
if [[ -n $case ]]; then
  name=$(basename "$case" .txt)
  python3 "$here/chains.py" damage "$netlist" "$case" "$out/$name.v"
  netlist=$out/$name.v
fi

start=$SECONDS
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  $defines --top-module scan_top_tb -Mdir "$out/$name" -o scan_top_tb \
  "$out/cells.v" "$here/icg_model.v" "$root/rtl/sim/fakeram7_128x64.sv" "$tile_netlist" "$netlist" \
  "$here/scan_top_tb.sv" > "$out/$name.build.log" 2>&1 || { tail -20 "$out/$name.build.log"; exit 1; }
echo "build: $((SECONDS - start)) s"

start=$SECONDS
"$out/$name/scan_top_tb" | tee "$out/$name.log"
echo "simulation: $((SECONDS - start)) s"

verdict=$(grep -E "^SCAN (PASS|FAIL)$" "$out/$name.log" || true)
if [[ -z $case ]]; then
  [[ $verdict == "SCAN PASS" ]]
else
  [[ $verdict == "SCAN FAIL" ]] && echo "the damaged netlist fails, as it must"
fi
