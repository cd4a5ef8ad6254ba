#!/usr/bin/env python3
"""Take the pin groups of named ports from one Liberty model into another.

The top's timing view is written twice in one session of a corner: with
propagated clocks, and with ideal clocks for the inputs whose bound ignores
clock latency. This copies those inputs' pin groups from the second model
into the first and writes the view. Every named port must have exactly one
pin group in each model, and both models must describe the same cell.
"""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\s*\("([^"]+)"\)\s*\{')
CELL = re.compile(r'^\s*cell\s*\("?([^")]+)"?\)\s*\{')


def fail(text):
    print(f"FAIL liberty_ports: {text}")
    sys.exit(1)


TEMPLATE = re.compile(r'^\s*lu_table_template\s*\((\w+)\)\s*\{')
TEMPLATE_USE = re.compile(r'\((template_\w+)\)')


def group_end(lines, first, path, what):
    """Last line of the group that opens on line first."""
    depth = 0
    for index in range(first, len(lines)):
        # Liberty strings hold no braces in these models; quoted text is
        # stripped all the same before counting
        bare = re.sub(r'"[^"]*"', '""', lines[index])
        depth += bare.count("{") - bare.count("}")
        if depth == 0:
            return index
    fail(f"{path}: {what} does not close")


def template_groups(lines, path):
    """Map each table template name to the (first, last) line of its group."""
    groups = {}
    for index, line in enumerate(lines):
        match = TEMPLATE.match(line)
        if match:
            groups[match.group(1)] = (index, group_end(lines, index, path, match.group(1)))
    return groups


def pin_groups(lines, path):
    """Map each pin name to the (first, last) line of its group."""
    groups = {}
    cells = [match.group(1) for line in lines if (match := CELL.match(line))]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, 1 expected")
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if not match:
            index += 1
            continue
        depth = 0
        first = index
        while index < len(lines):
            # Liberty strings hold no braces in these models; quoted text is
            # stripped all the same before counting
            bare = re.sub(r'"[^"]*"', '""', lines[index])
            depth += bare.count("{") - bare.count("}")
            if depth == 0:
                break
            index += 1
        if depth != 0:
            fail(f"{path}: pin group {match.group(1)} does not close")
        name = match.group(1)
        if name in groups:
            fail(f"{path}: pin {name} has two groups")
        groups[name] = (first, index)
        index += 1
    return cells[0], groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True, help="model with propagated clocks")
    parser.add_argument("--source", type=Path, required=True, help="model whose pin groups are taken")
    parser.add_argument("--ports", type=Path, required=True, help="file with one port name a line")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    for path in (arguments.base, arguments.ports):
        if not path.is_file():
            fail(f"missing {path}")
    ports = [line.strip() for line in arguments.ports.read_text().splitlines() if line.strip()]
    base = arguments.base.read_text().splitlines(keepends=True)
    if not ports:
        arguments.out.write_text("".join(base))
        print(f"liberty_ports: no port named, {arguments.out} is {arguments.base}")
        return 0
    if not arguments.source.is_file():
        fail(f"missing {arguments.source}")
    source = arguments.source.read_text().splitlines(keepends=True)

    base_cell, base_groups = pin_groups(base, arguments.base)
    source_cell, source_groups = pin_groups(source, arguments.source)
    if base_cell != source_cell:
        fail(f"cell {base_cell} in {arguments.base}, {source_cell} in {arguments.source}")
    if set(base_groups) != set(source_groups):
        fail("the two models have different pins")

    # Table templates that the taken groups name are copied under a name of
    # their own, since each model numbers its templates itself
    templates = template_groups(source, arguments.source)
    base_templates = template_groups(base, arguments.base)
    copied = []

    # Replace from the last group up, so that earlier line numbers hold
    for port in sorted(ports, key=lambda name: -base_groups.get(name, (0, 0))[0]):
        if port not in base_groups:
            fail(f"no pin group for {port}")
        first, last = base_groups[port]
        taken = source[source_groups[port][0]:source_groups[port][1] + 1]
        if not any("timing_type" in line for line in taken):
            fail(f"{arguments.source}: pin {port} has no timing arc")
        for name in sorted(set(TEMPLATE_USE.findall("".join(taken)))):
            if name not in templates:
                fail(f"{arguments.source}: template {name} is not defined")
            renamed = f"ideal_{name}"
            if renamed in base_templates:
                fail(f"{arguments.base}: template {renamed} exists already")
            taken = [re.sub(rf"\({name}\)", f"({renamed})", line) for line in taken]
            if renamed not in [entry[0] for entry in copied]:
                first_line, last_line = templates[name]
                group = [re.sub(rf"\({name}\)", f"({renamed})", line)
                         for line in source[first_line:last_line + 1]]
                copied.append((renamed, group))
        indent = re.match(r"\s*", base[first]).group(0)
        note = f"{indent}/* pin {port}: arcs of the model with ideal clocks, since its bound ignores clock latency */\n"
        base[first:last + 1] = [note] + taken
        print(f"liberty_ports: {port} from {arguments.source.name} ({len(taken)} lines)")

    cell_line = next(index for index, line in enumerate(base) if CELL.match(line))
    base[cell_line:cell_line] = [line for _, group in copied for line in group]
    arguments.out.write_text("".join(base))
    print(f"liberty_ports: {len(copied)} table templates copied, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
