# Writes a design's connectivity as JSON for patch_cone.py: a routed
# database (IN) or a synthesized netlist (NETLIST), in OpenROAD's names.
import json
import os

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
root = os.environ["TIC_ROOT"]
if "IN" in os.environ:
    design.readDb(os.environ["IN"])
else:
    design.evalTclString(f"""
source {root}/flow/common/libraries.tcl
source {root}/flow/top/settings.tcl
source {root}/flow/top/macros.tcl
read_cell_lef
read_macro_lef
read_verilog {os.environ["NETLIST"]}
link_design tic_top
""")

block = design.getBlock()
masters = {}
instances = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in masters:
        masters[master.getName()] = {
            "block": master.isBlock(),
            "pins": {term.getName(): term.getIoType() for term in master.getMTerms()
                     if term.getSigType() not in ("POWER", "GROUND")},
        }
    pins = {}
    for pin in inst.getITerms():
        net = pin.getNet()
        if net is not None and not net.isSpecial():
            pins[pin.getMTerm().getName()] = net.getName()
    location = inst.getLocation()
    instances[inst.getName()] = [master.getName(), pins, [location[0], location[1]]]

ports = {port.getName(): [port.getIoType(), port.getNet().getName()] for port in block.getBTerms()
         if port.getNet() is not None and not port.getNet().isSpecial()}

with open(os.environ["OUT"], "w") as out:
    json.dump({"masters": masters, "instances": instances, "ports": ports}, out)
print(f"{len(instances)} instances, {len(ports)} ports written to {os.environ['OUT']}")
