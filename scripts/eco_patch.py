#!/usr/bin/env python3
"""Functional patch of one unit for a routed netlist.

Gate and net names differ from one synthesis to the next, register and port
names don't. So the patch is made of cones: for every register of the unit
and every output port that the unit drives, the fan-in cone of the new
synthesis back to registers, ports and macros is put into the routed
netlist. A gate of the cone that the routed netlist already holds under the
same name, with the same function and the same inputs, is used as it
stands. Registers of the unit that both netlists hold keep their cell,
place, clock and scan wiring and take the new D input; new registers
become scan flops in the scan chain of a kept register of the unit. An
output port takes the new cone at the input of the buffer that drives it.
Gates that then drive nothing are swept, the released unit's among them.

Writes the patch (one edit a line, read by the layout's ECO stage), the
patched netlist, the new scan chain list and a summary.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
SWEEPABLE = re.compile(r"^(BUF|HB|INV)")
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


class Fault(Exception):
    pass


def db_name(name):
    """Name as the layout database spells it"""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = []          # (direction, range, name) in order
        self.wires = []          # (range, name) in order
        self.cells = {}          # name -> [master, {pin: net}]
        self.order = []
        self.raw = {}            # cells with bus pins, written as read
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S)
        if not header:
            raise Fault(f"{path}: no module header")
        self.module = header.group(1)
        self.port_order = [word.strip() for word in header.group(2).split(",") if word.strip()]
        body = text[header.end():text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(\[[^\]]*\])?\s*(\S+)$", statement)
                if not match:
                    raise Fault(f"{path}: unread port line: {statement[:80]}")
                self.ports.append((match.group(1), match.group(2) or "", match.group(3)))
                continue
            if words[0] == "wire":
                match = re.match(r"wire\s*(\[[^\]]*\])?\s*(\S+)$", statement)
                if not match:
                    raise Fault(f"{path}: unread wire line: {statement[:80]}")
                self.wires.append((match.group(1) or "", match.group(2)))
                continue
            if words[0] == "assign":
                raise Fault(f"{path}: assign statements are not handled: {statement[:80]}")
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise Fault(f"{path}: unread statement: {statement[:80]}")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)", match.group(3)):
                value = pin.group(2)
                if value.startswith("{"):
                    # A bus of a block's pin, most significant bit first
                    parts = [part.strip() for part in value[1:-1].split(",")]
                    for index, part in enumerate(parts):
                        if part:
                            pins[f"{pin.group(1)}[{len(parts) - 1 - index}]"] = part
                    self.raw[match.group(2)] = match.group(3)
                elif value:
                    pins[pin.group(1)] = value
            self.cells[match.group(2)] = [match.group(1), pins]
            self.order.append(match.group(2))

    @staticmethod
    def statements(body):
        """Split on semicolons outside escaped names"""
        statement = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                statement.append(body[index:end] + " ")
                index = end
                continue
            if char == ";":
                yield " ".join("".join(statement).split())
                statement = []
            else:
                statement.append(char)
            index += 1

    def port_bits(self):
        bits = {}
        for direction, width, name in self.ports:
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    bits[f"{name}[{bit}]"] = direction
            else:
                bits[name] = direction
        return bits

    def connectivity(self):
        drivers = {}
        loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        for bit, direction in self.port_bits().items():
            if direction == "input":
                drivers[bit] = ("<port>", bit)
            else:
                loads[bit].append(("<port>", bit))
        return drivers, loads

    def write(self, path, header):
        with open(path, "w") as file:
            file.write(header)
            file.write(f"module {self.module} ({', '.join(self.port_order)});\n")
            for direction, width, name in self.ports:
                file.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
            declared = {name for _, _, name in self.ports}
            for width, name in self.wires:
                file.write(f"  wire {width + ' ' if width else ''}{name}{' ' if name.startswith(chr(92)) else ''};\n")
                declared.add(name)
            for name in self.order:
                master, pins = self.cells[name]
                for net in pins.values():
                    if net.startswith("1'b"):
                        continue
                    base = net.split("[")[0] if not net.startswith("\\") else net
                    if base not in declared:
                        file.write(f"  wire {net}{' ' if net.startswith(chr(92)) else ''};\n")
                        declared.add(base)
            for name in self.order:
                master, pins = self.cells[name]
                if name in self.raw:
                    file.write(f"  {master} {name}{' ' if name.startswith(chr(92)) else ''} ({self.raw[name]});\n")
                    continue
                text = ", ".join(f".{pin}({net}{' ' if net.startswith(chr(92)) else ''})" for pin, net in pins.items())
                file.write(f"  {master} {name}{' ' if name.startswith(chr(92)) else ''} ({text});\n")
            file.write("endmodule\n")


def function(master):
    """Cell function without drive strength and flavour: INVx2_ASAP7_75t_L is INV"""
    return re.sub(r"(x\d+[a-z0-9]*|xp\d+[a-z0-9]*)?_ASAP7_75t_[RLS]$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--unit", required=True, help="instance path of the changed unit, such as u_apb")
    parser.add_argument("--outputs", required=True, help="output ports that the unit drives, as patterns")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--routed", required=True, help="netlist of the released routed top")
    parser.add_argument("--chains", required=True, help="scan chains of the released top")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True, help="patched netlist to write")
    parser.add_argument("--new-chains", required=True)
    parser.add_argument("--swap", action="store_true",
                        help="swap the first two input connections of the first new gate, for a bad patch")
    arguments = parser.parse_args()

    try:
        new = Netlist(arguments.new)
        routed = Netlist(arguments.routed)
    except (Fault, OSError, ValueError) as error:
        print(f"FAIL eco_patch: {error}")
        return 1

    prefix = "\\" + arguments.unit + "."
    unit_tag = arguments.unit.replace(".", "_")

    def in_unit(name):
        return name.startswith(prefix)

    def is_flop(netlist, name):
        return bool(FLOP.match(netlist.cells[name][0]))

    new_drivers, new_loads = new.connectivity()
    routed_drivers, routed_loads = routed.connectivity()
    routed_drivers_before = dict(routed_drivers)

    unit_flops = sorted(name for name in new.cells if in_unit(name) and is_flop(new, name))
    kept_flops = [name for name in unit_flops if name in routed.cells]
    added_flops = [name for name in unit_flops if name not in routed.cells]
    dropped = [name for name in routed.cells if in_unit(name) and is_flop(routed, name) and name not in new.cells]
    if dropped:
        print(f"FAIL eco_patch: registers of the released unit that the new RTL lacks: {dropped[:4]}")
        return 1
    patterns = [re.compile(fnmatch.translate(word)) for word in arguments.outputs.split()]
    port_bits = [bit for bit, direction in new.port_bits().items()
                 if direction == "output" and any(pattern.match(bit) for pattern in patterns)]
    if not port_bits:
        print(f"FAIL eco_patch: no output port matches {arguments.outputs}")
        return 1

    # Gates of the routed netlist by function and inputs, outside the unit,
    # for the cones to use where they can
    existing = {}
    for name, (master, pins) in routed.cells.items():
        if in_unit(name) or FLOP.match(master) or name in routed.raw:
            continue
        inputs = tuple(sorted((pin, net) for pin, net in pins.items() if pin not in OUTPUT_PINS))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                existing.setdefault((function(master), pin, inputs), (name, net))

    edits = []
    added = []
    reused = set()
    mapping = {}
    swapped = []

    def fresh(net):
        bare = net[1:] if net.startswith("\\") else net
        return "\\eco_" + unit_tag + "." + bare.replace("[", "_").replace("]", "_")

    def routed_net_of(cell, pin, net):
        """Routed net on a pin, given one if the released top left it open"""
        routed_net = routed.cells[cell][1].get(pin)
        if routed_net is None:
            routed_net = fresh(net)
            edits.append(("connect", cell, pin, routed_net))
            routed.cells[cell][1][pin] = routed_net
        return routed_net

    def build(net, depth=0):
        """Routed net that carries the new netlist's net"""
        if net in mapping:
            return mapping[net]
        if depth > 400:
            raise Fault(f"cone deeper than 400 gates at {net}")
        driver = new_drivers.get(net)
        if driver is None:
            # a macro or bank output: the same pin of the same instance
            for cell, pin in new_loads.get(net, []):
                pass
            for cell, (master, pins) in new.cells.items():
                pass
            raise Fault(f"new net {net} has no known driver")
        cell, pin = driver
        if cell == "<port>":
            # Behind the port's input buffer, which the layout keeps on every port
            mapping[net] = pin
            for load, load_pin in routed_loads.get(pin, []):
                if load != "<port>" and function(routed.cells[load][0]) == "BUF" and load not in new.cells:
                    mapping[net] = routed.cells[load][1]["Y"]
                    break
            return mapping[net]
        master, pins = new.cells[cell]
        if is_flop(new, cell) or cell not in new.cells:
            if cell not in routed.cells:
                if cell in added_flops:
                    mapping[net] = fresh(net)
                    return mapping[net]
                raise Fault(f"register {cell} is not in the routed netlist")
            mapping[net] = routed_net_of(cell, pin, net)
            return mapping[net]
        inputs = {name: build(value, depth + 1) for name, value in pins.items() if name not in OUTPUT_PINS}
        key = (function(master), pin, tuple(sorted(inputs.items())))
        if key in existing:
            reused.add(existing[key][0])
            mapping[net] = existing[key][1]
            return mapping[net]
        name = prefix + "eco." + cell.lstrip("\\").replace(".", "_")
        if name in routed.cells:
            raise Fault(f"new gate name {name} is taken")
        output = fresh(net)
        connections = dict(inputs)
        if arguments.swap and not swapped:
            # Pins of two groups, such as A1 and B of AO21, so that the function changes
            first = sorted(pin for pin in connections if pin.startswith("A"))
            second = sorted(pin for pin in connections if pin.startswith("B"))
            if first and second and connections[first[0]] != connections[second[0]]:
                one, two = first[0], second[0]
                connections[one], connections[two] = connections[two], connections[one]
                swapped.append(f"{name} ({master}) {one} and {two}")
        for out_pin, value in pins.items():
            if out_pin in OUTPUT_PINS:
                connections[out_pin] = fresh(value)
                mapping[value] = fresh(value)
        edits.append(("add_cell", name, master))
        for key, value in connections.items():
            edits.append(("connect", name, key, value))
        routed.cells[name] = [master, connections]
        routed.order.append(name)
        added.append(name)
        return mapping[net]

    try:
        sys.setrecursionlimit(10000)
        targets = []
        for flop in unit_flops:
            targets.append((flop, "D", build(new.cells[flop][1]["D"])))
        for bit in port_bits:
            source = None
            for cell, (master, pins) in new.cells.items():
                if pins.get("Y") == bit:
                    source = pins.get("A") if function(master) == "BUF" else bit
                    if function(master) != "BUF":
                        source = None
                        net = build(bit)
                    else:
                        net = build(source)
                    break
            else:
                net = build(bit)
            targets.append(("<port>", bit, net))
    except Fault as error:
        print(f"FAIL eco_patch: {error}")
        return 1

    # Kept registers take their new D input
    for cell, pin, net in targets:
        if cell == "<port>" or cell not in routed.cells:
            continue
        if routed.cells[cell][1].get("D") != net:
            edits.append(("connect", cell, "D", net))
            routed.cells[cell][1]["D"] = net

    # New registers as scan flops, in the chain of a kept register of the unit
    chains = open(arguments.chains).read().splitlines()
    anchor = None
    for index, line in enumerate(chains):
        if line.startswith("  ") and ("\\" + line.strip().replace("\\[", "[").replace("\\]", "]")) in kept_flops:
            anchor = index
            break
    if added_flops and anchor is None:
        print("FAIL eco_patch: no kept register of the unit in any scan chain")
        return 1
    if added_flops:
        anchor_name = "\\" + chains[anchor].strip().replace("\\[", "[").replace("\\]", "]")
        anchor_pins = routed.cells[anchor_name][1]
        scan_in = anchor_pins["SI"]
        for name in added_flops:
            pins = new.cells[name][1]
            connections = {"CLK": anchor_pins["CLK"], "D": mapping[pins["D"]], "SE": anchor_pins["SE"],
                           "SI": scan_in, "QN": fresh(pins["QN"])}
            edits.append(("add_cell", name, SCAN_FLOP))
            for pin, net in connections.items():
                edits.append(("connect", name, pin, net))
            routed.cells[name] = [SCAN_FLOP, connections]
            routed.order.append(name)
            scan_in = connections["QN"]
        edits.append(("connect", anchor_name, "SI", scan_in))
        anchor_pins["SI"] = scan_in
        header = max(index for index in range(anchor) if chains[index].startswith("chain "))
        words = chains[header].split()
        words[3] = str(int(words[3]) + len(added_flops))
        chains[header] = " ".join(words)
        chains[anchor:anchor] = ["  " + db_name(name) for name in added_flops]
    with open(arguments.new_chains, "w") as file:
        file.write("\n".join(chains) + "\n")

    # Output ports: the new cone drives the buffer in front of the port, or
    # the port itself where no buffer stands there
    for cell, bit, net in targets:
        if cell != "<port>":
            continue
        driver = routed_drivers.get(bit)
        if driver is None:
            print(f"FAIL eco_patch: port {bit} has no driver in the routed netlist")
            return 1
        name = driver[0]
        master, pins = routed.cells[name]
        if function(master) == "BUF" and name not in new.cells:
            if pins["A"] != net:
                edits.append(("connect", name, "A", net))
                pins["A"] = net
        elif pins.get(driver[1]) != net:
            print(f"FAIL eco_patch: port {bit} is driven by {name}, not by a buffer")
            return 1

    # Sweep gates that drive nothing, the released unit's among them
    swept = []
    live_before = {name for name, (master, pins) in routed.cells.items()
                   if any(routed_loads.get(net) for pin, net in pins.items() if pin in OUTPUT_PINS)}
    while True:
        drivers, loads = routed.connectivity()
        dead = []
        for name, (master, pins) in routed.cells.items():
            if name not in live_before or is_flop(routed, name) or name in added or master.startswith(("fis_", "fake", "TAP", "FILL", "DECAP")):
                continue
            outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
            if not outputs or any("clk" in net.lower() for net in pins.values()):
                continue
            if all(not loads.get(net) for net in outputs):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            edits.append(("remove_cell", name))
            del routed.cells[name]
            swept.append(name)
        routed.order = [name for name in routed.order if name in routed.cells]

    # Every net has one driver, and no net that the released netlist drove
    # is left without one
    drivers, loads = routed.connectivity()
    count = defaultdict(int)
    for name, (master, pins) in routed.cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                count[net] += 1
    multiple = [net for net, number in count.items() if number > 1]
    undriven = sorted(net for net in loads if net not in drivers and
                      (net in routed_drivers_before or net.startswith("\\eco_")))
    if multiple or undriven:
        print(f"FAIL eco_patch: {len(multiple)} nets with several drivers {multiple[:3]}, "
              f"{len(undriven)} read and undriven {undriven[:3]}")
        return 1

    used = {net for name in routed.cells for net in routed.cells[name][1].values()}
    with open(arguments.patch, "w") as file:
        file.write(f"# Functional patch of {arguments.unit}, written by scripts/eco_patch.py\n")
        file.write(f"# new {arguments.new}\n# routed {arguments.routed}\n")
        for line in swapped:
            file.write(f"# bad patch: {line} swapped\n")
        for net in sorted({edit[3] for edit in edits if edit[0] == "connect" and edit[3].startswith("\\eco_")}):
            if net in used:
                file.write(f"add_net {db_name(net)}\n")
        for edit in edits:
            if edit[0] == "connect":
                if edit[1] in routed.cells:
                    file.write(f"connect {db_name(edit[1])} {edit[2]} {db_name(edit[3])}\n")
            elif edit[0] == "add_cell":
                if edit[1] in routed.cells:
                    file.write(f"add_cell {db_name(edit[1])} {edit[2]}\n")
            else:
                file.write(f"remove_cell {db_name(edit[1])}\n")

    routed.wires = [(width, name) for width, name in routed.wires if name in used]
    routed.write(arguments.netlist, f"// Patched netlist of {routed.module}, written by scripts/eco_patch.py\n")

    removed_unit = [name for name in swept if in_unit(name)]
    print(f"eco_patch: {arguments.unit}: {len(added)} gates added ({len(reused)} gates of the cones reused), "
          f"{len(added_flops)} registers added, {len(kept_flops)} kept; {len(swept)} gates swept, "
          f"{len(removed_unit)} of them the unit's")
    for line in swapped:
        print(f"eco_patch: bad patch, {line} swapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
