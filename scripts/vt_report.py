#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist, DEF or GDS"""

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

# ASAP7 standard cells end in their flavour: _R (RVT), _L (LVT), _SL (SLVT), _SRAM
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Cells without logic, which neither the share nor the cell limits count
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")

MIN_RVT_SHARE = 30.0

VERILOG_WORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "genvar", "generate",
    "endgenerate", "always", "initial", "specify", "endspecify", "function", "task",
}


class ParseError(Exception):
    pass


def read_text(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    try:
        return data.decode()
    except UnicodeDecodeError as error:
        raise ParseError(f"not a text file ({error})")


def netlist_masters(path, top):
    """Masters of every leaf instance below the top module, with hierarchy expanded."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        instances = Counter()
        for statement in match.group(2).split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(",
                             statement, flags=re.S)
            if found and found.group(1) not in VERILOG_WORDS:
                instances[found.group(1)] += 1
        modules[match.group(1)] = instances
    if not modules:
        raise ParseError("no module found")
    if top is None:
        used = {name for instances in modules.values() for name in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ParseError(f"cannot tell the top module among {sorted(tops)}; name it with --top")
        top = tops[0]
    if top not in modules:
        raise ParseError(f"module {top} not found")

    masters = Counter()

    def expand(name, count, depth):
        if depth > 64:
            raise ParseError("module hierarchy loops")
        for master, number in modules[name].items():
            if master in modules:
                expand(master, count * number, depth + 1)
            else:
                masters[master] += count * number

    expand(top, 1, 0)
    return masters


def def_masters(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise ParseError("no COMPONENTS section")
    masters = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), flags=re.M))
    declared = int(section.group(1))
    if sum(masters.values()) != declared:
        raise ParseError(f"COMPONENTS declares {declared} but lists {sum(masters.values())}")
    return masters


def gds_masters(path, stops):
    """Masters of every standard-cell reference below the top cell, arrays counted in full."""
    try:
        import klayout.db as layout_db
    except ImportError as error:
        raise ParseError(f"klayout's Python module is missing ({error})")
    layout = layout_db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ParseError(str(error).splitlines()[0])
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ParseError(f"{len(tops)} top cells")

    masters = Counter()

    def expand(cell, count):
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            number = count * (instance.na * instance.nb if instance.is_regular_array() else 1)
            if STANDARD_CELL.match(child.name) or child.name in stops or not child.child_cells():
                masters[child.name] += number
            else:
                expand(child, number)

    expand(tops[0], 1)
    defined = [layout.cell(index).name for index in range(layout.cells())]
    slvt_defined = sorted(name for name in defined if name.endswith("_ASAP7_75t_SL"))
    return masters, slvt_defined


def judge(name, masters, slvt_defined=()):
    flavours = Counter()
    physical = 0
    others = Counter()
    for master, count in masters.items():
        match = STANDARD_CELL.match(master)
        if not match:
            others[master] += count
        elif PHYSICAL_ONLY.match(master):
            physical += count
            flavours["physical " + FLAVOURS[match.group(1)]] += count
        else:
            flavours[FLAVOURS[match.group(1)]] += count
    logic = sum(flavours[flavour] for flavour in FLAVOURS.values())
    if logic == 0:
        print(f"vt_report: {name}: FAIL, no standard-cell instance found")
        return False

    share = 100.0 * flavours["RVT"] / logic
    print(f"vt_report: {name}: {logic} standard cells: RVT {flavours['RVT']} ({share:.1f}%), "
          f"LVT {flavours['LVT']} ({100.0 * flavours['LVT'] / logic:.1f}%), "
          f"SLVT {flavours['SLVT']}, SRAM flavour {flavours['SRAM']}")
    slvt_physical = flavours["physical SLVT"]
    print(f"vt_report: {name}: not counted: {physical} tap, fill and decap cells "
          f"({slvt_physical} SLVT), {sum(others.values())} macros and blocks "
          f"({', '.join(f'{master} {count}' for master, count in sorted(others.items())) or 'none'})")

    passed = True
    if flavours["SLVT"] or slvt_physical:
        print(f"vt_report: {name}: FAIL, {flavours['SLVT'] + slvt_physical} SLVT instances")
        passed = False
    if slvt_defined:
        print(f"vt_report: {name}: FAIL, the layout defines {len(slvt_defined)} SLVT cells, such as {slvt_defined[0]}")
        passed = False
    if share < MIN_RVT_SHARE:
        print(f"vt_report: {name}: FAIL, RVT share {share:.1f}% is below {MIN_RVT_SHARE:.0f}%")
        passed = False
    if flavours["SRAM"]:
        print(f"vt_report: {name}: FAIL, {flavours['SRAM']} cells of the SRAM flavour, which the flow bars")
        passed = False
    if passed:
        print(f"vt_report: {name}: PASS")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", type=Path, help="netlists (.v), DEF (.def) or GDS (.gds) files, optionally gzipped")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--stop", action="append", default=[], help="GDS cell not to descend into, such as a hardened block")
    arguments = parser.parse_args()

    results = []
    for path in arguments.files:
        kind = path.name.removesuffix(".gz").rsplit(".", 1)[-1].lower()
        print(f"vt_report: reading {path}")
        try:
            if not path.is_file():
                raise ParseError("no such file")
            if kind in ("v", "sv", "vg"):
                results.append(judge(str(path), netlist_masters(path, arguments.top)))
            elif kind == "def":
                results.append(judge(str(path), def_masters(path)))
            elif kind in ("gds", "gds2", "oas"):
                masters, slvt_defined = gds_masters(path, set(arguments.stop))
                results.append(judge(str(path), masters, slvt_defined))
            else:
                raise ParseError("unknown kind of file; give .v, .def or .gds")
        except (ParseError, OSError) as error:
            print(f"vt_report: {path}: FAIL, cannot read it: {error}")
            results.append(False)

    failed = results.count(False)
    print(f"vt_report: {len(results) - failed} passed, {failed} failed")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
