#!/usr/bin/env bash
# usage: run.sh NETLIST STITCH_LOG OUT_DIR [CASE]
# With a case, the netlist is damaged as the case says and the shift must fail.
set -euo pipefail

netlist=$1
log=$2
out=$3
case=${4:-}
here=$(dirname "$0")
mkdir -p "$out"
export TMPDIR=/tmp

"$here/cells.sh" "$out"

name=good
if [[ -n $case ]]; then
  name=$(basename "$case" .txt)
  python3 "$here/chains.py" damage "$netlist" "$case" "$out/$name.v"
  netlist=$out/$name.v
fi

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  $(python3 "$here/chains.py" lengths "$log") --top-module scan_tb -Mdir "$out/$name" -o scan_tb \
  "$out/cells.v" "$here/icg_model.v" "$netlist" "$here/scan_tb.sv" > "$out/$name.build.log" 2>&1
"$out/$name/scan_tb" | tee "$out/$name.log"

verdict=$(grep -E "^SCAN (PASS|FAIL)$" "$out/$name.log" || true)
if [[ -z $case ]]; then
  [[ $verdict == "SCAN PASS" ]]
else
  [[ $verdict == "SCAN FAIL" ]] && echo "the damaged netlist fails, as it must"
fi
