"""Hold slack at the tile pins: the top's flow (its views) against flat timing.

Reads the two lists that scripts/edge_timing.tcl and scripts/flat_timing.tcl
(EDGE_SLACKS) write, prints the pins with the least flat slack beside the
flow's figure, and fails where the flow reads a pin kinder than flat timing
by more than the tolerance, or where a pin is timed on one side only.
"""
import argparse
import sys


def read(path):
    slacks = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("input", "output"):
                sys.exit(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            slacks[fields[0]] = (fields[1], float(fields[2]))
    if not slacks:
        sys.exit(f"{path}: no pin")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True)
parser.add_argument("--flat", required=True)
parser.add_argument("--tolerance", type=float, default=2.0)
parser.add_argument("--rows", type=int, default=10)
arguments = parser.parse_args()

flow = read(arguments.flow)
flat = read(arguments.flat)
problems = [f"{pin}: timed in flat timing only" for pin in sorted(set(flat) - set(flow))]
problems += [f"{pin}: timed in the flow only" for pin in sorted(set(flow) - set(flat))]
shared = sorted(set(flow) & set(flat), key=lambda pin: (flat[pin][1], pin))
for pin in shared:
    kinder = flow[pin][1] - flat[pin][1]
    if kinder > arguments.tolerance:
        problems.append(f"{pin}: the flow reads {flow[pin][1]:.2f} ps, {kinder:.2f} ps more than flat timing")

print(f"{len(shared)} tile pins with hold paths; the {arguments.rows} with the least flat slack:")
print(f"{'pin':34} {'dir':6} {'flat ps':>9} {'flow ps':>9} {'flow - flat':>12}")
for pin in shared[:arguments.rows]:
    print(f"{pin:34} {flat[pin][0]:6} {flat[pin][1]:9.2f} {flow[pin][1]:9.2f} {flow[pin][1] - flat[pin][1]:12.2f}")
worst = max(flow[pin][1] - flat[pin][1] for pin in shared)
print(f"largest amount by which the flow is kinder: {worst:.2f} ps (tolerance {arguments.tolerance:.1f} ps)")
for problem in problems:
    print(f"FAIL {problem}")
sys.exit(1 if problems else 0)
