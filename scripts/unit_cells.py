#!/usr/bin/env python3
"""Cells of a flat netlist by unit"""

import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py NETLIST")
    text = Path(sys.argv[1]).read_text()
    cells = Counter()
    registers = Counter()
    macros = Counter()
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        # Units are the first level of the instance path, arrays of units taken together
        name = name.lstrip("\\")
        unit = re.sub(r"\[\d+\]$", "", name.split(".")[0]) if "." in name else "(top level)"
        if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_SRAM")):
            macros[unit] += 1
            continue
        cells[unit] += 1
        if master.startswith(("DFF", "SDF")):
            registers[unit] += 1

    print(f"{'unit':24s} {'cells':>7s} {'registers':>10s} {'macros':>7s}")
    for unit in sorted(set(cells) | set(macros), key=lambda name: -cells[name]):
        print(f"{unit:24s} {cells[unit]:7d} {registers[unit]:10d} {macros[unit]:7d}")
    print(f"{'total':24s} {sum(cells.values()):7d} {sum(registers.values()):10d} {sum(macros.values()):7d}")


if __name__ == "__main__":
    main()
