#!/usr/bin/env bash
# Repair rounds after the ECO's first route pass (eco/eco.mk). The detailed
# router does not report corner spacing between its wires and the held ones,
# so drt::check_drc over the die (check_routes.tcl, against the released
# database) finds the markers on the routed nets, and each round
# routes again from the first pass's spliced database with every marker found
# so far as a routing blockage (route.py, BLOCKS). Only the ECO's nets and the
# held nets named by the first pass's own markers (eco_3_movable.nets) may
# move; when the router cannot finish a round, the held nets that its markers
# name may move too from the next round on. A round whose check finds no new
# marker is taken; otherwise, after ROUNDS rounds, the last finished round is
# taken and make eco-route-check reports what is left.
# The files default to the functional ECO's (eco/eco.mk); the top's
# post-route stage names its own (flow/top/top.mk).
# Usage: repair.sh FOLDER RELEASED_ODB THREADS
set -euo pipefail
eco=$1
released=$2
threads=$3
rounds=${ROUNDS:-4}
patch=${PATCH:-$eco/eco_1_patch}
first_route=${FIRST_ROUTE:-$eco/eco_2_route.def}
splice=${SPLICE:-$eco/eco_3_splice}
first_markers=${FIRST_MARKERS:-$eco/reports/check_first_pass/new_markers.txt}
first_movable=${FIRST_MOVABLE:-$eco/eco_3_movable.nets}
out_def=${OUT_DEF:-$eco/eco_4_repair.def}
out_nets=${OUT_NETS:-$eco/eco_4_repair.nets}
out_odb=${OUT_ODB:-$eco/eco_4_splice.odb}
work=${WORK:-$eco/repair}
rm -rf "$work"
mkdir -p "$work"
cp "$first_markers" "$work/blocks.txt"
cp "$first_movable" "$work/movable.nets"
taken=""
if [[ ! -s $work/blocks.txt && ! -s $work/movable.nets ]]; then
  rounds=0
  echo "the first pass left no marker and named no held net"
fi
for round in $(seq 1 "$rounds"); do
  r=$work/round$round
  if ! IN=$splice DEF=$splice.def GUIDES=$patch.guide NETS=$patch.nets \
      MOVABLE=$work/movable.nets BLOCKS=$work/blocks.txt OUT=$r.def THREADS=$threads \
      openroad -python -no_init -threads "$threads" flow/eco/route.py > "$r.route.log" 2>&1; then
    if [[ ! -f $r.def.held ]]; then
      echo "round $round: route.py stopped before the route ended ($r.route.log):"
      tail -n 3 "$r.route.log"
      exit 1
    fi
    echo "round $round: the router did not finish ($r.route.log):"
    tail -n 1 "$r.route.log"
    if [[ ! -s $r.def.held ]]; then
      break
    fi
    sort -u "$work/movable.nets" "$r.def.held" > "$work/movable.next"
    mv "$work/movable.next" "$work/movable.nets"
    echo "round $round: the held nets that its markers name may move from the next round: $(tr '\n' ' ' < "$r.def.held")"
    continue
  fi
  IN=$splice.odb NETS=$r.def.nets ROUTES=$r.def REPLACE=1 OUT=$r.odb \
    openroad -no_init -threads "$threads" -exit flow/eco/splice.tcl > "$r.splice.log" 2>&1
  IN=$r.odb NETS=$r.def.nets OUT=$r.check \
    openroad -no_init -threads "$threads" -exit flow/eco/check_routes.tcl > "$r.check_eco.log" 2>&1
  IN=$released NETS=$r.def.nets WINDOWS=$r.check.windows COMPARE=$r.check.markers OUT=$r.new NEIGHBOURS_OUT=$r.neighbours \
    openroad -no_init -threads "$threads" -exit flow/eco/check_routes.tcl > "$r.check_released.log" 2>&1
  found=$(grep -c . "$r.new" || true)
  echo "round $round: $(grep -c . "$work/blocks.txt") markers blocked, $(grep -c . "$r.def.nets") nets changed" \
    "($(grep -o 'wires changed on [0-9]* nets' "$r.route.log")), $found new markers"
  taken=$r
  if [[ $found -eq 0 ]]; then
    break
  fi
  cat "$r.new" >> "$work/blocks.txt"
done
if [[ -z $taken ]]; then
  echo "no repair round taken: the first pass is kept"
  cp "$first_route" "$out_def"
  cp "$patch.nets" "$out_nets"
  cp "$splice.odb" "$out_odb"
  exit 0
fi
echo "taken: $taken"
cp "$taken.def" "$out_def"
cp "$taken.def.nets" "$out_nets"
cp "$taken.odb" "$out_odb"
