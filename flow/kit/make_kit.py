#!/usr/bin/env python3
"""ASAP7 kit without SLVT"""

import argparse
import gzip
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

# File names that mark an SLVT view: Liberty (SLVT), LEF and GDS (_SL_), synthesis maps (_SL.v)
SLVT_FILE = re.compile(r"SLVT|_SL_|_SL\.")

# Cell names of the SLVT flavour end in _SL
SLVT_CELL = re.compile(rb"[A-Za-z0-9]+_ASAP7_75t_SL(?![A-Za-z0-9_])")

# Flops that have no scan twin (SDFH and SDFL have QN and no reset), so full scan can't use them
NO_SCAN_TWIN = ["DFFHQx4", "DFFLQx4", "DFFASRHQNx1"]

# Cells of the SRAM flavour, which sit beside the bit cells only
SRAM_FLAVOUR = "*_ASAP7_75t_SRAM"


def read_bytes(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data


def fingerprint(source, script):
    digest = hashlib.sha256(script.read_bytes())
    for path in sorted(p for p in source.rglob("*") if p.is_file()):
        digest.update(str(path.relative_to(source)).encode())
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    return digest.hexdigest()


def strip_lef(text):
    """Drop the SLVT macros of a LEF that holds every flavour."""
    kept = []
    dropped = 0
    inside = None
    for line in text.splitlines(keepends=True):
        match = re.match(r"MACRO\s+(\S+_ASAP7_75t_SL)\s*$", line)
        if match:
            inside = match.group(1)
            dropped += 1
            continue
        if inside:
            if re.match(r"END\s+" + re.escape(inside) + r"\s*$", line):
                inside = None
            continue
        kept.append(line)
    return "".join(kept), dropped


def copy_kit(source, dest):
    removed = {}
    macros = {}
    kept = 0
    for path in sorted(p for p in source.rglob("*") if p.is_file()):
        relative = path.relative_to(source)
        if SLVT_FILE.search(path.name):
            removed.setdefault(str(relative.parent), []).append(path.name)
            continue
        target = dest / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        if path.suffix == ".lef" and SLVT_CELL.search(path.read_bytes()):
            text, dropped = strip_lef(path.read_text())
            target.write_text(text)
            macros[str(relative)] = dropped
        else:
            shutil.copyfile(path, target)
        kept += 1
    return kept, removed, macros


def platform_dont_use(dest):
    patterns = []
    for line in (dest / "config.mk").read_text().splitlines():
        match = re.match(r"\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)", line)
        if match:
            patterns += match.group(1).split()
    return patterns


def liberty_cells(dest):
    names = set()
    for path in (dest / "lib" / "NLDM").glob("asap7sc7p5t_*_SS_*"):
        names.update(m.decode() for m in re.findall(rb"cell\s*\(\s*\"?(\w+)", read_bytes(path)))
    return names


def write_dont_use(dest, path):
    cells = liberty_cells(dest)
    lines = ["# platform"] + platform_dont_use(dest)
    lines += ["# SRAM flavour", SRAM_FLAVOUR]
    lines.append("# flops without a scan twin")
    for base in NO_SCAN_TWIN:
        if not any(cell.startswith(base + "_ASAP7_75t_") for cell in cells):
            sys.exit(f"make_kit: {base} is not in the kit's Liberty, so the dont-use list is stale")
        lines.append(f"{base}_ASAP7_75t_*")
    path.write_text("\n".join(lines) + "\n")
    return sum(1 for line in lines if not line.startswith("#"))


def find_slvt(dest):
    found = []
    for path in sorted(p for p in dest.rglob("*") if p.is_file()):
        if SLVT_FILE.search(path.name):
            found.append(f"{path}: file name")
            continue
        match = SLVT_CELL.search(read_bytes(path))
        if match:
            found.append(f"{path}: {match.group().decode()}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--dest", type=Path, required=True)
    arguments = parser.parse_args()
    source = arguments.source.resolve()
    dest = arguments.dest
    stamp = dest.parent / (dest.name + ".sha256")
    dont_use = dest.parent / "dont_use.txt"

    # Check whether the copy is current
    print(f"make_kit: hashing {source}")
    wanted = fingerprint(source, Path(__file__))
    if dest.is_dir() and stamp.is_file() and stamp.read_text().strip() == wanted:
        print(f"make_kit: {dest} is up to date")
    else:
        # Copy every file that is no SLVT view
        if dest.exists():
            shutil.rmtree(dest)
        dest.mkdir(parents=True)
        kept, removed, macros = copy_kit(source, dest)
        print(f"make_kit: copied {kept} files into {dest}")
        for folder, names in sorted(removed.items()):
            print(f"make_kit: removed {len(names):3d} SLVT files from {folder}")
        print(f"make_kit: removed {sum(len(n) for n in removed.values())} SLVT files in all")
        for name, count in sorted(macros.items()):
            print(f"make_kit: removed {count:3d} SLVT macros from {name}")

        # List the cells that synthesis and repair must not choose
        count = write_dont_use(dest, dont_use)
        print(f"make_kit: wrote {count} dont-use patterns to {dont_use}")

        # Record the copy only when it is whole, so that an interrupted run starts again
        stamp.unlink(missing_ok=True)

    # Refuse the copy if any SLVT name survives in a file name or a file
    print(f"make_kit: checking {dest} for SLVT names")
    found = find_slvt(dest)
    if found:
        for line in found[:20]:
            print(f"make_kit: SLVT left: {line}")
        print(f"make_kit: FAIL, {len(found)} files still name SLVT")
        stamp.unlink(missing_ok=True)
        return 1
    if not dont_use.is_file():
        print(f"make_kit: FAIL, {dont_use} is missing")
        return 1
    if not stamp.is_file() or stamp.read_text().strip() != wanted:
        stamp.write_text(wanted + "\n")
    print("make_kit: PASS, no SLVT file or cell name in the kit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
