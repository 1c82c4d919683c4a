#!/usr/bin/env python3
"""Wire capacitance per layer: the flow's layer values against an extraction of the routed design.

Reads the routed DEF (per-layer length of every signal net) and a SPEF extracted from the same
database at nominal capacitance. Fits one capacitance per micron for each routing layer to the
extracted net capacitances by least squares over the nets with at least --min-length um of wire,
and compares, for the long nets, the capacitance that the layer values of flow/rc.tcl give on the
routed lengths with the extraction at the slow corner's scale.

Usage: layer_rc.py ROUTED.def EXTRACTED.spef [--rc flow/rc.tcl] [--min-length 100] [--long 300]
Exit 1 when an input can't be read or holds no net to compare.
"""
import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SLOW_SCALE = 1.12  # sign-off scales the nominal extraction by this at the slow corner


def fail(message):
    print(f"layer_rc: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def def_lengths(path):
    """Per-layer wire length (um) of each routed net of a DEF."""
    lengths = {}
    units = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    units = float(match.group(1))
    start = re.search(r"^NETS \d+ ;", text, re.M)
    if not start:
        fail(f"{path}: no NETS section")
    end = text.index("END NETS", start.end())
    for block in text[start.end():end].split(";"):
        block = block.strip()
        if not block.startswith("-"):
            continue
        name = unescape(block.split()[1])
        if "+ USE CLOCK" in block or "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        per_layer = dict.fromkeys(LAYERS, 0.0)
        for route in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            tokens = route.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route)
            last = None
            for x, y in points:
                if last is not None:
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    if layer in per_layer:
                        per_layer[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                else:
                    x, y = float(x), float(y)
                last = (x, y)
        lengths[name] = per_layer
    return lengths


def spef_caps(path):
    """Total capacitance (pF) of each net of a SPEF, by its unescaped name."""
    names = {}
    caps = {}
    scale = 1.0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = None
                _, key, total = line.split()[:3]
                caps[unescape(names.get(key, key))] = float(total) * scale
            elif section == "map" and line.startswith("*"):
                parts = line.split(None, 1)
                if len(parts) == 2:
                    names[parts[0]] = parts[1].strip()
    return caps


def rc_values(path):
    """Slow-corner layer capacitance (pF/um) that flow/rc.tcl sets."""
    with open(path) as handle:
        text = handle.read()
    scale = re.search(r"slow \{([0-9.]+) ", text)
    if not scale:
        fail(f"{path}: no slow scale")
    values = {}
    for layer, capacitance in re.findall(r"^\s*(Metal\d)\s+\S+\s+(\S+)\s*$", text, re.M):
        values[layer] = float(capacitance) * float(scale.group(1))
    if set(values) != {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}:
        fail(f"{path}: layer values not found")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--rc", default="flow/rc.tcl")
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--long", type=float, default=300.0)
    args = parser.parse_args()

    lengths = def_lengths(args.def_file)
    caps = spef_caps(args.spef_file)
    values = rc_values(args.rc)
    nets = [name for name in lengths if name in caps and sum(lengths[name].values()) >= args.min_length]
    if len(nets) < 100:
        fail(f"only {len(nets)} nets with {args.min_length} um of wire in both files")

    matrix = numpy.array([[lengths[name][layer] for layer in LAYERS] + [1.0] for name in nets])
    extracted = numpy.array([caps[name] for name in nets])
    fit, *_ = numpy.linalg.lstsq(matrix, extracted, rcond=None)
    print(f"layer_rc: {len(nets)} nets of {args.min_length:.0f} um or more; fit of nominal extraction, fF/um")
    print(f"  {'layer':10s} {'fit x1.12':>10s} {'rc.tcl':>8s} {'ratio':>6s} {'share of length':>16s}")
    total = matrix[:, :-1].sum()
    for index, layer in enumerate(LAYERS):
        flow = values.get(layer)
        slow = fit[index] * SLOW_SCALE * 1e3
        share = matrix[:, index].sum() / total
        flow_text = f"{flow * 1e3:8.3f}" if flow else "       -"
        ratio = f"{flow / (fit[index] * SLOW_SCALE):6.2f}" if flow and fit[index] > 0 else "     -"
        print(f"  {layer:10s} {slow:10.3f} {flow_text} {ratio} {share:15.1%}")
    print(f"  pins and vias, per net: {fit[-1] * 1e3:.2f} fF")

    long_nets = [i for i, name in enumerate(nets) if sum(lengths[name].values()) >= args.long]
    if not long_nets:
        fail(f"no net of {args.long} um")
    ratios = []
    for i in long_nets:
        name = nets[i]
        model = sum(lengths[name][layer] * values[layer] for layer in LAYERS if layer in values)
        ratios.append(model / (caps[name] * SLOW_SCALE))
    ratios = numpy.array(ratios)
    quantiles = numpy.percentile(ratios, [10, 50, 90])
    print(f"layer_rc: {len(long_nets)} nets of {args.long:.0f} um or more, rc.tcl on the routed lengths "
          f"over the slow extraction (wire only): 10% {quantiles[0]:.2f}, median {quantiles[1]:.2f}, "
          f"90% {quantiles[2]:.2f}")


if __name__ == "__main__":
    main()
