#!/usr/bin/env python3
"""Outline and timing views against the designed pin order"""

import argparse
import re
import sys


def read_pins(path):
    pins = {}
    with open(path) as order:
        for line in order:
            if line.startswith("#") or not line.strip():
                continue
            edge, index, name, layer, x, y, width, height = line.split()
            pins[name] = (layer, float(x), float(y), float(width), float(height))
    return pins


def read_lef(path, macro):
    pins = {}
    obstructions = {}
    size = None
    section = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section = ("pin", words[1])
                pins[words[1]] = {"use": None, "shapes": []}
            elif words[0] == "OBS":
                section = ("obs", None)
            elif words[0] == "END" and section and len(words) > 1 and words[1] == section[1]:
                section = None
            elif words[0] == "USE" and section and section[0] == "pin":
                pins[section[1]]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and section:
                rect = tuple(float(value) for value in words[1:5])
                if section[0] == "pin":
                    pins[section[1]]["shapes"].append((layer, rect))
                else:
                    obstructions.setdefault(layer, []).append(rect)
    return size, pins, obstructions


def read_liberty_pins(path):
    with open(path) as liberty:
        text = liberty.read()
    library = re.search(r'^library \((\S+)\)', text, re.M)
    return (library.group(1) if library else None), set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--metal", type=int, required=True, help="highest metal layer that the level uses")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--liberty", nargs="+", default=[], help="CORNER=FILE")
    args = parser.parse_args()

    failures = []
    designed = read_pins(args.pins)
    size, pins, obstructions = read_lef(args.lef, args.level)
    print(f"views check: {args.level} LEF {args.lef}, {len(pins)} pins")

    # Hold each signal pin of the LEF to its designed place
    for name, place in sorted(designed.items()):
        if name not in pins:
            failures.append(f"LEF has no pin {name}")
            continue
        shapes = pins[name]["shapes"]
        layer, x, y, width, height = place
        if len(shapes) != 1:
            failures.append(f"LEF pin {name} has {len(shapes)} shapes")
            continue
        shape_layer, (x1, y1, x2, y2) = shapes[0]
        found = (shape_layer, (x1 + x2) / 2, (y1 + y2) / 2, x2 - x1, y2 - y1)
        if shape_layer != layer or any(abs(a - b) > 0.0005 for a, b in zip(found[1:], place[1:])):
            failures.append(f"LEF pin {name} at {found}, designed at {place}")

    # Find the supply pins on their layer, and no other pin
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            failures.append(f"LEF has no {use} pin {name}")
        elif {layer for layer, rect in pin["shapes"]} != {args.supply_layer}:
            failures.append(f"LEF supply pin {name} lies on {sorted({layer for layer, rect in pin['shapes']})}")
    extra = set(pins) - set(designed) - {"VDD", "VSS"}
    if extra:
        failures.append(f"LEF has pins outside the designed order: {sorted(extra)[:5]}")

    # Find a blockage over the whole outline on every metal layer up to the highest
    for metal in range(1, args.metal + 1):
        layer = f"M{metal}"
        whole = [rect for rect in obstructions.get(layer, [])
                 if rect[0] <= 0 and rect[1] <= 0 and size and rect[2] >= size[0] and rect[3] >= size[1]]
        if not whole:
            failures.append(f"LEF blocks no whole outline on {layer}")
    higher = [layer for layer in obstructions if re.fullmatch(r"M(\d+)", layer) and int(layer[1:]) > args.metal]
    if higher:
        failures.append(f"LEF blocks layers above M{args.metal}: {higher}")

    # Hold each Liberty view to the signal pins and its corner's name
    for item in args.liberty:
        corner, path = item.split("=", 1)
        library, names = read_liberty_pins(path)
        print(f"views check: {args.level} Liberty {path}, library {library}, {len(names)} pins")
        if library != f"{args.level}_{corner}":
            failures.append(f"{path} names its library {library}")
        if names != set(designed):
            missing = sorted(set(designed) - names)[:5]
            extra = sorted(names - set(designed))[:5]
            failures.append(f"{path} pins differ from the designed order: missing {missing}, extra {extra}")

    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        print(f"views check: {args.level} FAIL, {len(failures)} faults")
        return 1
    print(f"views check: {args.level} PASS, LEF and {len(args.liberty)} Liberty views hold the {len(designed)} designed pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
