#!/usr/bin/env python3
"""Chain lengths from the stitching log, and a copy of a netlist with a link broken."""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def lengths(log):
    found = dict(re.findall(r"^chain (\d+): (\d+) flops", open(log).read(), re.M))
    if sorted(found) != ["0", "1"]:
        sys.exit(f"{log} does not give the length of both chains")
    print(f"-DCHAIN0_LENGTH={found['0']} -DCHAIN1_LENGTH={found['1']}")


def parse(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances[match.group(2)] = (match.group(1), pins, match.span(3))
    return instances


def chain_flops(instances, chain):
    """Flops of a chain in shift order, traced from its input through buffers."""
    loads = {}
    for name, (master, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads.setdefault(net, []).append((name, pin))
    order = []
    net = f"scan_in[{chain}]"
    while True:
        following = [(name, pin) for name, pin in loads.get(net, [])
                     if pin == "SI" or instances[name][0].startswith(("BUF", "HB"))]
        if not following:
            return order
        name, pin = following[0]
        if pin == "SI":
            order.append(name)
            net = instances[name][1]["QN"]
        else:
            net = instances[name][1]["Y"]


def damage(netlist, case, out):
    """Swaps the SI connections of two flops of one chain, as a wrong chain order would."""
    chain, first, second = (int(word) for word in open(case).read().split()[:3])
    text = open(netlist).read()
    instances = parse(text)
    flops = chain_flops(instances, chain)
    names = [flops[first], flops[second]]
    nets = [instances[name][1]["SI"] for name in names]
    edits = []
    for name, net in zip(names, reversed(nets)):
        start, end = instances[name][2]
        body = re.sub(r"\.SI\(.*?\)", lambda _: f".SI({net})", text[start:end])
        edits.append((start, end, body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    open(out, "w").write(text)
    print(f"chain {chain}: SI of {names[0]} and {names[1]} swapped")


if __name__ == "__main__":
    if sys.argv[1] == "lengths":
        lengths(sys.argv[2])
    elif sys.argv[1] == "damage":
        damage(*sys.argv[2:5])
    else:
        sys.exit("usage: chains.py lengths LOG | damage NETLIST CASE OUT")
