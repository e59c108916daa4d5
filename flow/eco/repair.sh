#!/usr/bin/env bash
# Repair rounds after the ECO's first route pass (eco/eco.mk). The detailed
# router does not report corner spacing between its wires and the held ones,
# so drt::check_drc over the die (check_routes.tcl, against the released
# database) finds the markers on the routed nets, and each round routes again
# from the first pass's spliced database. A held net that such a marker names
# may move from the next round on: the router then checks the two wires
# against each other in full, as it does ordinary wires. A marker that names
# no held net becomes a routing blockage (route.py, BLOCKS). Blocking the
# other kind too left the router shorts against the blockages at the pins of
# net1597 and net3859 (post-route stage, build of bb43109), which must pass
# there. The held nets named by the first pass's own markers
# (eco_3_movable.nets) may move from the start; when the router cannot finish
# a round, the held nets that its markers name may move too from the next
# round on. A round whose check finds no new marker is taken; otherwise,
# after ROUNDS rounds, the last finished round is taken and make
# eco-route-check reports what is left.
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
# sort_markers MARKERS: the held nets that a marker names may move, and the
# routed nets that it names (or, where it names none, its movable ones) are
# routed afresh in the next round (route.py, FRESH)
sort_markers() {
  python3 - "$1" "$patch.nets" "$work/movable.nets" "$work/fresh.nets" <<'PY'
import re
import sys
markers, routed, movable, fresh = sys.argv[1:]
routed = set(open(routed).read().split())
moving = set(open(movable).read().split())
again = set(open(fresh).read().split())
added = set()
for line in open(markers):
    if not line.strip():
        continue
    # sources of a Tcl list, whose names keep the database's backslashes
    nets = set(re.findall(r"net:([^ {}]+)", line))
    added |= nets - routed - moving
    again |= (nets & routed) or (nets - routed)
with open(movable, "w") as out:
    out.write("".join(name + "\n" for name in sorted(moving | added)))
with open(fresh, "w") as out:
    out.write("".join(name + "\n" for name in sorted(again)))
print(f"{len(added)} held nets that markers name may move: {' '.join(sorted(added))}")
print(f"{len(again)} nets to route afresh: {' '.join(sorted(again))}")
PY
}
cp "$first_movable" "$work/movable.nets"
: > "$work/blocks.txt"
: > "$work/fresh.nets"
sort_markers "$first_markers"
taken=""
if [[ ! -s $work/fresh.nets && ! -s $work/movable.nets ]]; then
  rounds=0
  echo "the first pass left no marker and named no held net"
fi
for round in $(seq 1 "$rounds"); do
  r=$work/round$round
  if ! IN=$splice DEF=$splice.def GUIDES=$patch.guide NETS=$patch.nets \
      MOVABLE=$work/movable.nets FRESH=$work/fresh.nets BLOCKS=$work/blocks.txt OUT=$r.def THREADS=$threads \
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
  echo "round $round: $(grep -c . "$work/fresh.nets") nets routed afresh, $(grep -c . "$r.def.nets") nets changed" \
    "($(grep -o 'wires changed on [0-9]* nets' "$r.route.log")), $found new markers"
  taken=$r
  if [[ $found -eq 0 ]]; then
    break
  fi
  sort_markers "$r.new"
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
