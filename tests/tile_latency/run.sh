#!/bin/bash
# Builds the tile bench at POLY_ORDER 2, 3 and 4 and checks that the tile's latency is 7 + 2N,
# at most 15 cycles and the same for all four positions.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "FAIL: clock gate model $cells not found"
  exit 1
fi

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/tic_tile.json"))["files"]))') || exit 1

status=0
for order in 2 3 4; do
  out=build/tile_latency/order$order
  mkdir -p "$out"
  if ! TMPDIR=/tmp verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module tic_tile_latency_tb +define+TIC_POLY_ORDER=$order -Mdir "$out" -o tile_latency \
      $files "$cells" tests/tile_latency/tic_tile_latency_tb.sv > "$out/build.log" 2>&1; then
    echo "FAIL: POLY_ORDER $order did not build (see $out/build.log)"
    status=1
    continue
  fi
  "$out/tile_latency" > "$out/run.log" 2>&1
  grep "tile latency" "$out/run.log"
  if [ "$(grep -v '^- ' "$out/run.log" | tail -1)" != "TILE PASS" ]; then
    grep "TILE" "$out/run.log" | head -5
    echo "FAIL: POLY_ORDER $order"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS: tile latency at POLY_ORDER 2, 3 and 4"
fi
exit $status
