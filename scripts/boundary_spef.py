#!/usr/bin/env python3
"""Parasitics of the nets that cross a hardened block's edge"""

import argparse
import sys
from collections import defaultdict



class Fault(Exception):
    pass


class Net:
    def __init__(self, key, name):
        self.key = key
        self.name = name
        self.conns = []
        self.caps = []
        self.ress = []


def read_spef(path):
    """Header lines, name map and nets of a SPEF with its names written out"""
    header = []
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*D_NET":
                net = Net(words[1], names.get(words[1], words[1]))
                section = None
            elif key == "*END":
                nets[net.name] = net
                net = None
            elif key in ("*CONN", "*CAP", "*RES", "*NAME_MAP", "*PORTS"):
                section = key
            elif net is not None:
                {"*CONN": net.conns, "*CAP": net.caps, "*RES": net.ress}[section].append(words)
            elif section == "*NAME_MAP":
                names[key] = words[1]
            elif section is None and not nets:
                if key == "*PROGRAM":
                    line = '*PROGRAM "boundary_spef.py"'
                elif key == "*VERSION":
                    line = '*VERSION ""'
                header.append(line.rstrip("\n"))
    return header, names, nets


def node_kind(token, net):
    """internal, pin or port, and the token's parts"""
    owner, _, suffix = token.rpartition(":")
    if not owner:
        return "port", token, ""
    if owner in (net.key, net.name):
        return "internal", owner, suffix
    return "pin", owner, suffix


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="SPEF of the level that places the blocks")
    parser.add_argument("--block", required=True, help="SPEF of the block")
    parser.add_argument("--master", required=True, help="the block's cell name")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"boundary_spef: reading {arguments.top}", flush=True)
    header, top_names, top_nets = read_spef(arguments.top)
    print(f"boundary_spef: reading {arguments.block}", flush=True)
    _, block_names, block_nets = read_spef(arguments.block)

    # The block's net behind each of its ports
    port_nets = defaultdict(list)
    for net in block_nets.values():
        for words in net.conns:
            if words[0] == "*P":
                port_nets[words[1]].append(net)

    lines = list(header)
    joined = 0
    for net in sorted(top_nets.values(), key=lambda net: net.name):
        sides = [words for words in net.conns if words[0] == "*I" and arguments.master in words]
        if not sides:
            continue

        # The joined net keeps the top's name, since the timer looks up the
        # parasitics of the highest net that a driver reaches
        blocks = []
        name = net.name
        for words in sides:
            owner, _, port = words[1].rpartition(":")
            instance = top_names.get(owner, owner)
            if len(port_nets.get(port, [])) != 1:
                raise Fault(f"{len(port_nets.get(port, []))} nets on the block's port {port}")
            blocks.append((words[1], instance, port, port_nets[port][0]))

        nodes = {}
        count = 0

        def node(token, side, instance=None):
            nonlocal count
            key = (instance, token)
            if key in nodes:
                return nodes[key]
            kind, owner, suffix = node_kind(token, side)
            names = top_names if instance is None else block_names
            if kind == "pin":
                owner = names.get(owner, owner)
                return f"{instance}/{owner}:{suffix}" if instance else f"{owner}:{suffix}"
            if kind == "port" and instance is None:
                return names.get(token, token)
            count += 1
            nodes[key] = f"{name}:{count}"
            return nodes[key]

        # The top's pin of each instance and the block's port are one node
        for top_pin, instance, port, inner in blocks:
            count += 1
            nodes[(None, top_pin)] = nodes[(instance, port)] = f"{name}:{count}"

        conns, caps, ress = [], [], []
        for words in net.conns:
            if words not in sides:
                conns.append(" ".join([words[0], node(words[1], net)] + words[2:]))
        for words in net.caps:
            caps.append((node(words[1], net), words[-1]))
        for words in net.ress:
            ress.append((node(words[1], net), node(words[2], net), words[3]))
        for _, instance, port, inner in blocks:
            for words in inner.conns:
                if words[0] == "*I":
                    conns.append(" ".join([words[0], node(words[1], inner, instance)] + words[2:]))
            for words in inner.caps:
                caps.append((node(words[1], inner, instance), words[-1]))
            for words in inner.ress:
                ress.append((node(words[1], inner, instance), node(words[2], inner, instance), words[3]))

        # Coupling to other nets stays as capacitance to ground, as the timer reads it
        lines.append(f"*D_NET {name} {sum(float(value) for _, value in caps):g}")
        lines.append("*CONN")
        lines.extend(conns)
        lines.append("*CAP")
        lines.extend(f"{index} {token} {value}" for index, (token, value) in enumerate(caps, 1))
        lines.append("*RES")
        lines.extend(f"{index} {a} {b} {value}" for index, (a, b, value) in enumerate(ress, 1))
        lines.append("*END")
        lines.append("")
        joined += 1

    if not joined:
        raise Fault(f"no net of {arguments.top} reaches a {arguments.master}")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"boundary_spef: {joined} nets joined across the edges of {arguments.master} in {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Fault, OSError, KeyError, ValueError) as error:
        print(f"FAIL boundary_spef: {error}")
        sys.exit(1)
