#!/usr/bin/env python3
"""Functional patch of the released top from the resynthesized patched RTL.

Both netlists are simulated with the same random words on every register
output, macro output and input port, which carry the same names in both.
Registers whose data input differs, and registers that are new, are the
patch's targets. Each target's cone is copied from the new netlist, gate by
gate, back to the first nets whose words equal a net of the released top.
The equivalence proof of sign-off then decides; matching words only propose.
"""

import argparse
import fnmatch
import gzip
import hashlib
import json
import random
import re
import sys

WIDTH = 65536
MASK = (1 << WIDTH) - 1
# a net that is 1 (or 0) in fewer than this many patterns cuts no cone, since
# a word so sparse matches unrelated decodes
RARE = WIDTH // 64
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")


def read_functions(paths):
    """Output functions of the cell libraries, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    expression = match.group(1)
                    if re.search(r"\bI?Q|IQN", expression):
                        continue
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def random_word(key, width):
    digest = hashlib.shake_256(key.encode()).digest(width // 8)
    return int.from_bytes(digest, "little")


small_values = {}


def leaf_word(key):
    """Half the patterns are uniform. In the other half each input bus takes a
    value below 16, as register offsets do, so that decodes of small addresses
    are seen."""
    half = WIDTH // 2
    word = random_word(key, half)
    match = re.fullmatch(r"port (\w+)\[(\d+)\]", key)
    if not match:
        return word | random_word(key + " upper", half) << half
    bus, bit = match.group(1), int(match.group(2))
    if bus not in small_values:
        generator = random.Random(bus)
        small_values[bus] = [generator.randrange(16) for _ in range(half)]
    upper = 0
    if bit < 4:
        for index, value in enumerate(small_values[bus]):
            upper |= (value >> bit & 1) << index
    return word | upper << half


class Netlist:
    def __init__(self, path, functions):
        data = json.load(open(path))
        self.masters = data["masters"]
        self.instances = data["instances"]
        self.ports = data["ports"]
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins, _) in self.instances.items():
            directions = self.masters[master]["pins"]
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.words = {}
        self.compiled = {}

    def is_leaf_cell(self, master):
        return self.masters[master]["block"] or SEQUENTIAL.match(master) or master not in self.functions

    def leaf_key(self, net):
        """The name that a source carries in both netlists, or None for logic."""
        if net in self.driver:
            name, pin = self.driver[net]
            if self.is_leaf_cell(self.instances[name][0]):
                return f"{name}/{pin}"
            return None
        for port, (direction, port_net) in self.ports.items():
            if port_net == net and direction == "INPUT":
                return f"port {port}"
        return f"undriven {net}"

    def word(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.words[current] = leaf_word(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins, _ = self.instances[name]
            expression = self.functions[master][pin]
            inputs = re.findall(r"[A-Za-z_]\w*", expression)
            missing = [pins[term] for term in inputs if term in pins and pins[term] not in self.words]
            if missing:
                stack.extend(missing)
                continue
            values = {}
            for term in inputs:
                if term not in pins:
                    sys.exit(f"{name} ({master}): input {term} is not connected")
                values[term] = self.words[pins[term]]
            code = self.compiled.get(expression)
            if code is None:
                code = self.compiled[expression] = compile(expression, expression, "eval")
            self.words[current] = eval(code, {}, values) & MASK
            stack.pop()
        return self.words[net]

    def nearest(self, candidates, anchor):
        """Of nets with one function, the one with a pin nearest the anchor,
        since a new load can join a net anywhere along its wire; nets on
        output ports only where nothing else carries it."""
        def distance(net):
            on_port = any(port_net == net and direction == "OUTPUT" for direction, port_net in self.ports.values())
            cells = [name for name, _ in self.loads.get(net, [])]
            if net in self.driver:
                cells.append(self.driver[net][0])
            if not cells:
                return (on_port, float("inf"), net)
            return (on_port, min(abs(self.instances[name][2][0] - anchor[0]) + abs(self.instances[name][2][1] - anchor[1])
                                 for name in cells), net)
        return min(candidates, key=distance)

    def registers(self):
        for name, (master, pins, _) in self.instances.items():
            if SEQUENTIAL.match(master) and not master.startswith("ICG"):
                yield name, pins


def tcl_net(net):
    kind = net[0]
    if kind == "register":
        return f"register {{{net[1]}}} {net[2]}"
    return f"{kind} {{{net[1]}}}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--targets", help="registers that the patch changes, one a line, from the RTL's difference")
    parser.add_argument("--anchor", required=True, help="a released register beside which new registers go")
    parser.add_argument("--tcl", required=True, help="the patch as Tcl lists for patch.tcl")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that layout added or rewired, such as scan outputs")
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    released = Netlist(arguments.released, functions)
    patched = Netlist(arguments.patched, functions)

    # words of every released net, for the cut points
    by_word = {}
    for net in list(released.driver) + [net for _, net in released.ports.values()]:
        by_word.setdefault(released.word(net), []).append(net)

    # targets: new registers, and registers whose data input moved
    targets = []
    unmatched = []
    for name, pins in sorted(patched.registers()):
        if "D" not in pins:
            continue
        if name not in released.instances:
            targets.append((name, "new"))
            continue
        released_pins = released.instances[name][1]
        if patched.word(pins["D"]) != released.word(released_pins["D"]):
            targets.append((name, "changed"))
    listed = set()
    if arguments.targets:
        listed = {line.strip() for line in open(arguments.targets) if line.strip() and not line.startswith("#")}
    found = {name for name, _ in targets}
    for name in sorted(listed - found):
        if name not in patched.instances or name not in released.instances:
            sys.exit(f"listed target {name} is not a register of both netlists")
        targets.append((name, "listed"))
    if listed and found - listed - {name for name, kind in targets if kind == "new"}:
        sys.exit(f"registers that simulation finds changed but the list leaves out: {sorted(found - listed)}")
    for name, pins in sorted(released.registers()):
        if name not in patched.instances and "D" in pins and not name.startswith("lockup"):
            unmatched.append(name)

    # outputs and macro inputs must agree already
    for port, (direction, net) in sorted(patched.ports.items()):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
            continue
        if direction == "OUTPUT" and port in released.ports:
            if patched.word(net) != released.word(released.ports[port][1]):
                sys.exit(f"output {port} changes, and the patch copies register cones only")

    # copy each target's cone back to matching nets
    new_registers = {name for name, kind in targets if kind == "new"}
    cells = {}
    nets = {}

    def net_of(net):
        """The released net, a new register's output or a copied cell's output."""
        if net in nets:
            return nets[net]
        word = patched.word(net)
        ones = bin(word).count("1")
        if word in by_word and (patched.leaf_key(net) is not None or RARE < ones < WIDTH - RARE):
            nets[net] = ("released", released.nearest(by_word[word], anchor))
            return nets[net]
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit(f"net {net} of the patched netlist has no driver and no match")
        name, pin = driver
        master, pins, _ = patched.instances[name]
        if patched.functions.get(master, {}).get(pin) == "A" and "A" in pins:
            nets[net] = net_of(pins["A"])
            return nets[net]
        if name in new_registers:
            nets[net] = ("register", name, pin)
            return nets[net]
        if patched.is_leaf_cell(master):
            sys.exit(f"{name} ({master}) drives {net}, which matches no released net")
        nets[net] = ("new", f"eco_net_{len(nets)}")
        connections = {}
        for term, term_net in sorted(pins.items()):
            if term == pin:
                continue
            connections[term] = net_of(term_net)
        cells[name] = (master, pin, nets[net], connections)
        return nets[net]

    patch = []
    for name, kind in targets:
        master, pins, _ = patched.instances[name]
        anchor = released.instances.get(name, released.instances[arguments.anchor])[2]
        patch.append({"register": name, "kind": kind, "master": master, "D": net_of(pins["D"])})
    copied = [{"name": name, "master": master, "output": pin, "net": net[1], "inputs": inputs}
              for name, (master, pin, net, inputs) in cells.items()]
    json.dump({"targets": patch, "cells": copied, "released_registers_not_in_patched": unmatched},
              open(arguments.out, "w"), indent=1)

    # the same as Tcl lists: a net is {released NAME}, {new NAME} or {register NAME PIN}
    with open(arguments.tcl, "w") as out:
        out.write("# generated by flow/eco/patch_cone.py\n")
        out.write(f"set eco_anchor {{{arguments.anchor}}}\n")
        out.write("set eco_targets {\n")
        for target in patch:
            out.write(f"  {{{{{target['register']}}} {target['kind']} {target['master']} {{{tcl_net(target['D'])}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for cell in copied:
            inputs = " ".join(f"{pin} {{{tcl_net(net)}}}" for pin, net in sorted(cell["inputs"].items()))
            out.write(f"  {{{cell['name']} {cell['master']} {cell['output']} {cell['net']} {{{inputs}}}}}\n")
        out.write("}\n")

    print(f"{len(targets)} targets: " + ", ".join(f"{name} ({kind})" for name, kind in targets))
    print(f"{len(copied)} cells copied from the patched netlist")
    for cell in copied:
        print(f"  {cell['name']} {cell['master']} -> {cell['net']}: {cell['inputs']}")
    if unmatched:
        print(f"{len(unmatched)} released registers have no patched twin, first {unmatched[:5]}")


if __name__ == "__main__":
    main()
