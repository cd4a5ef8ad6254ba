#!/usr/bin/env python3
"""Power at sign-off's corner by group: clock tree, registers, macros, hold cells, other logic"""

import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off's report.json of the level")
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv of the level")
    arguments = parser.parse_args()

    # Sign-off's own groups
    try:
        figures = json.load(open(arguments.report))["figures"]
        groups = {name: figures[f"{name}_power_mw"] for name in ("clock", "sequential", "macro", "combinational")}
        total = figures["power_mw"]
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL power_groups: {error}")
        return 1

    # Hold cells within the combinational group, by the repair's instance names
    hold = 0.0
    cells = 0
    try:
        with open(arguments.instances) as file:
            for row in csv.DictReader(file, delimiter="\t"):
                if row["instance"].split("/")[-1].startswith("hold"):
                    hold += float(row["total_w"]) * 1e3
                    cells += 1
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL power_groups: {arguments.instances}: {error}")
        return 1
    if cells == 0:
        print("FAIL power_groups: no hold cell in the instance table")
        return 1

    rows = [("clock tree", groups["clock"]), ("registers", groups["sequential"]), ("macros", groups["macro"]),
            (f"hold cells ({cells})", hold), ("other logic", groups["combinational"] - hold)]
    print(f"power_groups: {total:.2f} mW in all")
    for name, value in rows:
        print(f"  {name:<20} {value:7.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
