#!/usr/bin/env python3
"""Layout stream of the routed top with the cells' layouts and each hardened block's own stream"""

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "bank"))
import merge_gds as cells  # noqa: E402


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and blocks' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="a hardened block and its stream, whose top cell is NAME")
    parser.add_argument("--black-box", default="", help="cells that may stay empty (regular expression)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def place_block(layout, top, name, path):
    """Put a block's own stream under every instance of its abstract"""
    abstract = layout.cell(name)
    if abstract is None:
        sys.exit(f"merge_gds: the top places no {name}")

    # Set the abstract aside, so that the block's stream brings its own cell
    # of that name, and share every other cell by name: the block's cells and
    # vias are the same as the top's.
    abstract.name = name + "__abstract"
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)
    block = layout.cell(name)
    if block is None or block.is_empty():
        sys.exit(f"merge_gds: {path} has no cell {name}")

    count = 0
    for instance in top.each_inst():
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = block.cell_index()
            count += 1
    layout.delete_cell(abstract.cell_index())
    print(f"merge_gds: {name} from {path} under {count} instances")


def main():
    args = parse_args()
    layout = cells.read_def(args)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")
    print(f"merge_gds: read {args.def_file}, {top.child_instances()} instances and vias in {args.top}")

    # Empty the cells that the LEFs drew, so that the layouts fill them by name
    blocks = dict(item.split("=", 1) for item in args.block)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
        print(f"merge_gds: read {path}")
    for name, path in blocks.items():
        place_block(layout, top, name, path)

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
    for name in blocks:
        if merged.cell(name) is None or merged.cell(name).is_empty():
            print(f"merge_gds: error: {name} has no layout")
            errors += 1

    used, missing = cells.missing_vias(merged, args)
    if missing:
        print(f"merge_gds: error: vias {' '.join(missing)} are missing")
        errors += 1
    if errors:
        sys.exit(f"merge_gds: {errors} errors, {args.out} not written")

    merged.write(args.out)
    count = sum(1 for _ in merged.each_cell())
    print(f"merge_gds: wrote {args.out} ({count} cells, {used} kinds of via)")


if __name__ == "__main__":
    main()
