#!/usr/bin/env python3
# Flat parasitics of the top and its blocks

import argparse
import re
import sys

UNIT_KEYWORDS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


def fail(text):
    print(f"join-spef: {text}")
    print("join-spef: FAIL")
    sys.exit(1)


class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.pins = set()
        self.capacitances = []
        self.resistances = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.ports = []
        self.nets = []
        self.name_map = {}


def tokens_of(line):
    # Split a line on blanks, keeping escaped blanks inside names
    return re.findall(r"(?:\\.|[^\s\\])+", line)


def read_spef(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    print(f"join-spef: reading {path}")
    spef = Spef(path)
    section = "header"
    net = None
    for raw in handle:
        line = raw.strip()
        if not line or line.startswith("//"):
            continue
        words = line.split() if "\\ " not in line else tokens_of(line)
        keyword = words[0]
        if keyword == "*NAME_MAP":
            section = "map"
            continue
        if keyword == "*PORTS":
            section = "ports"
            continue
        if keyword == "*D_NET":
            section = "net"
            net = Net(expand(spef, words[1]))
            continue
        if keyword in ("*CONN", "*CAP", "*RES"):
            section = keyword
            continue
        if keyword == "*END":
            spef.nets.append(net)
            net = None
            section = "between"
            continue
        if section == "header":
            spef.header.append(line)
            if keyword in UNIT_KEYWORDS:
                spef.units[keyword] = " ".join(words[1:])
        elif section == "map":
            spef.name_map[keyword] = words[1]
        elif section == "ports":
            spef.ports.append((expand(spef, words[0]), words[1]))
        elif section == "*CONN":
            net.connections.append((keyword, expand_node(spef, words[1]), words[2]))
            net.pins.add(net.connections[-1][1])
        elif section == "*CAP":
            if len(words) == 3:
                net.capacitances.append((expand_node(spef, words[1]), words[2]))
            elif len(words) == 4:
                # Ground each coupling capacitance at this net's node, as a timer does by default
                # The extractor writes a pair with the lower net first in both nets' sections, so this net's node may come second.
                first, second = expand_node(spef, words[1]), expand_node(spef, words[2])
                if owns(net, first):
                    net.capacitances.append((first, words[3]))
                elif owns(net, second):
                    net.capacitances.append((second, words[3]))
                else:
                    fail(f"{path}: coupling capacitance '{line}' has no node of net {net.name}")
            else:
                fail(f"{path}: cannot read capacitance '{line}'")
        elif section == "*RES":
            if len(words) != 4:
                fail(f"{path}: cannot read resistance '{line}'")
            net.resistances.append((expand_node(spef, words[1]), expand_node(spef, words[2]), words[3]))
    handle.close()
    if net is not None:
        fail(f"{path}: the last net has no *END")
    if not spef.nets:
        fail(f"{path}: no net")
    return spef


def owns(net, node):
    # Tell whether a node is one of the net's pins or inner nodes
    head, separator, _ = split_node(node)
    return node in net.pins or (separator and head == net.name)


def expand(spef, name):
    return spef.name_map.get(name, name)


def expand_node(spef, node):
    # Expand a mapped name in front of the delimiter, such as *12:3 or *40:A
    head, separator, tail = split_node(node)
    return expand(spef, head) + separator + tail


def split_node(node):
    # Split at the last unescaped delimiter
    index = len(node) - 1
    while index >= 0:
        if node[index] == ":" and (index == 0 or node[index - 1] != "\\"):
            return node[:index], ":", node[index + 1:]
        index -= 1
    return node, "", ""


class Renamer:
    """Names of a block's nodes in the flat file."""

    def __init__(self, instance, net, target=None, offset=0):
        self.instance = instance
        self.net = net
        self.target = target
        self.offset = offset

    def node(self, node):
        head, separator, tail = split_node(node)
        if not separator:
            # A port of the block becomes the block instance's pin
            return f"{self.instance}:{head}"
        if head == self.net:
            if self.target is not None:
                return f"{self.target}:{self.offset + int(tail)}"
            return f"{self.instance}/{head}:{tail}"
        return f"{self.instance}/{head}:{tail}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="INSTANCE=FILE")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Read the top and each block instance's file, each file once
    top = read_spef(arguments.top)
    blocks = {}
    files = {}
    for entry in arguments.block:
        instance, separator, path = entry.partition("=")
        if not separator:
            fail(f"block '{entry}' is not INSTANCE=FILE")
        if path not in files:
            files[path] = read_spef(path)
        blocks[instance] = files[path]
    if not blocks:
        fail("no block given")
    for instance, spef in blocks.items():
        for keyword in UNIT_KEYWORDS:
            if spef.units.get(keyword) != top.units.get(keyword):
                fail(f"{spef.path} has {keyword} {spef.units.get(keyword)}, the top {top.units.get(keyword)}")

    # Index each block's nets by the port they reach
    port_nets = {}
    for instance, spef in blocks.items():
        for net in spef.nets:
            for kind, node, _ in net.connections:
                if kind == "*P":
                    port_nets[(instance, node)] = net

    # Join each top net with the block nets behind the block pins it reaches
    joined = set()
    flat_nets = []
    for net in top.nets:
        connections = list(net.connections)
        capacitances = list(net.capacitances)
        resistances = list(net.resistances)
        piece = 0
        for kind, node, _ in net.connections:
            instance, separator, port = split_node(node)
            if kind != "*I" or instance not in blocks:
                continue
            block_net = port_nets.get((instance, port))
            if block_net is None:
                continue
            piece += 1
            renamer = Renamer(instance, block_net.name, net.name, 1000000 * piece)
            for block_kind, block_node, direction in block_net.connections:
                if block_kind == "*I":
                    connections.append(("*I", renamer.node(block_node), direction))
            capacitances += [(renamer.node(node_name), value) for node_name, value in block_net.capacitances]
            resistances += [(renamer.node(first), renamer.node(second), value) for first, second, value in block_net.resistances]
            joined.add((instance, block_net.name))
        flat_nets.append((net.name, connections, capacitances, resistances))

    # Check that every block instance meets the top
    for instance in blocks:
        if not any(joined_instance == instance for joined_instance, _ in joined):
            fail(f"no top net reaches a pin of {instance}")

    # Add every other block net under its instance
    for instance, spef in blocks.items():
        for net in spef.nets:
            if (instance, net.name) in joined:
                continue
            renamer = Renamer(instance, net.name)
            connections = []
            for kind, node, direction in net.connections:
                if kind == "*P":
                    connections.append(("*I", f"{instance}:{node}", direction))
                else:
                    connections.append((kind, renamer.node(node), direction))
            capacitances = [(renamer.node(node), value) for node, value in net.capacitances]
            resistances = [(renamer.node(first), renamer.node(second), value) for first, second, value in net.resistances]
            flat_nets.append((f"{instance}/{net.name}", connections, capacitances, resistances))

    # Write the flat file with every name in full
    with open(arguments.output, "w") as handle:
        for line in top.header:
            handle.write(line + "\n")
        handle.write("\n*PORTS\n")
        for name, direction in top.ports:
            handle.write(f"{name} {direction}\n")
        for name, connections, capacitances, resistances in flat_nets:
            total = sum(float(value) for _, value in capacitances)
            handle.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
            for kind, node, direction in connections:
                handle.write(f"{kind} {node} {direction}\n")
            handle.write("*CAP\n")
            for index, (node, value) in enumerate(capacitances, 1):
                handle.write(f"{index} {node} {value}\n")
            handle.write("*RES\n")
            for index, (first, second, value) in enumerate(resistances, 1):
                handle.write(f"{index} {first} {second} {value}\n")
            handle.write("*END\n")
    print(f"join-spef: {len(top.nets)} top nets, {len(joined)} of the blocks' nets joined to them, "
          f"{len(flat_nets)} nets written to {arguments.output}")
    print("join-spef: PASS")


main()
