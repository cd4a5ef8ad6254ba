#!/usr/bin/env python3
"""Floorplan, clock tree and area figures of both levels"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

MAX_CHANNEL_UM = 12.0


class Measures:
    def __init__(self, root, build, openroad):
        self.root = root
        self.build = build
        self.openroad = openroad
        self.failures = []

    def fail(self, what):
        self.failures.append(what)
        print(f"FAIL measures: {what}", flush=True)

    def latest(self, level, names):
        for name in names:
            path = self.build / level / name
            if path.is_file():
                return path
        return None

    def floorplan_check(self, level, stage, def_path, line_name, extra=None):
        """One line of the floorplan check, run with the level's own settings"""
        environment = dict(os.environ, ROOT=str(self.root), SETTINGS=f"flow/{level}/settings.tcl", STAGE=stage,
                           DEF=str(def_path.resolve()), LIMITS=f"signoff/{'fis_bank' if level == 'bank' else 'fis_slice'}.limits.toml")
        environment.update(extra or {})
        command = shlex.split(self.openroad) + ["-threads", "4", "-exit", "scripts/check_floorplan.tcl"]
        result = subprocess.run(command, cwd=self.root, env=environment, capture_output=True, text=True)
        for line in result.stdout.splitlines():
            if re.match(rf"^(pass|FAIL) {line_name}:", line):
                return line
        return None

    def area(self, level, def_path):
        """Die area and the rows' extent from a DEF"""
        text = def_path.read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not units or not die:
            self.fail(f"{level}: no units or die area in {def_path}")
            return
        scale = int(units.group(1))
        x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
        print(f"{level}: die {x1 - x0:.3f} x {y1 - y0:.3f} um = {(x1 - x0) * (y1 - y0):.1f} um2 ({def_path.name})")
        rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
        if not rows:
            self.fail(f"{level}: no rows in {def_path}")
            return
        heights = sorted({int(row[2]) for row in rows})
        steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
        row_height = min(steps) if steps else 0
        left = min(int(row[1]) for row in rows) / scale
        bottom = heights[0] / scale
        right = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows) / scale
        top = (heights[-1] + row_height) / scale
        print(f"{level}: core (rows) {right - left:.3f} x {top - bottom:.3f} um = {(right - left) * (top - bottom):.1f} um2 "
              f"from ({left:.3f}, {bottom:.3f}), {len(rows)} rows")

    def clock(self, level, name):
        """Skew and insertion delay at SS, from sign-off if it has run, else from the final database's report"""
        report = self.build / "signoff" / name / "report.json"
        if report.is_file():
            figures = json.loads(report.read_text()).get("figures", {})
            found = {key: value for key, value in figures.items() if "skew" in key or "latency" in key}
            if found:
                for key, value in sorted(found.items()):
                    print(f"{level}: {key} {value} (sign-off report)")
                return
        figures_path = self.build / name / "reports" / "views_SS.figures"
        if not figures_path.is_file():
            self.fail(f"{level}: no clock figures, neither {report} nor {figures_path}")
            return
        figures = dict(line.split(None, 1) for line in figures_path.read_text().splitlines() if line.strip())
        wanted = ["slow_insertion_ps", "slow_register_skew_ps", "slow_register_arrival_ps", "slow_macro_arrival_ps"]
        missing = [key for key in wanted if key not in figures]
        if missing:
            self.fail(f"{level}: {figures_path} lacks {', '.join(missing)}")
            return
        print(f"{level}: clock insertion {figures['slow_insertion_ps']} ps, register skew "
              f"{figures['slow_register_skew_ps']} ps, registers {figures['slow_register_arrival_ps']} ps, "
              f"macros {figures['slow_macro_arrival_ps']} ps at SS ({figures_path.name})")


def clock_slew_limits(root):
    found = []
    for sdc in sorted((root / "constraints").glob("*.sdc")):
        for number, line in enumerate(sdc.read_text().splitlines(), 1):
            if "set_max_transition" in line and "-clock_path" in line and not line.lstrip().startswith("#"):
                found.append(f"{sdc.name}:{number}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--openroad", required=True, help="command of the layout viewer that runs the floorplan check")
    args = parser.parse_args()
    root = args.root.resolve()
    build = (root / args.build).resolve()
    measures = Measures(root, build, args.openroad)

    # Starting utilization of the bank, counted after the scan swap
    print("measures: bank utilization", flush=True)
    scan_def = measures.latest("fis_bank", ["4_scan.def"])
    if scan_def is None:
        measures.fail("bank: no scan-stage DEF")
    else:
        line = measures.floorplan_check("bank", "scan", scan_def, "utilization")
        if line is None:
            measures.fail("bank: the floorplan check printed no utilization")
        else:
            print(f"bank: {line}")
            if line.startswith("FAIL"):
                measures.fail("bank: starting utilization off its target")

    # Channels of the top
    print("measures: top channels", flush=True)
    top_def = measures.latest("fis_slice", ["10_final.def", "6_place.def"])
    bank_lef = build / "fis_bank" / "fis_bank.lef"
    if top_def is None:
        measures.fail("top: no placed DEF")
    else:
        line = measures.floorplan_check("top", "placed", top_def, "channels", {"BANK_LEF": str(bank_lef)})
        if line is None:
            measures.fail("top: the floorplan check printed no channels")
        else:
            print(f"top: {line} ({top_def.name})")
            widths = [float(value) for value in re.findall(r"(\d+\.\d+) um", line)] + \
                     [float(value) for value in re.findall(r"(?:south|north) (\d+\.\d+)", line)]
            if line.startswith("FAIL") or not widths or max(widths) > MAX_CHANNEL_UM:
                measures.fail(f"top: channel over {MAX_CHANNEL_UM} um or not measured")

    # Clock trees
    print("measures: clock trees at SS", flush=True)
    measures.clock("bank", "fis_bank")
    measures.clock("top", "fis_slice")

    # Die and rows
    print("measures: areas", flush=True)
    bank_def = measures.latest("fis_bank", ["10_final.def", "6_place.def"])
    for level, path in (("bank", bank_def), ("top", top_def)):
        if path is None:
            measures.fail(f"{level}: no DEF for its areas")
        else:
            measures.area(level, path)

    # Clock-path slew limits in the constraints
    limits = clock_slew_limits(root)
    if limits:
        print(f"measures: clock-path slew limits in {', '.join(limits)}, measured by the flat timing run")
    else:
        print("measures: no constraint sets a clock-path slew limit, so there is none to measure")

    if measures.failures:
        print(f"measures: {len(measures.failures)} failed")
        return 1
    print("pass measures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
