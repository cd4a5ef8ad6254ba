#!/usr/bin/env python3
"""Pass-through pin pairs of the top"""

import re
import sys
from collections import Counter

PIN = re.compile(r"^(pt_(in|out)_(\w+)\[(\d+)\]) .*?LAYER (\w+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.S)
DIE = re.compile(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: through_pins.py DEF")
    text = open(sys.argv[1]).read()
    pins_at = text.find("\nPINS ")
    die = DIE.search(text)
    if pins_at < 0 or not die:
        sys.exit(f"through_pins: no PINS section or die area in {sys.argv[1]}")
    width = int(die.group(3))
    section = text[pins_at:text.find("\nEND PINS", pins_at)]

    # Read each pass-through pin's layer, edge and height
    pins = {}
    for block in section.split("\n    - "):
        match = PIN.match(block)
        if not match:
            continue
        _, way, bus, bit, layer, x, y = match.groups()
        pins[way, bus, int(bit)] = (layer, int(x), int(y))
    inputs = sorted(key for key in pins if key[0] == "in")
    print(f"through_pins: {len(inputs)} pt_in and {len(pins) - len(inputs)} pt_out pins read")

    # Compare each bit's pair
    misses = []
    layers = Counter()
    for _, bus, bit in inputs:
        west = pins["in", bus, bit]
        east = pins.get(("out", bus, bit))
        layers[west[0]] += 1
        if east is None:
            misses.append(f"pt_out_{bus}[{bit}] missing")
        elif west[0] != east[0] or west[2] != east[2]:
            misses.append(f"{bus}[{bit}]: west {west[0]} at {west[2]}, east {east[0]} at {east[2]}")
        elif west[1] > width // 2 or east[1] < width // 2:
            misses.append(f"{bus}[{bit}]: pt_in not on the west edge or pt_out not on the east edge")

    # Check the bit order up the band and the share of each layer
    heights = [pins["in", bus, bit][2] for bus in ("data", "side")
               for bit in sorted(b for w, s, b in inputs if s == bus)]
    if heights != sorted(heights):
        misses.append("pt_in bits do not rise in bit order")
    if not inputs or len(set(layers.values())) != 1 or len(layers) != 2:
        misses.append(f"layers {dict(layers)} are not two equal shares")
    print(f"through_pins: layers {dict(layers)}")
    for miss in misses[:10]:
        print(f"FAIL {miss}")
    if misses:
        sys.exit(f"through_pins: {len(misses)} pairs or rules missed")
    print(f"through_pins: pass, {len(inputs)} pairs at one height and layer")


if __name__ == "__main__":
    main()
