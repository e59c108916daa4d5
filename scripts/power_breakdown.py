#!/usr/bin/env python3
"""Power breakdown by unit and by kind of cell, from sign-off's power/instances.tsv.

Analysis only: sign-off's power check gives the figures, this groups them.
Registers and named cells take their unit from their name. An unnamed
combinational cell or repair buffer takes the units of the registers (and
output ports) that its output reaches through other such cells, shared
evenly; a cell that reaches none is "unreached".

usage: power_breakdown.py LEVEL INSTANCES_TSV NETLIST_V [--csv OUT] [--supplies TSV]
LEVEL is tile or top. With --supplies (instance and power net, as
scripts/instance_supplies.tcl writes it), the instances' power is also summed
by supply; macros that sign-off adds at their own figure are not in it.
"""

import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "out_data", "out_valid", "scan_out"}

# unit of a named register or cell, first match wins
TILE_UNITS = [
    (r"u_coefficient_bank\..*u_clock_gate", "coefficient banks: clock gates"),
    (r"u_coefficient_bank\.", "coefficient banks"),
    (r"^code\[", "input register"),
    (r"^bus_", "coefficient bus register"),
    (r"^(valid|bank)\[", "control pipeline"),
    (r"^out_(data|valid)", "output register"),
    (r"u_position\.offset_error", "offset subtract"),
    (r"u_position\.derivative", "differentiator"),
    (r"u_position\.(gain|skew)\[|\.g_leading\.|\.g_coefficient\.term", "coefficient select"),
    (r"u_position\.gain_(sum|carry)", "gain product tree"),
    (r"u_position\.skew_(sum|carry)", "skew product tree"),
    (r"u_position\.(gain|skew)_product", "gain and skew adders"),
    (r"u_position\.corrected\[5\]", "skew add, round, saturate"),
    (r"u_position\.corrected\[", "corrected delay line"),
    (r"g_step\[(\d+)\]\.partial_", r"Horner step \1 product tree"),
    (r"g_step\[(\d+)\]\.result", r"Horner step \1 adder"),
    (r"u_position\.sample", "output saturation"),
]

TOP_UNITS = [
    (r"^u_cal/g_sram", "SRAMs"),
    (r"^u_cal/u_lms\.(store|g_store)", "LMS engine: coefficient store"),
    (r"^u_cal/u_lms", "LMS engine"),
    (r"^u_cal/u_estimator", "estimator"),
    (r"^u_cal/", "calibration region, other"),
    (r"^u_input_stage", "input stage"),
    (r"^u_distributor", "distributor"),
    (r"^u_coefficient_fanout", "coefficient fanout"),
    (r"^u_bus_register|bus_register", "bus registers"),
    (r"^u_snapshot_capture", "snapshot capture"),
    (r"^u_snapshot", "snapshot control"),
    (r"^u_master_copy", "master copy"),
    (r"^u_axi_slave", "AXI slave"),
    (r"^u_register_file", "register file"),
    (r"^u_power_control", "power control"),
    (r"^(jtx_|local_data)", "output registers"),
    (r"^u_tile\d", "into the tiles"),
]


def kind_of(name, cell, level):
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")) or "FILLER" in name or "TAP" in name or "PHY_EDGE" in name:
        return "fill and taps"
    if cell.startswith(("SDFH", "DFF", "DHL", "DLL", "SDFL")):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith("fakeram") or cell == "tic_tile":
        return "macros"
    base = name.split("/")[-1]
    if re.match(r"(clkbuf|clknet|clk_|axi_clk_|clock_delay|tile_clock|u_tile\d_clock)", base):
        if "delay" in base:
            return "clock balance buffers"
        if re.match(r"(clk_spine|axi_clk_spine|clk_tap|axi_clk_tap|clk_root|clk_cross|tile_clock|u_tile\d_clock)", base):
            return "clock spines and taps"
        return "clock tree buffers"
    if base.startswith("hold"):
        return "hold buffers"
    if re.match(r"(input|output|boundary_buffer|load_slew|scan_\w+_buffer)", base):
        return "boundary buffers and repeaters"
    if re.match(r"(place|wire|rebuffer|split|repeater|max_length|slew)", base):
        return "repair buffers"
    return "logic"


def unit_of(name, table):
    for pattern, unit in table:
        m = re.search(pattern, name)
        if m:
            return m.expand(unit)
    return None


def read_netlist(path):
    """instance -> (output nets, input nets), from a flat structural netlist"""
    text = open(path).read()
    pins = {}
    for m in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, inst, body = m.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        inst = inst.lstrip("\\")
        outs, ins = [], []
        for pm in re.finditer(r"\.(\w+)\(((?:\\\S+\s|[^()])*)\)", body):
            pin = pm.group(1)
            for net in re.findall(r"\\\S+|[\w\[\]\.$]+", pm.group(2)):
                (outs if pin in OUTPUT_PINS else ins).append(net.lstrip("\\"))
        pins[inst] = (outs, ins)
    ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]+\]\s*)?(\w+)", text, re.M))
    return pins, ports


