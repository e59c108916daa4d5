# Routes the ECO's nets alone. Every other net's wires become special wires
# of the same shapes, which the detailed router keeps as they are and routes
# around, and the routed nets are written to a DEF of their own for
# splice.tcl. On the routed top, drt::check_drc finds 397 markers in wires
# that the KLayout deck and sign-off pass (a 36 nm M2 segment between two
# vias, read as two pads 8 nm apart), and a detailed route that keeps those
# nets as ordinary wires starts its repair from them.
#
# The router does not check corner spacing against the held special wires,
# so the ECO routes in two passes.
# - First pass (IN = the patch stage's DEF, guides and net list, without a
#   suffix): the changed nets, from their guides. Markers may remain; the
#   held nets they name go to OUT.held.
# - Repair pass (IN = the spliced database's DEF; GUIDES and NETS as in the
#   first pass; MOVABLE = the held nets named by the first pass's markers and
#   by drt::check_drc beside the routed nets, flow/eco/check_routes.tcl):
#   the changed nets and the movable ones keep their wires as ordinary wires,
#   which the router checks against each other in full and changes only
#   where it finds a marker. A movable net is guided by the gcells of its own
#   wire and one gcell round them. This pass must end with no marker.
# Each pass writes the nets that it changed to OUT.nets (the ECO's nets, and
# in the repair pass the movable nets whose wires moved), and their wires to
# OUT.
import os
import re
import time

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
root = os.environ["TIC_ROOT"]
base = os.environ["IN"]
def_file = os.environ.get("DEF", base + ".def")
guide_file = os.environ.get("GUIDES", base + ".guide")
repair = "MOVABLE" in os.environ
design.evalTclString(f"""
source {root}/flow/common/libraries.tcl
source {root}/flow/top/macros.tcl
read_cell_lef
read_macro_lef
read_def {def_file}
read_guides {guide_file}
""")
block = design.getBlock()
if block is None:
    raise SystemExit(f"no design read from {def_file}")
routed = set(open(os.environ.get("NETS", base + ".nets")).read().split())
movable = set(open(os.environ["MOVABLE"]).read().split()) if repair else set()
if routed & movable:
    raise SystemExit(f"nets both routed and movable: {sorted(routed & movable)}")


# dbWirePathItr gives a wire's segments and vias but not its patches (the
# router's RECT items: min-area and notch fills at wire ends and vias), so
# they are read from the DEF. Without them the router could not see 81,395
# patches and routed 19 wires within corner-spacing and end-of-line reach of
# them (eco-route-check on the first ECO route).
def_units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", open(def_file).read(4096), re.M).group(1))
if def_units != block.getDefUnits():
    raise SystemExit(f"DEF units {def_units} differ from the database's {block.getDefUnits()}")
