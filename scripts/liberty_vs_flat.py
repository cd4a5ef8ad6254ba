#!/usr/bin/env python3
"""Liberty view against flat timing at the level's boundary"""

import argparse
import re
import sys

CHECKS = ("setup", "hold")

# The views time the test pins with scan free, while functional mode holds
# scan off in flat timing, so the two sessions time them differently
TEST_PIN = re.compile(r"(^|/)(scan_in|scan_out|scan_en|test_mode)(\[\d+\])?$")


class Fault(Exception):
    pass


def read_table(path):
    rows = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4 or words[1] not in ("input", "output", "inout"):
                raise Fault(f"{path}:{number}: unreadable line: {line.strip()}")
            slacks = tuple(None if word == "-" else float(word) for word in words[2:])
            rows[words[0]] = (words[1], slacks)
    if not rows:
        raise Fault(f"{path} holds no pins")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--level", required=True, choices=("fis_bank", "fis_slice"))
    parser.add_argument("--corner", required=True)
    parser.add_argument("--optimistic", type=float, required=True, help="ps by which the view may read better")
    parser.add_argument("--pessimistic", type=float, required=True, help="ps by which the view may read worse")
    arguments = parser.parse_args()

    try:
        flat = read_table(arguments.flat)
        view = read_table(arguments.view)
    except (Fault, OSError, ValueError) as error:
        print(f"FAIL liberty_flat: {error}")
        return 1

    # Bank pins of the top's instances, or the top's own ports
    def belongs(name):
        return ("/" in name) == (arguments.level == "fis_bank")

    names = sorted(name for name in set(flat) | set(view) if belongs(name))
    faults = []
    test_pins = [name for name in names if TEST_PIN.search(name)]
    missing = [name for name in names if name not in flat or name not in view]
    for name in missing:
        faults.append(f"{name} is in only one table")

    # Pairs of slacks, and objects that only one side times
    pairs = {(direction, check): [] for direction in ("input", "output") for check in CHECKS}
    for name in names:
        if name in missing or name in test_pins:
            continue
        direction = flat[name][0]
        for index, check in enumerate(CHECKS):
            flat_slack = flat[name][1][index]
            view_slack = view[name][1][index]
            if flat_slack is None and view_slack is None:
                continue
            if flat_slack is None or view_slack is None:
                faults.append(f"{name} {check}: timed only {'flat' if view_slack is None else 'by the view'}")
                continue
            pairs[(direction, check)].append((name, flat_slack, view_slack))

    print(f"liberty_flat: {arguments.level} at {arguments.corner}, every port of the view within "
          f"{arguments.optimistic:g} ps better and {arguments.pessimistic:g} ps worse than flat, "
          f"{len(test_pins)} test pins left out")
    print("  slacks in ps; a difference is the view's slack less flat, positive where the view reads better")
    print(f"  {'ports':<14} {'timed':>6} {'worst flat':>11} {'worst view':>11} "
          f"{'least diff':>11} {'mean diff':>10} {'most diff':>10} {'outside':>8}")
    judged = []
    for (direction, check), found in pairs.items():
        if not found:
            continue
        kind = f"{direction} {check}"
        differences = [view_slack - flat_slack for _, flat_slack, view_slack in found]
        outside = 0
        for name, flat_slack, view_slack in found:
            difference = view_slack - flat_slack
            judged.append((abs(difference), kind, name, flat_slack, view_slack))
            if not -arguments.pessimistic <= difference <= arguments.optimistic:
                outside += 1
                faults.append(f"{kind} at {name}: flat {flat_slack:.1f} ps, view {view_slack:.1f} ps, "
                              f"{difference:+.1f} ps")
        print(f"  {kind:<14} {len(found):>6} {min(row[1] for row in found):>11.1f} "
              f"{min(row[2] for row in found):>11.1f} {min(differences):>+11.1f} "
              f"{sum(differences) / len(differences):>+10.1f} {max(differences):>+10.1f} {outside:>8}")
    if not judged:
        faults.append("no boundary pin is timed in both sessions")

    print("  largest differences:")
    for difference, kind, name, flat_slack, view_slack in sorted(judged, reverse=True)[:5]:
        print(f"    {kind:<14} {name:<28} flat {flat_slack:8.1f} ps, view {view_slack:8.1f} ps")
    shown = 40
    for fault in faults[:shown]:
        print(f"FAIL liberty_flat: {arguments.level} {arguments.corner}: {fault}")
    if len(faults) > shown:
        print(f"FAIL liberty_flat: {arguments.level} {arguments.corner}: {len(faults) - shown} more faults")
    if faults:
        return 1
    print(f"liberty_flat: {arguments.level} {arguments.corner}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
