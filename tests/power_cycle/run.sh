#!/usr/bin/env bash
# usage: run.sh TOP_NETLIST TILE_NETLIST OUT_DIR [FAULT]
# MEMBERS names a list of the region's instances (one a line) for a netlist without
# the u_cal hierarchy, and POWER_UP_STATE=random brings region flops up at random levels
# in place of unknown. A fault is a sed script applied to a copy of the top netlist, and
# the run must then fail with the error that its "# expect:" line names, or with an
# unknown at an always-on flop while VDD_CAL is off.
set -euo pipefail

top=$1
tile=$2
out=$3
fault=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
order=${POLY_ORDER:-2}
state=${POWER_UP_STATE:-unknown}
members=${MEMBERS:-}

for file in "$top" "$tile" "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" ${members:+"$members"}; do
  [[ -s $file ]] || { echo "POWER CYCLE FAIL: $file not found"; exit 1; }
done
case $state in
  unknown) defines=() ;;
  random) defines=(-DCAL_RANDOM_STATE) ;;
  *) echo "POWER CYCLE FAIL: POWER_UP_STATE must be unknown or random"; exit 1 ;;
esac

name=good_$state
if [[ -n $fault ]]; then
  name=$(basename "$fault" .sed)_$state
  mkdir -p "$out/$name"
  sed -f "$fault" "$top" > "$out/$name/damaged.v"
  if cmp -s "$top" "$out/$name/damaged.v"; then
    echo "POWER CYCLE FAIL: $fault changed nothing in $top"
    exit 1
  fi
  top=$out/$name/damaged.v
fi
work=$out/$name
mkdir -p "$work"

start=$SECONDS
python3 "$root/tests/fourstate/prepare.py" --kit "$kit" --top "$top" --tile "$tile" --out "$work" \
  --region ${members:+--members "$members"}
iverilog -g2012 -o "$work/sim.vvp" -DTIC_POLY_ORDER="$order" -DCAL_SUPPLY=power_cycle_tb.vdd_cal "${defines[@]}" \
  -s power_cycle_tb "$work/cells.v" "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$root/rtl/sim/fakeram7_128x64.sv" "$here/cal_fakeram7_128x64.sv" \
  "$work/tile.v" "$work/top.v" "$work/flops.sv" "$work/clamps.sv" "$here/power_cycle_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "POWER CYCLE FAIL: the bench did not build"; exit 1; }
echo "built in $((SECONDS - start)) s"

start=$SECONDS
vvp -n "$work/sim.vvp" +flops="$work/flops.txt" +clamps="$work/clamps.txt" > "$work/run.log" 2>&1 || true
grep -v "^cycle [0-9]* (" "$work/run.log" | tail -60
echo "ran in $((SECONDS - start)) s"

verdict=$(grep -E "^POWER CYCLE (PASS|FAIL)" "$work/run.log" | tail -1 || true)
if [[ -z $fault ]]; then
  [[ $verdict == "POWER CYCLE PASS" ]]
else
  [[ $verdict == "POWER CYCLE FAIL"* ]] || { echo "the damaged netlist passed: $fault"; exit 1; }
  # a case names the error that it must cause in a comment line, and an unknown at an
  # always-on flop while VDD_CAL is off otherwise
  expect=$(sed -n 's/^# expect: //p' "$fault")
  pattern="^ERROR at cycle [0-9]* \([a-z-]*\): $expect"
  if [[ -z $expect ]]; then
    pattern="^ERROR at cycle [0-9]* \(off\): always-on flop"
  fi
  grep -Eq "$pattern" "$work/run.log" \
    || { echo "the damaged netlist failed, but not with: $pattern"; exit 1; }
  echo "the damaged netlist fails with: $(grep -Em1 "$pattern" "$work/run.log")"
fi
