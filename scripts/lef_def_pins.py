#!/usr/bin/env python3
"""Abstract against routed layout"""

import argparse
import re
import sys
from pathlib import Path

# DEF orientation of a placed pin as a map of its shape's corners
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
METAL = re.compile(r"^M(\d+)$")


class Fault(Exception):
    pass


def metal_index(layer):
    match = METAL.match(layer)
    return int(match.group(1)) if match else None


def read_lef(path, units):
    """Macro name, size and pins {name: (use, {(layer, rect)})}, obstructions {layer: [rect]}"""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise Fault(f"no MACRO in {path}")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Fault(f"MACRO {name} has no SIZE")
    width, height = (round(float(value) * units) for value in size.groups())

    def shapes(block):
        found = []
        layer = None
        for words in (line.split() for line in block.splitlines()):
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6 or words[-1] != ";":
                    raise Fault(f"unreadable line in {name}: {' '.join(words)}")
                found.append((layer, tuple(round(float(value) * units) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["PATH"], ["VIA"]):
                raise Fault(f"{words[0]} shapes are not read: {' '.join(words)}")
        return found

    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        pins[pin] = (use.group(1) if use else "SIGNAL", set(shapes(pin_body)))

    obstructions = {}
    for block in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
        for layer, rect in shapes(block):
            obstructions.setdefault(layer, []).append(rect)
    return name, (width, height), pins, obstructions


def read_def(path):
    """Design, units, die and pins {name: (use, {(layer, rect)})} in absolute coordinates"""
    header = {}
    statements = []
    current = []
    inside = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                    header[words[0]] = words
                elif words[0] == "PINS":
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            current.extend(words)
            if words[-1] == ";":
                statements.append(current)
                current = []
    if not inside:
        raise Fault(f"no PINS section in {path}")
    if len(statements) != declared:
        raise Fault(f"PINS declares {declared} pins but lists {len(statements)}")
    units = int(header["UNITS"][3])
    die = [int(word) for word in header["DIEAREA"] if word.lstrip("-").isdigit()]

    pins = {}
    for words in statements:
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        # Shapes collect until each port's placement, which moves them all
        found = set()
        waiting = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 12] if value.lstrip("-").isdigit()][:4]
                if len(numbers) != 4:
                    raise Fault(f"{name}: unreadable shape on {words[index + 1]}")
                waiting.append((words[index + 1], numbers))
            elif word in ("POLYGON", "VIA"):
                raise Fault(f"{name}: {word} shapes are not read")
            elif word in ("PLACED", "FIXED", "COVER"):
                origin_x, origin_y = int(words[index + 2]), int(words[index + 3])
                turn = ORIENTATIONS[words[index + 5]]
                for layer, (x0, y0, x1, y1) in waiting:
                    corners = [turn(x, y) for x, y in ((x0, y0), (x1, y1))]
                    found.add((layer, (origin_x + min(x for x, _ in corners), origin_y + min(y for _, y in corners),
                                       origin_x + max(x for x, _ in corners), origin_y + max(y for _, y in corners))))
                waiting = []
            index += 1
        if waiting:
            raise Fault(f"{name}: {len(waiting)} shapes without a placement")
        pins[name] = (use, found)
    return header["DESIGN"][1], units, die, pins


def covers(rects, box):
    """True if the rectangles together cover the box"""
    x0, y0, x1, y1 = box
    edges = sorted({x0, x1} | {x for rect in rects for x in (rect[0], rect[2]) if x0 < x < x1})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        reach = y0
        for bottom, top in spans:
            if bottom > reach:
                break
            reach = max(reach, top)
        if reach < y1:
            return False
    return True


def microns(rect, units):
    return "(" + " ".join(f"{value / units:g}" for value in rect) + ")"


def check(lef_path, def_path, top_layer, supply_layers):
    faults = []
    design, units, die, def_pins = read_def(def_path)
    macro, (width, height), lef_pins, obstructions = read_lef(lef_path, units)
    print(f"lef_def: {macro} from {lef_path}, {design} from {def_path}, top layer M{top_layer}")

    # Outline
    if macro != design:
        faults.append(f"the LEF describes {macro}, the DEF {design}")
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"LEF size {width / units:g} x {height / units:g} um against the DEF's die "
                      f"{(die[2] - die[0]) / units:g} x {(die[3] - die[1]) / units:g} um")

    # Pins by name, layer and place
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is in the LEF and not in the DEF")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} is in the DEF and not in the LEF")
    signal = supply = shapes = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_use, lef_shapes = lef_pins[name]
        def_use, def_shapes = def_pins[name]
        if lef_use != def_use:
            faults.append(f"pin {name} is {lef_use} in the LEF and {def_use} in the DEF")
        if not lef_shapes:
            faults.append(f"pin {name} has no shape in the LEF")
        for layer, rect in sorted(lef_shapes - def_shapes):
            faults.append(f"pin {name}: LEF shape on {layer} at {microns(rect, units)} um is not in the DEF")
        for layer, rect in sorted(def_shapes - lef_shapes):
            faults.append(f"pin {name}: DEF shape on {layer} at {microns(rect, units)} um is not in the LEF")
        allowed = top_layer if lef_use == "SIGNAL" else max([top_layer] + supply_layers)
        for layer, _ in lef_shapes:
            if metal_index(layer) is None or metal_index(layer) > allowed:
                faults.append(f"pin {name} ({lef_use}) is on {layer}, above M{allowed}")
                break
        shapes += len(lef_shapes)
        if lef_use == "SIGNAL":
            signal += 1
        else:
            supply += 1
    print(f"lef_def: {signal} signal and {supply} supply pins compared, {shapes} shapes")

    # Obstructions over the whole outline on every routed layer
    outline = (0, 0, width, height)
    covered = []
    for index in range(1, top_layer + 1):
        layer = f"M{index}"
        if not obstructions.get(layer):
            faults.append(f"no obstruction on {layer}")
        elif not covers(obstructions[layer], outline):
            faults.append(f"the obstructions on {layer} leave part of the outline open")
        else:
            covered.append(layer)
    above = sorted((layer for layer in obstructions if (metal_index(layer) or 0) > top_layer),
                   key=metal_index)
    for layer in above:
        if metal_index(layer) not in supply_layers:
            faults.append(f"obstruction on {layer}, above the level's top layer M{top_layer}")
    print(f"lef_def: whole outline blocked on {' '.join(covered) or 'no layer'}"
          f"{', also ' + ' '.join(above) if above else ''}")

    for fault in faults:
        print(f"FAIL lef_def: {fault}")
    if faults:
        print(f"lef_def: FAIL, {len(faults)} faults")
        return False
    print("lef_def: PASS")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top-layer", type=int, required=True, help="highest metal the level routes on")
    parser.add_argument("--supply-layer", type=int, action="append", default=[],
                        help="metal above the top layer that may carry supply pins and obstructions")
    arguments = parser.parse_args()
    try:
        passed = check(arguments.lef, arguments.def_file, arguments.top_layer, arguments.supply_layer)
    except (Fault, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL lef_def: cannot read the views: {error}")
        passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
