"""Boundary hold paths: the top's flow (its views of the tiles) against flat timing.

Reads the list that scripts/edge_timing.tcl writes (flat slack, the flow's
slack, startpoint, tile pins, endpoint), prints it, and fails where the flow
reads a path kinder than flat timing by more than the tolerance.
"""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("slacks")
parser.add_argument("--tolerance", type=float, default=2.0)
parser.add_argument("--rows", type=int, default=10)
arguments = parser.parse_args()

rows = []
with open(arguments.slacks) as text:
    for number, line in enumerate(text, 1):
        fields = line.split()
        try:
            flat, flow = float(fields[0]), float(fields[1])
        except (IndexError, ValueError):
            sys.exit(f"{arguments.slacks}:{number}: unparsed line '{line.rstrip()}'")
        if len(fields) != 6:
            sys.exit(f"{arguments.slacks}:{number}: unparsed line '{line.rstrip()}'")
        rows.append((flat, flow, fields[4], fields[3], fields[5]))
if len(rows) < arguments.rows:
    sys.exit(f"{arguments.slacks}: {len(rows)} paths, fewer than {arguments.rows}")

print(f"{'flat ps':>8} {'flow ps':>8} {'flow - flat':>12}  tile pins  (startpoint -> endpoint)")
for flat, flow, pins, start, end in rows[:arguments.rows]:
    print(f"{flat:8.2f} {flow:8.2f} {flow - flat:12.2f}  {pins}  ({start} -> {end})")
kinder = max(flow - flat for flat, flow, *_ in rows)
print(f"over the {len(rows)} paths, the flow reads at most {kinder:.2f} ps more than flat timing (tolerance {arguments.tolerance:.1f} ps)")
failed = [row for row in rows if row[1] - row[0] > arguments.tolerance]
for flat, flow, pins, start, end in failed:
    print(f"FAIL {pins}: the flow reads {flow:.2f} ps, {flow - flat:.2f} ps more than flat timing ({start} -> {end})")
sys.exit(1 if failed else 0)
