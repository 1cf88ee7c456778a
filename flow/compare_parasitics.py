#!/usr/bin/env python3
"""Parasitic comparison of two extractions"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

import numpy

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
LENGTH_BINS = [0.0, 10.0, 50.0, 200.0, 500.0, math.inf]


def progress(text):
    print(f"compare: {text}", file=sys.stderr, flush=True)


def unescape(name):
    return name.replace("\\", "")


def read_def_wires(path):
    """Routed length by layer and via count by cut layer, per net"""
    lengths = defaultdict(lambda: defaultdict(float))
    vias = defaultdict(lambda: defaultdict(int))
    clocks = set()
    via_cuts = {}
    units = 1000.0
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    section = None
    net = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("VIAS "):
                    section = "vias"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if section == "vias":
                if text.startswith("END VIAS"):
                    section = None
                    continue
                statement += " " + text
                if not text.endswith(";"):
                    continue
                fields = statement.split()
                statement = ""
                cuts = re.findall(r"\b(V\d)\b", " ".join(fields[2:]))
                if cuts:
                    via_cuts[fields[1]] = cuts[0]
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                net = unescape(text.split()[1])
                lengths[net]
            if "+ USE CLOCK" in text:
                clocks.add(net)
            if text.startswith("- "):
                continue
            for piece in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\+ NOSHIELD |\bNEW ", text)[1:]:
                fields = piece.split()
                if not fields:
                    continue
                layer = fields[0]
                points = point.findall(piece)
                last = None
                for x_text, y_text in points:
                    if last is None:
                        x, y = float(x_text), float(y_text)
                    else:
                        x = last[0] if x_text == "*" else float(x_text)
                        y = last[1] if y_text == "*" else float(y_text)
                        lengths[net][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                tail = piece.rsplit(")", 1)[-1].split()
                if tail and tail[0] not in ("RECT", ";") and not tail[0].startswith("("):
                    via = tail[0]
                    match = re.match(r"VIA(\d)(\d)", via)
                    cut = f"V{min(int(match.group(1)), int(match.group(2)))}" if match else via_cuts.get(via)
                    if cut:
                        vias[net][cut] += 1
    return lengths, vias, clocks


def read_spef(path):
    """Total, ground and coupling capacitance in fF and summed resistance in ohms, per net"""
    names = {}
    nets = {}
    c_scale = 1.0
    r_scale = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                continue
            if section == "map":
                if line.startswith("*D_NET") or line.startswith("*PORTS"):
                    section = None
                elif line.startswith("*"):
                    key, name = line.split(None, 1)
                    names[key] = unescape(name.strip())
                    continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = unescape(names.get(fields[1], fields[1]))
                nets[net] = [float(fields[2]) * c_scale, 0.0, 0.0, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    nets[net][1] += float(fields[2]) * c_scale
                elif len(fields) == 4:
                    nets[net][2] += float(fields[3]) * c_scale
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    nets[net][3] += float(fields[3]) * r_scale
    return nets


def length_bin(length):
    for low, high in zip(LENGTH_BINS, LENGTH_BINS[1:]):
        if low <= length < high:
            return f"{low:g}-{high:g} um" if high != math.inf else f">= {low:g} um"
    return "?"


def ratio(numerator, denominator):
    return numerator / denominator if denominator else float("nan")


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)


def fit_per_layer(nets, lengths, vias, values, layers, cuts, fixed_cut_res=None):
    """Least squares of a net value against its routed length per layer and its vias per cut layer"""
    columns = layers + ([] if fixed_cut_res is not None else cuts)
    matrix = numpy.array([[lengths[net].get(layer, 0.0) for layer in layers]
                          + ([] if fixed_cut_res is not None else [vias[net].get(cut, 0) for cut in cuts])
                          for net in nets])
    target = numpy.array([values[net] for net in nets])
    if fixed_cut_res is not None:
        target = target - numpy.array([sum(vias[net].get(cut, 0) * fixed_cut_res.get(cut, 0.0) for cut in cuts)
                                       for net in nets])
    weights = 1.0 / numpy.sqrt(numpy.maximum(matrix[:, :len(layers)].sum(axis=1), 1.0))
    solution, *_ = numpy.linalg.lstsq(matrix * weights[:, None], target * weights, rcond=None)
    return dict(zip(columns, solution))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--flow", required=True, help="SPEF of the flow's extraction")
    parser.add_argument("--reference", required=True, help="SPEF of the sign-off extraction")
    parser.add_argument("--cut-res", default="V1=17.2,V2=17.2,V3=17.2,V4=11.8,V5=11.8,V6=8.2,V7=8.2",
                        help="via resistance per cut, in ohms, that the resistance fit holds fixed")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net, in um, that the fit takes")
    parser.add_argument("--worst", type=int, default=20, help="nets listed with the largest capacitance error")
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.flow, arguments.reference):
        if not os.path.isfile(path):
            print(f"compare: FAIL, {path} is missing", file=sys.stderr)
            return 1

    # Read both extractions and the routed wires
    progress(f"reading {arguments.def_file}")
    lengths, vias, clocks = read_def_wires(arguments.def_file)
    progress(f"reading {arguments.flow}")
    flow = read_spef(arguments.flow)
    progress(f"reading {arguments.reference}")
    reference = read_spef(arguments.reference)

    common = sorted(set(flow) & set(reference) & set(lengths))
    routed = [net for net in common if sum(lengths[net].values()) > 0.0]
    progress(f"{len(flow)} flow nets, {len(reference)} reference nets, {len(routed)} routed nets in both")
    if not routed:
        print("compare: FAIL, no routed net in both extractions", file=sys.stderr)
        return 1

    # Whole level
    total = [sum(source[net][index] for net in routed) for source in (flow, reference) for index in (0, 1, 2, 3)]
    table("Whole level", ["Figure", "Flow", "Sign-off", "Flow / sign-off"], [
        ["Total capacitance (pF)", f"{total[0] / 1e3:.3f}", f"{total[4] / 1e3:.3f}", f"{ratio(total[0], total[4]):.4f}"],
        ["Ground capacitance (pF)", f"{total[1] / 1e3:.3f}", f"{total[5] / 1e3:.3f}", f"{ratio(total[1], total[5]):.4f}"],
        ["Coupling capacitance (pF)", f"{total[2] / 1e3:.3f}", f"{total[6] / 1e3:.3f}", f"{ratio(total[2], total[6]):.4f}"],
        ["Summed resistance (kohm)", f"{total[3] / 1e3:.1f}", f"{total[7] / 1e3:.1f}", f"{ratio(total[3], total[7]):.4f}"],
    ])

    # By the layer that carries most of a net
    groups = defaultdict(list)
    for net in routed:
        layer = max(lengths[net], key=lengths[net].get)
        share = lengths[net][layer] / sum(lengths[net].values())
        if share >= 0.6:
            groups[layer].append(net)
    rows = []
    for layer in ROUTING_LAYERS:
        if layer not in groups:
            continue
        members = groups[layer]
        length = sum(sum(lengths[net].values()) for net in members)
        c_flow = sum(flow[net][0] for net in members)
        c_reference = sum(reference[net][0] for net in members)
        r_flow = sum(flow[net][3] for net in members)
        r_reference = sum(reference[net][3] for net in members)
        rows.append([layer, len(members), f"{length / len(members):.1f}",
                     f"{c_reference / length:.4f}", f"{ratio(c_flow, c_reference):.4f}",
                     f"{r_reference / length:.2f}", f"{ratio(r_flow, r_reference):.4f}"])
    table("By main layer (nets with 60% or more of their length on it)",
          ["Layer", "Nets", "Mean length (um)", "Sign-off C (fF/um)", "C flow / sign-off",
           "Sign-off R (ohm/um)", "R flow / sign-off"], rows)

    # By use
    rows = []
    for use, members in (("signal", [net for net in routed if net not in clocks]),
                         ("clock", [net for net in routed if net in clocks])):
        if not members:
            continue
        length = sum(sum(lengths[net].values()) for net in members)
        rows.append([use, len(members), f"{length / len(members):.1f}",
                     f"{ratio(sum(flow[net][0] for net in members), sum(reference[net][0] for net in members)):.4f}",
                     f"{ratio(sum(flow[net][3] for net in members), sum(reference[net][3] for net in members)):.4f}"])
    table("By use", ["Use", "Nets", "Mean length (um)", "C flow / sign-off", "R flow / sign-off"], rows)

    # By routed length
    bins = defaultdict(list)
    for net in routed:
        bins[length_bin(sum(lengths[net].values()))].append(net)
    rows = []
    for low, high in zip(LENGTH_BINS, LENGTH_BINS[1:]):
        name = length_bin(low)
        members = bins.get(name, [])
        if not members:
            continue
        c_flow = sum(flow[net][0] for net in members)
        c_reference = sum(reference[net][0] for net in members)
        r_flow = sum(flow[net][3] for net in members)
        r_reference = sum(reference[net][3] for net in members)
        errors = sorted(flow[net][0] / reference[net][0] - 1.0 for net in members if reference[net][0] > 0)
        rows.append([name, len(members), f"{ratio(c_flow, c_reference):.4f}",
                     f"{100 * errors[len(errors) // 20]:+.1f} / {100 * errors[len(errors) // 2]:+.1f} / "
                     f"{100 * errors[len(errors) * 19 // 20]:+.1f}",
                     f"{ratio(r_flow, r_reference):.4f}"])
    table("By routed length", ["Length", "Nets", "C flow / sign-off", "C error 5% / 50% / 95% (%)",
                               "R flow / sign-off"], rows)

    # Fit per-layer values to each extraction
    fitted = [net for net in routed if sum(lengths[net].values()) >= arguments.min_length]
    layers = [layer for layer in ROUTING_LAYERS
              if sum(lengths[net].get(layer, 0.0) for net in fitted) > 1000.0]
    cuts = sorted({cut for net in fitted for cut in vias[net]})
    cut_res = {pair.split("=")[0]: float(pair.split("=")[1]) for pair in arguments.cut_res.split(",") if pair}
    progress(f"fitting {len(fitted)} nets of {arguments.min_length:g} um or more over {' '.join(layers)}")
    fits = {}
    for name, source in (("flow", flow), ("sign-off", reference)):
        fits[name, "c"] = fit_per_layer(fitted, lengths, vias, {net: source[net][0] for net in fitted}, layers, cuts)
        fits[name, "r"] = fit_per_layer(fitted, lengths, vias, {net: source[net][3] for net in fitted}, layers, cuts,
                                        fixed_cut_res=cut_res)
    rows = []
    for layer in layers:
        rows.append([layer, f"{sum(lengths[net].get(layer, 0.0) for net in fitted) / 1e3:.1f}",
                     f"{fits['flow', 'c'][layer]:.4f}", f"{fits['sign-off', 'c'][layer]:.4f}",
                     f"{fits['flow', 'r'][layer]:.2f}", f"{fits['sign-off', 'r'][layer]:.2f}"])
    for cut in cuts:
        rows.append([cut, f"{sum(vias[net].get(cut, 0) for net in fitted)} vias",
                     f"{fits['flow', 'c'][cut]:.4f} /via", f"{fits['sign-off', 'c'][cut]:.4f} /via",
                     f"{cut_res.get(cut, 0.0):.1f} fixed", f"{cut_res.get(cut, 0.0):.1f} fixed"])
    table("Fitted per layer (C in fF/um, R in ohm/um)",
          ["Layer", "Length (mm)", "C flow", "C sign-off", "R flow", "R sign-off"], rows)

    # Nets with the largest capacitance error
    worst = sorted(routed, key=lambda net: abs(flow[net][0] - reference[net][0]), reverse=True)[:arguments.worst]
    rows = [[net, f"{sum(lengths[net].values()):.1f}", f"{flow[net][0]:.3f}", f"{reference[net][0]:.3f}",
             f"{flow[net][3]:.1f}", f"{reference[net][3]:.1f}"] for net in worst]
    table("Largest capacitance differences", ["Net", "Length (um)", "C flow (fF)", "C sign-off (fF)",
                                              "R flow (ohm)", "R sign-off (ohm)"], rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
