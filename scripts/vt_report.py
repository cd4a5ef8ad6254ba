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

# Vias that the GDS writer keeps as cells of their own
VIA_CELL = re.compile(r"^VIA_")

# SLVT instances listed by name in the report before it counts the rest
LISTED = 20

VERILOG_WORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "genvar", "generate",
    "endgenerate", "always", "initial", "specify", "endspecify", "function", "task",
}


class ParseError(Exception):
    pass


def is_slvt(master):
    match = STANDARD_CELL.match(master)
    return bool(match) and match.group(1) == "SL"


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
    slvt_names = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        instances = Counter()
        for statement in match.group(2).split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(",
                             statement, flags=re.S)
            if found and found.group(1) not in VERILOG_WORDS:
                instances[found.group(1)] += 1
                if is_slvt(found.group(1)):
                    slvt_names.setdefault(match.group(1), []).append(found.group(2))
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
    slvt = []

    def expand(name, count, depth):
        if depth > 64:
            raise ParseError("module hierarchy loops")
        slvt.extend(f"{name}: {instance}" for instance in slvt_names.get(name, []))
        for master, number in modules[name].items():
            if master in modules:
                expand(master, count * number, depth + 1)
            else:
                masters[master] += count * number

    expand(top, 1, 0)
    return masters, slvt


def def_masters(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise ParseError("no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), flags=re.M)
    masters = Counter(master for _, master in components)
    declared = int(section.group(1))
    if sum(masters.values()) != declared:
        raise ParseError(f"COMPONENTS declares {declared} but lists {sum(masters.values())}")
    return masters, [f"{name} ({master})" for name, master in components if is_slvt(master)]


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
    slvt = []

    def expand(cell, count):
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            number = count * (instance.na * instance.nb if instance.is_regular_array() else 1)
            if STANDARD_CELL.match(child.name) or child.name in stops or not child.child_cells():
                masters[child.name] += number
                if is_slvt(child.name):
                    origin = instance.dtrans.disp
                    slvt.append(f"{cell.name}: {child.name} at ({origin.x:.3f}, {origin.y:.3f}) um")
            else:
                expand(child, number)

    expand(tops[0], 1)
    defined = [layout.cell(index).name for index in range(layout.cells())]
    slvt_defined = sorted(name for name in defined if is_slvt(name))
    return masters, slvt, slvt_defined


def judge(report, name, masters, slvt, slvt_defined=()):
    flavours = Counter()
    physical = 0
    vias = 0
    others = Counter()
    for master, count in masters.items():
        match = STANDARD_CELL.match(master)
        if VIA_CELL.match(master):
            vias += count
        elif not match:
            others[master] += count
        elif PHYSICAL_ONLY.match(master):
            physical += count
            flavours["physical " + FLAVOURS[match.group(1)]] += count
        else:
            flavours[FLAVOURS[match.group(1)]] += count
    logic = sum(flavours[flavour] for flavour in FLAVOURS.values())
    if logic == 0:
        report(f"vt_report: {name}: FAIL, no standard-cell instance found")
        return False

    share = 100.0 * flavours["RVT"] / logic
    report(f"vt_report: {name}: {logic} standard cells: RVT {flavours['RVT']} ({share:.1f}%), "
           f"LVT {flavours['LVT']} ({100.0 * flavours['LVT'] / logic:.1f}%), "
           f"SLVT {flavours['SLVT']}, SRAM flavour {flavours['SRAM']}")
    slvt_physical = flavours["physical SLVT"]
    report(f"vt_report: {name}: not counted: {physical} tap, fill and decap cells "
           f"({slvt_physical} SLVT), {vias} via cells, {sum(others.values())} macros and blocks "
           f"({', '.join(f'{master} {count}' for master, count in sorted(others.items())) or 'none'})")
    report(f"vt_report: {name}: SLVT instances: {len(slvt)}")
    for instance in slvt[:LISTED]:
        report(f"vt_report: {name}:   {instance}")
    if len(slvt) > LISTED:
        report(f"vt_report: {name}:   and {len(slvt) - LISTED} more")

    passed = True
    if flavours["SLVT"] or slvt_physical or slvt:
        report(f"vt_report: {name}: FAIL, {max(flavours['SLVT'] + slvt_physical, len(slvt))} SLVT instances")
        passed = False
    if slvt_defined:
        report(f"vt_report: {name}: FAIL, the layout defines {len(slvt_defined)} SLVT cells, such as {slvt_defined[0]}")
        passed = False
    if share < MIN_RVT_SHARE:
        report(f"vt_report: {name}: FAIL, RVT share {share:.1f}% is below {MIN_RVT_SHARE:.0f}%")
        passed = False
    if flavours["SRAM"]:
        report(f"vt_report: {name}: FAIL, {flavours['SRAM']} cells of the SRAM flavour, which the flow bars")
        passed = False
    if passed:
        report(f"vt_report: {name}: PASS")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", type=Path, help="netlists (.v), DEF (.def) or GDS (.gds) files, optionally gzipped")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--stop", action="append", default=[], help="GDS cell not to descend into, such as a hardened block")
    parser.add_argument("--report", type=Path, help="file that gets the report as well; written only when every file passes")
    arguments = parser.parse_args()

    lines = []

    def report(line):
        print(line, flush=True)
        lines.append(line)

    results = []
    for path in arguments.files:
        kind = path.name.removesuffix(".gz").rsplit(".", 1)[-1].lower()
        report(f"vt_report: reading {path}")
        try:
            if not path.is_file():
                raise ParseError("no such file")
            if kind in ("v", "sv", "vg"):
                results.append(judge(report, str(path), *netlist_masters(path, arguments.top)))
            elif kind == "def":
                results.append(judge(report, str(path), *def_masters(path)))
            elif kind in ("gds", "gds2", "oas"):
                results.append(judge(report, str(path), *gds_masters(path, set(arguments.stop))))
            else:
                raise ParseError("unknown kind of file; give .v, .def or .gds")
        except (ParseError, OSError) as error:
            report(f"vt_report: {path}: FAIL, cannot read it: {error}")
            results.append(False)

    failed = results.count(False)
    report(f"vt_report: {len(results) - failed} passed, {failed} failed")
    if arguments.report is not None:
        arguments.report.unlink(missing_ok=True)
        if not failed:
            arguments.report.parent.mkdir(parents=True, exist_ok=True)
            arguments.report.write_text("\n".join(lines) + "\n")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