def main():
    level, tsv, netlist = sys.argv[1:4]
    out_csv = sys.argv[sys.argv.index("--csv") + 1] if "--csv" in sys.argv else None
    table = TILE_UNITS if level == "tile" else TOP_UNITS

    rows = []
    with open(tsv) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("unexpected header in %s" % tsv)
        for line in f:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("unparsed line in %s: %r" % (tsv, line))
            rows.append((fields[0], fields[1], *map(float, fields[2:])))

    pins, ports = read_netlist(netlist)
    # the netlist keeps the hierarchy separator of the database
    def key(name):
        return name if name in pins else name.replace("/", ".")

    sinks = collections.defaultdict(list)
    for inst, (outs, ins) in pins.items():
        for net in ins:
            sinks[net].append(inst)

    kinds = {}
    named = {}
    for name, cell, *_ in rows:
        kind = kind_of(name, cell, level)
        kinds[key(name)] = kind
        # only registers, gates and macros keep their names through synthesis
        named[key(name)] = unit_of(name, table) if kind in ("flops", "clock gates", "macros") else None

    memo = {}

    def reach(inst, depth=0):
        """units that inst's outputs reach, as a dict of shares"""
        if inst in memo:
            return memo[inst]
        memo[inst] = {}
        shares = collections.Counter()
        targets = 0
        for net in pins.get(inst, ((), ()))[0]:
            if net in ports:
                shares["output ports"] += 1
                targets += 1
            for sink in sinks.get(net, ()):
                kind = kinds.get(sink)
                if kind in ("logic", "repair buffers", "hold buffers", "boundary buffers and repeaters") and named.get(sink) is None and depth < 200:
                    sub = reach(sink, depth + 1)
                    for unit, share in sub.items():
                        shares[unit] += share
                    targets += 1 if sub else 0
                elif named.get(sink):
                    shares[named[sink]] += 1
                    targets += 1
        total = sum(shares.values())
        result = {u: s / total for u, s in shares.items()} if total else {}
        memo[inst] = result
        return result

    sys.setrecursionlimit(100000)
    by_unit = collections.defaultdict(lambda: collections.Counter())
    by_kind = collections.Counter()
    totals = collections.Counter()
    for name, cell, internal, switching, leakage, total in rows:
        k = key(name)
        kind = kinds[k]
        by_kind[kind] += total
        totals["internal"] += internal
        totals["switching"] += switching
        totals["leakage"] += leakage
        totals["total"] += total
        unit = named[k]
        if unit is None and kind.startswith(("clock", "fill")):
            unit = "clock distribution" if kind.startswith("clock") else "fill and taps"
        if unit is None:
            shares = reach(k)
            if not shares:
                by_unit["unreached"][kind] += total
                if "--unreached" in sys.argv:
                    print("unreached", name, cell, pins.get(k))
                continue
            for u, s in shares.items():
                by_unit[u][kind] += total * s
        else:
            by_unit[unit][kind] += total

    mw = 1e3
    print("%s: %.3f mW (internal %.3f, switching %.3f, leakage %.4f) over %d instances"
          % (level, totals["total"] * mw, totals["internal"] * mw, totals["switching"] * mw, totals["leakage"] * mw, len(rows)))
    print("\nby kind")
    for kind, p in by_kind.most_common():
        print("  %-32s %8.3f mW  %5.1f%%" % (kind, p * mw, 100 * p / totals["total"]))
    print("\nby unit (kinds within)")
    ordered = sorted(by_unit.items(), key=lambda item: -sum(item[1].values()))
    for unit, kinds_in in ordered:
        p = sum(kinds_in.values())
        inner = ", ".join("%s %.3f" % (k, v * mw) for k, v in kinds_in.most_common() if v * mw >= 0.0005)
        print("  %-34s %8.3f mW  %5.1f%%  (%s)" % (unit, p * mw, 100 * p / totals["total"], inner))
    if "--supplies" in sys.argv:
        supply_of = {}
        with open(sys.argv[sys.argv.index("--supplies") + 1]) as f:
            for line in f:
                inst, net = line.rstrip("\n").split("\t")
                supply_of[inst.replace("\\", "")] = net
        by_supply = collections.Counter()
        for name, cell, internal, switching, leakage, total in rows:
            if name not in supply_of:
                sys.exit("%s has no supply in the supplies file" % name)
            by_supply[supply_of[name]] += total
        print("\nby supply (instances)")
        for net, p in by_supply.most_common():
            print("  %-34s %8.3f mW" % (net, p * mw))
    if out_csv:
        with open(out_csv, "w") as f:
            f.write("unit,kind,mw\n")
            for unit, kinds_in in ordered:
                for k, v in kinds_in.most_common():
                    f.write("%s,%s,%.5f\n" % (unit, k, v * mw))


if __name__ == "__main__":
    main()
