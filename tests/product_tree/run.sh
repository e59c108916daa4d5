#!/bin/bash
# usage: run.sh OUT_DIR [SED_SCRIPT]
# With a sed script, the tree is changed by it first, and the bench must fail.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
mkdir -p "$out"
tree=$root/rtl/tile/tic_product_tree.sv
if [[ $# -gt 1 ]]; then
  sed -f "$2" "$tree" > "$out/tic_product_tree.sv"
  cmp -s "$tree" "$out/tic_product_tree.sv" && { echo "the fault case changed nothing"; exit 1; }
  tree=$out/tic_product_tree.sv
fi
iverilog -g2012 -o "$out/bench" "$root/tests/product_tree/product_tree_tb.sv" "$tree" "$root/rtl/tile/tic_carry_save_adder.sv"
vvp -n "$out/bench" | tee "$out/run.log"
grep -q "^checked [0-9]*, errors 0$" "$out/run.log"
