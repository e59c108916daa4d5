#!/usr/bin/env python3
"""Chain lengths from the stitching logs, and a copy of a netlist with a link broken."""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def lengths(log):
    found = dict(re.findall(r"^chain (\d+): (\d+) flops", open(log).read(), re.M))
    if sorted(found) != ["0", "1"]:
        sys.exit(f"{log} does not give the length of both chains")
    print(f"-DCHAIN0_LENGTH={found['0']} -DCHAIN1_LENGTH={found['1']}")


def top_lengths(top_log, tile_log):
    """Defines for the tile's two chains and the top's chains 16 to 19. A line
    whose stated inversion disagrees with its length stops the run."""
    defines = []
    for log, chains, prefix in ((tile_log, ["0", "1"], "TILE_CHAIN"), (top_log, ["16", "17", "18", "19"], "CHAIN")):
        found = {}
        for chain, length, inversion in re.findall(
                r"^chain (\d+): (\d+) flops, (inverted|not inverted) at scan_out", open(log).read(), re.M):
            if (inversion == "inverted") != (int(length) % 2 == 1):
                sys.exit(f"{log}: chain {chain} has {length} flops but is said to be {inversion}")
            found[chain] = length
        if sorted(found, key=int) != chains:
            sys.exit(f"{log} gives chains {sorted(found, key=int)}, not {chains}")
        defines += [f"-D{prefix}{chain}_LENGTH={found[chain]}" for chain in chains]
    print(" ".join(defines))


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
    name = next_flop(instances, loads, f"scan_in[{chain}]")
    while name:
        order.append(name)
        name = next_flop(instances, loads, instances[name][1]["QN"])
    return order


def next_flop(instances, loads, net):
    """The flop whose SI a net reaches. A link can share its net with
    functional buffers, so a direct SI load is taken before any buffer."""
    for name, pin in loads.get(net, []):
        if pin == "SI":
            return name
    for name, pin in loads.get(net, []):
        if instances[name][0].startswith(("BUF", "HB")):
            found = next_flop(instances, loads, instances[name][1]["Y"])
            if found:
                return found
    return None


def written(net):
    """An escaped name ends at white space, so one is kept before the parenthesis."""
    return net + " " if net.startswith("\\") else net


def reconnect(text, instances, words):
    """Moves one pin of an instance onto the net that a pin of another drives."""
    name, pin, source, source_pin = words
    escaped = {key.lstrip("\\"): key for key in instances}
    if name not in escaped or source not in escaped:
        sys.exit(f"no instance {name if name not in escaped else source}")
    net = instances[escaped[source]][1][source_pin]
    start, end = instances[escaped[name]][2]
    body, count = re.subn(rf"\.{pin}\(.*?\)", lambda _: f".{pin}({written(net)})", text[start:end], flags=re.S)
    if count != 1:
        sys.exit(f"{name} has no pin {pin}")
    print(f"{pin} of {name} moved to {net}, the {source_pin} of {source}")
    return text[:start] + body + text[end:]


def damage(netlist, case, out):
    """Swaps the SI connections of two flops of one chain, as a wrong chain
    order would, or with "connect NAME PIN SOURCE SOURCE_PIN" moves a pin."""
    words = open(case).read().split()
    text = open(netlist).read()
    instances = parse(text)
    if words[0] == "connect":
        open(out, "w").write(reconnect(text, instances, words[1:5]))
        return
    chain, first, second = (int(word) for word in words[:3])
    flops = chain_flops(instances, chain)
    names = [flops[first], flops[second]]
    nets = [instances[name][1]["SI"] for name in names]
    edits = []
    for name, net in zip(names, reversed(nets)):
        start, end = instances[name][2]
        body = re.sub(r"\.SI\(.*?\)", lambda _: f".SI({written(net)})", text[start:end])
        edits.append((start, end, body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    open(out, "w").write(text)
    print(f"chain {chain}: SI of {names[0]} and {names[1]} swapped")


if __name__ == "__main__":
    if sys.argv[1] == "lengths":
        lengths(sys.argv[2])
    elif sys.argv[1] == "top-lengths":
        top_lengths(*sys.argv[2:4])
    elif sys.argv[1] == "damage":
        damage(*sys.argv[2:5])
    else:
        sys.exit("usage: chains.py lengths LOG | top-lengths TOP_LOG TILE_LOG | damage NETLIST CASE OUT")
