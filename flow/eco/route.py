# Routes the ECO's nets alone, from the DEF and guides of the patch stage
# (IN names them without a suffix). Every other net's wires become special wires
# of the same shapes, which the detailed router keeps as they are and routes
# around, and the routed nets are written to a DEF of their own for
# splice.tcl. On the routed top, drt::check_drc finds 397 markers in wires
# that the KLayout deck and sign-off pass (a 36 nm M2 segment between two
# vias, read as two pads 8 nm apart), and a detailed route that keeps those
# nets as ordinary wires starts its repair from them.
import os
import re
import time

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
root = os.environ["TIC_ROOT"]
base = os.environ["IN"]
design.evalTclString(f"""
source {root}/flow/common/libraries.tcl
source {root}/flow/top/macros.tcl
read_cell_lef
read_macro_lef
read_def {base}.def
read_guides {base}.guide
""")
block = design.getBlock()
routed = set(open(base + ".nets").read().split())


# dbWirePathItr gives a wire's segments and vias but not its patches (the
# router's RECT items: min-area and notch fills at wire ends and vias), so
# they are read from the DEF. Without them the router could not see 81,395
# patches and routed 19 wires within corner-spacing and end-of-line reach of
# them (eco-route-check on the first ECO route).
def_units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", open(base + ".def").read(4096), re.M).group(1))
if def_units != block.getDefUnits():
    raise SystemExit(f"DEF units {def_units} differ from the database's {block.getDefUnits()}")
item = re.compile(r"(?:NEW|\+ ROUTED|\+ FIXED|\+ COVER)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+)*"
                  r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
patches = {}
in_nets = False
name = None
found = 0
with open(base + ".def") as text:
    for line in text:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        head = re.match(r"\s*- (\S+)", line)
        if head:
            name = head.group(1)
        if "RECT" not in line:
            continue
        match = item.search(line)
        if match is None or line.count("RECT") != 1:
            raise SystemExit(f"patch not parsed: {line.strip()}")
        layer, x, y, x1, y1, x2, y2 = match.groups()
        x, y = int(x), int(y)
        patches.setdefault(name, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
        found += 1
print(f"{found} patches read from the DEF")

start = time.time()
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in routed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    for layer, x1, y1, x2, y2 in patches.pop(net.getName(), []):
        odb.dbSBox_create(special, block.getDataBase().getTech().findLayer(layer), x1, y1, x2, y2, "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    for guide in net.getGuides():
        odb.dbGuide_destroy(guide)
    net.setSpecial()
    held += 1
print(f"{held} nets held as special wires ({shapes} shapes) in {time.time() - start:.0f} s")
unknown = sorted(name for name in patches if name not in routed)
if unknown:
    raise SystemExit(f"patches of nets that the database lacks or that have no wire: {unknown[:10]}")

missing = [name for name in routed if block.findNet(name) is None]
if missing:
    raise SystemExit(f"nets to route that the database lacks: {missing[:10]}")


reports = os.path.dirname(os.environ["OUT"]) + "/reports"
os.makedirs(reports, exist_ok=True)
design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
design.evalTclString(f"detailed_route -output_drc {reports}/eco_2_route_drc.rpt -droute_end_iter 10 -verbose 1")

markers = open(f"{reports}/eco_2_route_drc.rpt").read().count("violation type")
if markers:
    raise SystemExit(f"the detailed router left {markers} markers ({reports}/eco_2_route_drc.rpt)")

unrouted = [name for name in sorted(routed) if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    raise SystemExit(f"nets left unrouted: {unrouted}")

# the routed nets' wiring, in a DEF that holds nothing else
full = os.environ["OUT"] + ".full"
design.evalTclString(f"write_def {full}")
text = open(full).read()
header = text[:text.index("\nDIEAREA")]
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
kept = []
for entry in re.finditer(r"^\s*- (\S+) .*?;\s*$", nets, re.M | re.S):
    if entry.group(1) in routed:
        kept.append(entry.group(0))
if len(kept) != len(routed):
    raise SystemExit(f"{len(kept)} of {len(routed)} routed nets found in the DEF")
with open(os.environ["OUT"], "w") as out:
    out.write(header + "\n")
    out.write(f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\nEND DESIGN\n")
os.remove(full)
print(f"{len(kept)} routed nets written to {os.environ['OUT']}")