item = re.compile(r"(?:NEW|\+ ROUTED|\+ FIXED|\+ COVER)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+)*"
                  r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
patches = {}
in_nets = False
name = None
found = 0
with open(def_file) as text:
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


def wire_shapes(net):
    """Layer name (or "via" and the via's layers) and box of each shape of a net's wire."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            else:
                layers = (shape.getTechLayer().getName(),)
            shapes.append((layers, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(shapes)


gcell = 570
layers = block.getDataBase().getTech()
before = {}
# FRESH (repair pass): nets that a marker of drt::check_drc names lose their
# wires and are routed again from their guides. The router changes a wire
# that it reads only where its own check finds a marker, and that check
# missed 15 of the 19 corner-spacing markers of the post-route stage (build
# of bb43109) with both nets kept as ordinary wires; a wire that it lays is
# checked in full against ordinary wires, but not for corner spacing against
# special ones. Every held net with a wire within two gcells of a fresh net's
# guides or old wire is therefore movable too: routed afresh against held
# neighbours alone, the fresh nets met new held ones in every round.
fresh = set(open(os.environ["FRESH"]).read().split()) if repair and "FRESH" in os.environ else set()
if fresh - routed - movable:
    raise SystemExit(f"nets to route afresh that are neither routed nor movable: {sorted(fresh - routed - movable)[:10]}")
if fresh:
    bucket = 10 * gcell
    region = {}
    for name in sorted(fresh):
        net = block.findNet(name)
        boxes = [(g.getBox().xMin(), g.getBox().yMin(), g.getBox().xMax(), g.getBox().yMax()) for g in net.getGuides()]
        if net.getWire() is not None:
            boxes += [(x0, y0, x1, y1) for _, x0, y0, x1, y1 in wire_shapes(net)]
        for x0, y0, x1, y1 in boxes:
            box = (x0 - 2 * gcell, y0 - 2 * gcell, x1 + 2 * gcell, y1 + 2 * gcell)
            for bx in range(box[0] // bucket, box[2] // bucket + 1):
                for by in range(box[1] // bucket, box[3] // bucket + 1):
                    region.setdefault((bx, by), []).append(box)
    near = set()
    for net in block.getNets():
        name = net.getName()
        if name in routed or name in movable or net.isSpecial() or net.getWire() is None:
            continue
        for _, x0, y0, x1, y1 in wire_shapes(net):
            hit = False
            for bx in range(x0 // bucket, x1 // bucket + 1):
                for by in range(y0 // bucket, y1 // bucket + 1):
                    for a0, b0, a1, b1 in region.get((bx, by), ()):
                        if x0 <= a1 and x1 >= a0 and y0 <= b1 and y1 >= b0:
                            hit = True
                            break
                    if hit:
                        break
                if hit:
                    break
            if hit:
                near.add(name)
                break
    movable |= near
    print(f"{len(near)} held nets beside the {len(fresh)} fresh ones are movable too")
for name in sorted(routed | movable):
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"net {name} is not in {def_file}")
    if net.getWire() is not None:
        before[name] = wire_shapes(net)
for name in sorted(movable):
    net = block.findNet(name)
    if name not in before:
        raise SystemExit(f"movable net {name} has no wire")
    for guide in net.getGuides():
        odb.dbGuide_destroy(guide)
    boxes = set()
    for names, x0, y0, x1, y1 in before[name]:
        for layer in names:
            if layer != "M1":
                boxes.add((layer, x0 // gcell * gcell, y0 // gcell * gcell, x1 // gcell * gcell, y1 // gcell * gcell))
    for layer, x0, y0, x1, y1 in sorted(boxes):
        odb.dbGuide_create(net, layers.findLayer(layer), layers.findLayer(layer),
                           odb.Rect(max(0, x0 - gcell), max(0, y0 - gcell), x1 + 2 * gcell, y1 + 2 * gcell), False)
# BLOCKS (repair pass): the markers that drt::check_drc found beside the first
# pass's wires. The router does not report most of them, so each becomes a
# routing blockage on its layer, 10 nm wider on every side, which overlaps
# the routed wire at the marker and leaves the router a short to repair; the
# blockages are not written out.
if "BLOCKS" in os.environ:
    dbu = block.getDbUnitsPerMicron()
    blocked = 0
    for line in open(os.environ["BLOCKS"]):
        if not line.strip():
            continue
        # a Tcl list whose sources may hold braces of their own, so it is
        # read from the right
        match = re.match(r"^(\S.*\S) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (\S+)$", line.strip())
        if match is None:
            raise SystemExit(f"marker not parsed: {line.strip()}")
        layer = layers.findLayer(match.group(6))
        if layer is None:
            raise SystemExit(f"marker on an unknown layer: {line.strip()}")
        x0, y0, x1, y1 = (round(float(value) * dbu) for value in match.group(2, 3, 4, 5))
        odb.dbObstruction_create(block, layer, min(x0, x1) - 10, min(y0, y1) - 10, max(x0, x1) + 10, max(y0, y1) + 10)
        blocked += 1
    print(f"{blocked} markers of the check between the passes blocked")

changing = set(routed)
if repair:
    print(f"repair pass: {len(routed)} routed nets and {len(movable)} movable ones keep their wires: {sorted(movable)}")
    routed |= movable
    for name in sorted(fresh):
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    print(f"{len(fresh)} nets routed afresh: {sorted(fresh)}")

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


report = os.environ["OUT"] + ".drc.rpt"
design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
design.evalTclString(f"detailed_route -output_drc {report} -droute_end_iter 10 -verbose 1")

markers = 0
named = set()
for line in open(report):
    if line.startswith("violation type"):
        markers += 1
    match = re.match(r"\s*srcs: (.*)$", line)
    if match:
        named |= {source[4:] for source in match.group(1).split() if source.startswith("net:")}
changed = sorted(name for name in before if wire_shapes(block.findNet(name)) != before[name])
print(f"{markers} markers; wires changed on {len(changed)} nets that had one: {changed}")
held_named = sorted(named - routed)
with open(os.environ["OUT"] + ".held", "w") as out:
    out.write("".join(name + "\n" for name in held_named))
if repair and markers:
    raise SystemExit(f"the repair pass left {markers} markers ({report}); held nets named: {held_named}")
if markers:
    print(f"the first pass left {markers} markers ({report}); held nets named: {held_named}")

# the nets that this pass changed: the ECO's, and the movable ones whose wires moved
written = changing | (movable & set(changed))
with open(os.environ["OUT"] + ".nets", "w") as out:
    out.write("".join(name + "\n" for name in sorted(written)))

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
    if entry.group(1) in written:
        kept.append(entry.group(0))
if len(kept) != len(written):
    raise SystemExit(f"{len(kept)} of {len(written)} routed nets found in the DEF")
with open(os.environ["OUT"], "w") as out:
    out.write(header + "\n")
    out.write(f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\nEND DESIGN\n")
os.remove(full)
print(f"{len(kept)} routed nets written to {os.environ['OUT']}")
