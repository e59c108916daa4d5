#!/usr/bin/env bash
# usage: cells.sh OUT_DIR
# cell models from the platform's typical Liberty, read in place, into OUT_DIR/cells.v
set -euo pipefail

out=$1
libs=$PLATFORM_DIR/lib/NLDM
if [[ -s $out/cells.v ]]; then
  exit 0
fi
reads=""
for flavour in L R; do
  for group in AO_${flavour}VT_TT_nldm_211120.lib.gz INVBUF_${flavour}VT_TT_nldm_220122.lib.gz \
               OA_${flavour}VT_TT_nldm_211120.lib.gz SIMPLE_${flavour}VT_TT_nldm_211120.lib.gz \
               SEQ_${flavour}VT_TT_nldm_220123.lib; do
    reads+="read_liberty -ignore_miss_func $libs/asap7sc7p5t_$group; "
  done
done
yosys -q -p "$reads write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1
