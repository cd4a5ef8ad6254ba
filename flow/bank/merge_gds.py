#!/usr/bin/env python3
"""Layout stream of a routed DEF with the cells' own layouts"""

import argparse
import os
import re
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--black-box", default="", help="cells that may stay empty (regular expression)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # Name every LEF by its full path. The technology's own paths count from
    # the DEF's folder, and a DEF read from elsewhere then loses its vias
    # with a warning alone. LEFs that lie beside the DEF are not read.
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def missing_vias(layout, args):
    """Vias that the DEF uses or defines and the stream lacks"""
    with open(args.lef[0]) as lef:
        names = re.findall(r"^VIA\s+(\S+)", lef.read(), re.MULTILINE)
    if not names:
        sys.exit(f"merge_gds: {args.lef[0]} defines no vias, so it is not the technology LEF")
    with open(args.def_file) as def_file:
        text = def_file.read()
    used = set(re.findall(r"\b(" + "|".join(map(re.escape, names)) + r")\b", text))
    section = re.search(r"^VIAS\b.*?^END VIAS", text, re.MULTILINE | re.DOTALL)
    if section:
        used.update(re.findall(r"^\s*-\s+(\S+)", section.group(0), re.MULTILINE))
    missing = []
    for name in sorted(used):
        cell = layout.cell("VIA_" + name)
        if cell is None or cell.is_empty():
            missing.append(name)
    return len(used), missing


def main():
    args = parse_args()
    layout = read_def(args)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")
    print(f"merge_gds: read {args.def_file}, {top.child_instances()} instances and vias in {args.top}")

    # Empty the cells that the LEFs drew, so that the layouts fill them by name
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
        print(f"merge_gds: read {path}")

    # Keep the design's own tree, cells as instances
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(layout.cell(args.top))

    black_box = re.compile(args.black_box) if args.black_box else None
    errors = 0
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if black_box and black_box.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} stays a black box")
        else:
            print(f"merge_gds: error: {cell.name} has no layout")
            errors += 1

    used, missing = missing_vias(merged, args)
    if missing:
        print(f"merge_gds: error: vias {' '.join(missing)} are missing")
        errors += 1
    if errors:
        sys.exit(f"merge_gds: {errors} errors, {args.out} not written")

    merged.write(args.out)
    cells = sum(1 for _ in merged.each_cell())
    print(f"merge_gds: wrote {args.out} ({cells} cells, {used} kinds of via)")


if __name__ == "__main__":
    main()
