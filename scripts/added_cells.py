#!/usr/bin/env python3
"""Cells that the layout flow added to a level after synthesis, by cause."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s?|[^()\s]+)\s*\)")

# Name prefixes of the cells that the flow's steps insert
CAUSES = [
    ("hold", "hold repair"),
    ("rebuffer", "setup repair, buffers"),
    ("remap", "setup repair, rebuilt logic"),
    ("split", "setup repair, split loads"),
    ("long_split", "design repair, long wires"),
    ("load_slew", "design repair, slew and load"),
    ("max_length", "design repair, long wires"),
    ("wire", "design repair, long wires"),
    ("input", "port buffers"),
    ("port_rebuffer", "port buffers"),
    ("output", "port buffers"),
    ("clkbuf", "clock tree"),
    ("clkload", "clock tree"),
    ("memory_clkbuf", "clock tree, memory branches"),
    ("macro_clk", "clock tree, macro branches"),
    ("register_clkbuf", "clock tree"),
    ("bank_clkdelay", "clock tree, bank alignment"),
    ("scan_end", "scan chain ends"),
    ("TAP", "tap cells"),
]


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    module = text.find("module ")
    if module < 0:
        sys.exit(f"FAIL added cells: no module in {path}")
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net.strip()
        instances[name.strip()] = (master, pins)
    if not instances:
        sys.exit(f"FAIL added cells: no instance read from {path}")
    return instances


def cause_of(name, master):
    base = name.lstrip("\\").split("/")[-1]
    if master.startswith("TAPCELL"):
        return "tap cells"
    if master.startswith("TIE"):
        return "tie cells"
    for prefix, cause in CAUSES:
        if base.startswith(prefix):
            return cause
    return "other"


def output_pin(master):
    if master.startswith(("BUF", "INV", "HB")):
        return "Y"
    return None


def hold_endpoints(instances, hold_names, stop_masters):
    """Class of the loads at the end of each chain of hold buffers."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "H", "L", "GCLK"):
                loads[net].append((name, master, pin))
    classes = collections.Counter()
    for name in hold_names:
        master, pins = instances[name]
        frontier = [pins.get("Y")]
        ends = set()
        seen = set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, load_master, pin in loads.get(net, []):
                if load in hold_names:
                    frontier.append(instances[load][1].get("Y"))
                elif load_master in stop_masters:
                    ends.add("bank input")
                elif load_master.startswith("fakeregfile"):
                    ends.add("memory input")
                elif load_master.startswith(("SDF", "DFF")) and pin == "SI":
                    ends.add("scan input (SI)")
                elif load_master.startswith(("SDF", "DFF")):
                    ends.add(f"register {pin}")
                else:
                    ends.add("logic")
        if not ends:
            ends.add("output port")
        classes[" and ".join(sorted(ends))] += 1
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="final netlist")
    parser.add_argument("--block", action="append", default=[], help="hardened block master")
    args = parser.parse_args()

    synthesized = read_netlist(args.synth)
    final = read_netlist(args.final)
    print(f"added cells: {len(synthesized)} instances after synthesis, {len(final)} in the final netlist")

    added = {name: master for name, (master, _) in final.items() if name not in synthesized}
    removed = [name for name in synthesized if name not in final]
    by_cause = collections.Counter(cause_of(name, master) for name, master in added.items())
    width = max(len(cause) for cause in by_cause)
    for cause, count in by_cause.most_common():
        print(f"  {cause:<{width}}  {count:>6}")
    print(f"  {'added in all':<{width}}  {len(added):>6}")
    print(f"  {'synthesized cells removed':<{width}}  {len(removed):>6}")

    holds = {name for name, master in added.items() if cause_of(name, master) == "hold repair"}
    if holds:
        print("hold buffers by the loads they serve:")
        for cls, count in hold_endpoints(final, holds, set(args.block)).most_common():
            print(f"  {cls:<{width}}  {count:>6}")


if __name__ == "__main__":
    main()
