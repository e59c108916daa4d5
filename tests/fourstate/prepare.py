#!/usr/bin/env python3
import argparse
import os
import re
import sys

KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\(")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
SRAM = "fakeram7_128x64"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLAMP = re.compile(r"^(u_clamp_\w+\.g_bit\[\d+\]\.u_clamp|scan_out_clamp_\d+)$")

# Flop outputs lag the clock by 10 ps, because the kit's models have no delay and a
# clock tree of zero-delay buffers would otherwise race the data through delta cycles.
CLOCK_TO_OUTPUT = "#0.010"


def kit_models(folder):
    models = {}
    for name in KIT_FILES:
        text = open(os.path.join(folder, name)).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
            base, ports, body = match.groups()
            outputs = []
            for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                outputs += [word.strip() for word in declaration.split(",")]
            inputs = []
            for declaration in re.findall(r"^\s*input\s+([^;]+);", body, re.M):
                inputs += [word.strip() for word in declaration.split(",")]
            kind = "combinational"
            if "altos_" in body:
                kind = "flop" if re.match(r"^(DFF|SDF|ASYNC_DFF)", base) else "latch"
            models[base] = (outputs, inputs, kind)
    return models


def read_netlist(path):
    modules = {}
    order = []
    current = None
    lines = open(path).read().split("\n")
    for number, line in enumerate(lines):
        match = MODULE.match(line)
        if match:
            current = match.group(1)
            modules[current] = []
            order.append(current)
            continue
        if current is None:
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            modules[current].append((number, match.group(1), match.group(2)))
    return lines, modules, order


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    return name + " " if name.startswith("\\") else name


def rewrite(path, out, prefix_path, region_test, models, used, flops, top_module):
    lines, modules, order = read_netlist(path)
    if top_module not in modules:
        sys.exit(f"{path} has no module {top_module}")

    def visit(module, scope, in_region):
        for number, cell, name in modules[module]:
            region = in_region or region_test(plain(name), module)
            match = KIT_CELL.match(cell)
            if match and PHYSICAL.match(cell):
                used.add(("", match.group(1), match.group(2)))
            elif match:
                base, flavour = match.groups()
                if base not in models:
                    sys.exit(f"{path}: no kit model for {cell} ({plain(name)})")
                prefix = "cal_" if region else "sim_"
                used.add((prefix, base, flavour))
                lines[number] = lines[number].replace(cell, prefix + cell, 1)
                outputs, _, kind = models[base]
                if kind == "flop" and not region:
                    for pin in outputs:
                        flops.append(f"{scope}.{reference(name)}.{pin}")
            elif cell == SRAM:
                if region:
                    lines[number] = lines[number].replace(cell, "cal_" + cell, 1)
            elif cell in modules:
                visit(cell, f"{scope}.{reference(name)}", region)

    visit(top_module, prefix_path, False)
    open(out, "w").write("\n".join(lines))


def wrapper(prefix, base, flavour, models):
    if not prefix:
        return f"module {base}_ASAP7_75t_{flavour} ();\nendmodule"
    outputs, inputs, kind = models[base]
    name = f"{prefix}{base}_ASAP7_75t_{flavour}"
    text = [f"module {name} ({', '.join(outputs + inputs)});"]
    if outputs:
        text.append(f"  output {', '.join(outputs)};")
    if inputs:
        text.append(f"  input {', '.join(inputs)};")
    for pin in outputs:
        text.append(f"  wire {pin}_cell;")
    connections = ", ".join([f".{pin}({pin}_cell)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs])
    text.append(f"  {base}_ASAP7_75t_R kit ({connections});")
    delay = f"{CLOCK_TO_OUTPUT} " if kind == "flop" else ""
    if prefix == "sim_":
        for pin in outputs:
            text.append(f"  assign {delay}{pin} = {pin}_cell;")
    elif kind == "flop":
        # A flop that lost its supply holds no value until a clean rising edge with the
        # supply on: unknown, or a random level with CAL_RANDOM_STATE. An edge from or to
        # an unknown clock, as before the first reset, does not count.
        text.append("  reg lost = 1'b1;")
        text.append("`ifdef CAL_RANDOM_STATE")
        text.append("  reg fill;")
        text.append("  initial fill = $urandom;")
        text.append("  always @(negedge `CAL_SUPPLY) begin lost = 1'b1; fill = $urandom; end")
        text.append("`else")
        text.append("  wire fill = 1'bx;")
        text.append("  always @(negedge `CAL_SUPPLY) lost = 1'b1;")
        text.append("`endif")
        text.append("  reg clock_low = 1'b0;")
        text.append("  always @(CLK) begin")
        text.append("    if (CLK === 1'b1 && clock_low && `CAL_SUPPLY === 1'b1) lost <= 1'b0;")
        text.append("    clock_low = CLK === 1'b0;")
        text.append("  end")
        for pin in outputs:
            text.append(f"  assign {delay}{pin} = `CAL_SUPPLY !== 1'b1 ? 1'bx : lost ? fill : {pin}_cell;")
    else:
        for pin in outputs:
            text.append(f"  assign {pin} = `CAL_SUPPLY === 1'b1 ? {pin}_cell : 1'bx;")
    text.append("endmodule")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--region", action="store_true")
    parser.add_argument("--members")
    arguments = parser.parse_args()

    models = kit_models(arguments.kit)
    members = None
    if arguments.members:
        members = set(line.strip() for line in open(arguments.members) if line.strip())
        if not members:
            sys.exit(f"{arguments.members} lists no region instance")

    # Region cells are the members listed from the database or, without a list, every
    # cell under u_cal, whether the netlist keeps it as a module or flattens its names.
    def region_test(name, module):
        if not arguments.region:
            return False
        if module is None or module == "tic_top":
            if members is not None:
                return name in members
            return name == "u_cal" or name.startswith(("u_cal/", "u_cal."))
        return False

    used = set()
    flops = []
    os.makedirs(arguments.out, exist_ok=True)
    rewrite(arguments.top, os.path.join(arguments.out, "top.v"), "dut", region_test, models, used, flops, "tic_top")
    lines, modules, _ = read_netlist(os.path.join(arguments.out, "top.v"))
    tiles = [name for number, cell, name in modules["tic_top"] if cell == "tic_tile"]
    if len(tiles) != 8:
        sys.exit(f"{arguments.top} holds {len(tiles)} tiles, not 8")
    tile_flops = []
    rewrite(arguments.tile, os.path.join(arguments.out, "tile.v"), "TILE", lambda name, module: False,
            models, used, tile_flops, "tic_tile")
    for tile in sorted(tiles):
        flops += [flop.replace("TILE", f"dut.{reference(tile)}", 1) for flop in tile_flops]

    if arguments.region:
        region = sum(1 for prefix, _, _ in used if prefix == "cal_")
        if region == 0:
            sys.exit("no region cell found in the top netlist")

    cells = ["`timescale 1ns/1ps"]
    cells += [wrapper(prefix, base, flavour, models) for prefix, base, flavour in sorted(used)]
    open(os.path.join(arguments.out, "cells.v"), "w").write("\n\n".join(cells) + "\n")

    # always-on flop outputs, for the bench's unknown check
    open(os.path.join(arguments.out, "flops.txt"), "w").write("\n".join(flops) + "\n")
    chunk = 1024
    monitor = [f"`define ALWAYS_ON_FLOP_COUNT {len(flops)}",
               "module always_on_flops (output logic [%d:0] state);" % (len(flops) - 1)]
    for start in range(0, len(flops), chunk):
        part = flops[start:start + chunk]
        monitor.append(f"  assign state[{start + len(part) - 1}:{start}] = {{")
        monitor.append(",\n".join(f"    {flop}" for flop in reversed(part)))
        monitor.append("  };")
    monitor.append("endmodule")
    open(os.path.join(arguments.out, "flops.sv"), "w").write("\n".join(monitor) + "\n")

    # The isolation clamps at the region's edge. Repair may swap the pins of a clamp, so
    # its region side is taken as A ^ B, which is the region's net while the pass net is low.
    clamps = [name for number, cell, name in modules["tic_top"] if CLAMP.match(plain(name))]
    clamp_text = [f"`define CLAMP_COUNT {len(clamps)}",
                  "module region_clamps (output logic [%d:0] inputs, output logic [%d:0] outputs);" % (len(clamps) - 1, len(clamps) - 1)]
    if clamps:
        clamp_text.append("  assign inputs = {%s};" % ", ".join(f"dut.{reference(name)}.A ^ dut.{reference(name)}.B"
                                                             for name in reversed(clamps)))
        clamp_text.append("  assign outputs = {%s};" % ", ".join(f"dut.{reference(name)}.Y" for name in reversed(clamps)))
    clamp_text.append("endmodule")
    open(os.path.join(arguments.out, "clamps.sv"), "w").write("\n".join(clamp_text) + "\n")
    open(os.path.join(arguments.out, "clamps.txt"), "w").write("\n".join(plain(name) for name in clamps) + "\n")
    print(f"{len(flops)} always-on flop outputs, {len(clamps)} clamps, {len(used)} cell models")


if __name__ == "__main__":
    main()
