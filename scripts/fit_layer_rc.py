#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance of the global-route estimate
to the extraction of the detailed route, and write flow/top/layer_rc.tcl."""

import argparse
import gzip
import math
import os
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
CLOCK_NAME = re.compile(r"^(clk|clknet|axi_clk)")

def platform_values():
    """The platform's set_layer_rc values from $PLATFORM_DIR/setRC.tcl, the last
    setting of each layer winning as when the file is sourced."""
    path = os.path.join(os.environ["PLATFORM_DIR"], "setRC.tcl")
    r_values, c_values = {}, {}
    pattern = re.compile(r"^set_layer_rc\s+-(layer|via)\s+(\S+)((?:\s+-\w+\s+\S+)+)")
    with open(path) as text:
        for line in text:
            match = pattern.match(line.strip())
            if not match:
                continue
            options = dict(zip(match.group(3).split()[0::2], map(float, match.group(3).split()[1::2])))
            if "-resistance" in options:
                r_values[match.group(2)] = options["-resistance"]
            if "-capacitance" in options:
                c_values[match.group(2)] = options["-capacitance"]
    missing = [name for name in LAYERS + VIAS if name not in r_values] + [name for name in LAYERS if name not in c_values]
    if missing:
        sys.exit(f"setRC.tcl gives no value for {', '.join(missing)}")
    return ({name: r_values[name] for name in LAYERS}, {name: c_values[name] for name in LAYERS},
            {name: r_values[name] for name in VIAS})


PLATFORM_R, PLATFORM_C, PLATFORM_VIA = platform_values()
UNITS = {"PF": 1e3, "FF": 1.0, "OHM": 1e-3, "KOHM": 1.0}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def clean(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance (fF) and summed resistance (kohm) of every net."""
    names = {}
    nets = {}
    c_scale = r_scale = 1.0
    section = None
    net = None
    with open_text(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                c_scale = float(parts[1]) * UNITS[parts[2]]
            elif line.startswith("*R_UNIT"):
                parts = line.split()
                r_scale = float(parts[1]) * UNITS[parts[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                parts = line.split()
                key = parts[1]
                net = clean(names.get(key, key))
                nets[net] = [float(parts[2]) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*PORTS") or line.startswith("*CONN") or line.startswith("*CAP"):
                section = None
            elif section == "map":
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1]
            elif section == "res":
                parts = line.split()
                if len(parts) >= 4:
                    nets[net][1] += float(parts[3]) * r_scale
    return nets


def read_def_lengths(path):
    """Routed wire length (um) per layer and via count per cut layer of every net."""
    with open_text(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    via_cut = re.compile(r"^(?:VIA|via)(\d)_?(\d)")
    token = re.compile(r"\([^)]*\)|[A-Za-z_][\w\[\]]*")
    lengths = {}
    for statement in section.split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        net = clean(statement.split()[1])
        lengths[net] = dict.fromkeys(LAYERS + VIAS, 0.0)
        for path in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", statement)[1:]:
            path = re.sub(r"RECT\s*\([^)]*\)", "", path.split("+")[0])
            words = path.split(None, 1)
            layer, rest = words[0], words[1] if len(words) > 1 else ""
            last = None
            for item in token.finditer(rest):
                word = item.group(0)
                if word.startswith("("):
                    x, y = point.match(word).groups()
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    if last is not None and layer in lengths[net]:
                        lengths[net][layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                    last = (x, y)
                    continue
                cut = via_cut.match(word)
                if cut:
                    via = "V" + cut.group(1)
                    if via in lengths[net]:
                        lengths[net][via] += 1
                    # a via in a path moves the path to its other layer
                    lower, upper = "M" + cut.group(1), "M" + cut.group(2)
                    layer = upper if layer == lower else lower
    return lengths


def read_unit_lengths(prefix):
    """Per-layer length and via count of the estimate, from runs with one unit layer each."""
    lengths = {}
    for layer in LAYERS:
        for net, (cap, _) in read_spef(f"{prefix}_{layer}.spef").items():
            lengths.setdefault(net, dict.fromkeys(LAYERS + VIAS, 0.0))[layer] = cap
    for via in VIAS:
        for net, (_, res) in read_spef(f"{prefix}_{via}.spef").items():
            lengths.setdefault(net, dict.fromkeys(LAYERS + VIAS, 0.0))[via] = round(res)
    return lengths


def least_squares(rows, targets, columns):
    """Least squares with columns that carry too little length left at zero."""
    matrix = numpy.array(rows)
    vector = numpy.array(targets)
    active = [k for k in range(len(columns)) if matrix[:, k].sum() > 0.002 * matrix.sum()]
    solution = numpy.zeros(len(columns))
    fitted, *_ = numpy.linalg.lstsq(matrix[:, active], vector, rcond=None)
    solution[active] = fitted
    return solution, active


def fit(nets, lengths, extracted, kind):
    """Fit per-layer C (kind 0), or per-layer and per-via R (kind 1), to the extraction."""
    columns = LAYERS + VIAS if kind == 1 else LAYERS
    rows = [[lengths[net][column] for column in columns] for net in nets]
    targets = [extracted[net][kind] for net in nets]
    return least_squares(rows, targets, columns)


def predict(net, lengths, per_layer, via_r=None):
    value = sum(per_layer[layer] * lengths[net][layer] for layer in LAYERS)
    if via_r:
        value += sum(via_r[via] * lengths[net][via] for via in VIAS)
    return value


def spread(nets, lengths, extracted, per_layer, kind, via_r=None):
    """Total ratio and the 5th, 50th and 95th percentile of the per-net ratio estimate/extraction."""
    estimate = numpy.array([predict(n, lengths, per_layer, via_r) for n in nets])
    actual = numpy.array([extracted[n][kind] for n in nets])
    ratio = estimate / actual
    return estimate.sum() / actual.sum(), numpy.percentile(ratio, [5, 50, 95])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extracted", required=True, help="SPEF of the routed design")
    parser.add_argument("--unit-lengths", required=True,
                        help="prefix of the estimate SPEFs with unit R and C on one layer each")
    parser.add_argument("--routed-def", help="DEF of the routed design, for per-layer routed lengths")
    parser.add_argument("--placement", help="SPEF of a placement estimate with unit wire R and C")
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    extracted = read_spef(arguments.extracted)
    estimated = read_unit_lengths(arguments.unit_lengths)
    routed = read_def_lengths(arguments.routed_def) if arguments.routed_def else None
    report = []

    # nets seen by both, long enough to matter
    common = [n for n in estimated if n in extracted and extracted[n][0] > 0]
    long_nets = [n for n in common
                 if sum(estimated[n][layer] for layer in LAYERS) >= arguments.min_length]
    missing = [n for n in extracted if n not in estimated]
    if len(long_nets) < 1000:
        sys.exit(f"only {len(long_nets)} nets of {arguments.min_length} um or more in both files")
    classes = {
        "signal": [n for n in long_nets if not CLOCK_NAME.match(n.split("/")[-1])],
        "clock": [n for n in long_nets if CLOCK_NAME.match(n.split("/")[-1])],
    }
    classes["all"] = classes["signal"] + classes["clock"]
    report.append(f"nets: {len(extracted)} extracted, {len(common)} also estimated, "
                  f"{len(missing)} extracted only; fitted over {len(classes['signal'])} signal "
                  f"and {len(classes['clock'])} clock nets of {arguments.min_length:g} um or more")

    # outliers
    # A net whose estimated route is far from its routed one (a missing route
    # or a detour) would pull the fit, so nets outside a factor of 3 of the
    # first fit are dropped and listed.
    dropped = {}
    for name, nets in classes.items():
        cap, _ = fit(nets, estimated, extracted, 0)
        per_layer = dict(zip(LAYERS, cap))
        keep = []
        for net in nets:
            ratio = predict(net, estimated, per_layer) / extracted[net][0]
            if 1 / 3 < ratio < 3:
                keep.append(net)
            else:
                dropped[net] = ratio
        classes[name] = keep
    worst = sorted(dropped.items(), key=lambda item: -abs(math.log(max(item[1], 1e-9))))[:15]
    report.append(f"dropped as outliers: {len(dropped)} nets, worst: "
                  + ", ".join(f"{n} {r:.2f}" for n, r in worst))

    results = {}
    for name, nets in classes.items():
        cap, active = fit(nets, estimated, extracted, 0)
        res, res_active = fit(nets, estimated, extracted, 1)
        results[name] = (dict(zip(LAYERS, cap)), dict(zip(LAYERS + VIAS, res)), (active, res_active))

    # routed lengths against extraction
    if routed:
        routed_nets = [n for n in classes["all"] if n in routed]
        for name in ("signal", "clock"):
            nets = [n for n in classes[name] if n in routed]
            cap, _ = fit(nets, routed, extracted, 0)
            res, _ = fit(nets, routed, extracted, 1)
            results["routed " + name] = (dict(zip(LAYERS, cap)), dict(zip(LAYERS + VIAS, res)), None)
        detour = {layer: sum(routed[n][layer] for n in routed_nets) for layer in LAYERS}
        guide = {layer: sum(estimated[n][layer] for n in routed_nets) for layer in LAYERS}
        report.append("")
        report.append("length per layer over the fitted nets, um (estimated route, detailed route)")
        for layer in LAYERS:
            report.append(f"  {layer}: {guide[layer]:12.0f} {detour[layer]:12.0f}"
                          + (f"  ratio {detour[layer] / guide[layer]:.3f}" if guide[layer] else ""))

    report.append("")
    report.append("per-layer fit, C in fF/um and R in kohm/um (platform in brackets)")
    for name, (cap, res, _) in results.items():
        report.append(f"  {name}:")
        for layer in LAYERS:
            report.append(f"    {layer}: C {cap[layer]:.4f} ({PLATFORM_C[layer]:.4f})  "
                          f"R {res[layer]:.4f} ({PLATFORM_R[layer]:.4f})")
        report.append("    vias, R: " + "  ".join(f"{via} {res[via]:.4f} ({PLATFORM_VIA[via]:.4f})" for via in VIAS))

    # values written
    # Layers that carry too little estimated length to be fitted keep the
    # platform's values. The estimate on global routes takes one value per
    # layer for every net, so the values come from the fit over all nets.
    cap, res, (active, res_active) = results["all"]
    chosen_c = {layer: cap[layer] if LAYERS.index(layer) in active and cap[layer] > 0 else PLATFORM_C[layer]
                for layer in LAYERS}
    # R stays at the platform's values. Fitted on routed lengths it agrees
    # with them within 10% on M3 to M7 and on every via, and the excess of the
    # estimate comes from its via count, which a per-layer value can't fix.
    chosen_r = {**PLATFORM_R, **PLATFORM_VIA}
    platform_r = {**PLATFORM_R, **PLATFORM_VIA}

    report.append("")
    report.append("estimate over extraction, sum ratio and per-net 5/50/95th percentiles")
    for name in ("signal", "clock"):
        nets = classes[name]
        for label, c_values, r_values in (("platform", PLATFORM_C, platform_r), ("fitted", chosen_c, chosen_r)):
            total_c, pc = spread(nets, estimated, extracted, c_values, 0)
            total_r, pr = spread(nets, estimated, extracted, r_values, 1, r_values)
            report.append(f"  {name:6} {label:8} C {total_c:.3f} ({pc[0]:.2f} {pc[1]:.2f} {pc[2]:.2f})"
                          f"  R {total_r:.3f} ({pr[0]:.2f} {pr[1]:.2f} {pr[2]:.2f})")

    # wire values for placement estimates
    wire = {}
    if arguments.placement:
        steiner = read_spef(arguments.placement)
        for name in ("signal", "clock"):
            nets = [n for n in classes[name] if n in steiner and steiner[n][0] > 0]
            length = sum(steiner[n][0] for n in nets)
            wire[name] = (sum(extracted[n][1] for n in nets) / length,
                          sum(extracted[n][0] for n in nets) / length, len(nets))
        report.append("")
        report.append("placement estimate, extracted total over Steiner length")
        for name, (r_value, c_value, count) in wire.items():
            report.append(f"  {name}: R {r_value:.4f} kohm/um, C {c_value:.4f} fF/um over {count} nets")

    with open(arguments.output, "w") as tcl:
        tcl.write("# generated by scripts/fit_layer_rc.py from the extraction of the routed top,\n"
                  "# do not edit; source right after the platform's setRC.tcl\n")
        for layer in LAYERS[1:]:
            tcl.write(f"set_layer_rc -layer {layer} -resistance {chosen_r[layer]:.5E} "
                      f"-capacitance {chosen_c[layer]:.5E}\n")
        for name, flag in (("signal", "-signal"), ("clock", "-clock")):
            if name in wire:
                tcl.write(f"set_wire_rc {flag} -resistance {wire[name][0]:.5E} -capacitance {wire[name][1]:.5E}\n")

    with open(arguments.summary, "w") as summary:
        summary.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
