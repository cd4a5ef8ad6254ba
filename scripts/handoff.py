#!/usr/bin/env python3
"""Pin order and contents of a level's hand-off views"""

import argparse
import hashlib
import mmap
import re
import sys
from pathlib import Path

EDGES = ("south", "north", "west", "east")
CORNERS = ("SS", "TT", "FF")
INSTANCE = re.compile(r"^ \S+ \S+\s+\(", re.M)
CLOCK = re.compile(r"^create_clock -name (\S+)", re.M)
PERIOD = re.compile(r"^set ::core_period (\S+)", re.M)
RVT_SHARE = re.compile(r"RVT \d+ \(([\d.]+%)\)")
SLVT_COUNT = re.compile(r"SLVT instances: (\d+)")

# DEF orientation of a placed pin as a map of its shape's corners
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="write the pin order of a routed DEF")
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--out", required=True)
    check = commands.add_parser("check", help="check a level's hand-off folder and print its table")
    check.add_argument("--level", required=True)
    check.add_argument("--dir", required=True)
    check.add_argument("--grades", nargs="+", required=True, help="speed grades, each with its own functional SDC")
    return parser.parse_args()


def def_statements(path, section):
    """Header values and the statements of one section of a DEF, read up to its end"""
    header = {}
    statements = []
    current = []
    inside = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                    header[words[0]] = words
                elif words[0] == section:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return header, statements
            current.extend(words)
            if words[-1] == ";":
                statements.append(current)
                current = []
    raise SystemExit(f"pins: no {section} section in {path}")


def pin_shapes(words):
    """Each port of one pin statement: (layer, rectangle relative to the origin, origin, orientation)"""
    shapes = []
    layer = rectangle = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            numbers = [int(value) for value in words[index + 2:index + 12] if value.lstrip("-").isdigit()][:4]
            rectangle = numbers
        elif word in ("PLACED", "FIXED", "COVER"):
            origin = (int(words[index + 2]), int(words[index + 3]))
            orientation = words[index + 5]
            if layer is None:
                raise SystemExit(f"pins: {words[1]} is placed without a shape")
            shapes.append((layer, rectangle, origin, orientation))
        index += 1
    return shapes


def write_pin_order(def_file, out):
    header, statements = def_statements(def_file, "PINS")
    design = header["DESIGN"][1]
    units = int(header["UNITS"][3])
    die = [int(value) for value in header["DIEAREA"] if value.lstrip("-").isdigit()]
    die_x0, die_y0 = min(die[0::2]), min(die[1::2])
    die_x1, die_y1 = max(die[0::2]), max(die[1::2])

    rows = []
    supplies = []
    faults = []
    for words in statements:
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        shapes = pin_shapes(words)
        if not shapes:
            faults.append(f"{name} is not placed")
            continue
        for layer, (x0, y0, x1, y1), (origin_x, origin_y), orientation in shapes:
            turn = ORIENTATIONS[orientation]
            corners = [turn(x, y) for x, y in ((x0, y0), (x1, y1))]
            left = origin_x + min(x for x, _ in corners)
            right = origin_x + max(x for x, _ in corners)
            bottom = origin_y + min(y for _, y in corners)
            top = origin_y + max(y for _, y in corners)
            gaps = {"south": bottom - die_y0, "north": die_y1 - top, "west": left - die_x0, "east": die_x1 - right}
            edge = min(gaps, key=gaps.get)
            if gaps[edge] != 0:
                faults.append(f"{name} on {layer} lies {gaps[edge] / units:.3f} um inside the {edge} edge")
                continue
            rows.append((name, edge, layer, (left + right) / 2 / units, (bottom + top) / 2 / units))

    for fault in faults:
        print(f"FAIL pins: {fault}")
    if faults or not rows:
        raise SystemExit(f"pins: {len(faults)} faults and {len(rows)} pins in {def_file}")

    # Sort by edge, then along the edge: x on south and north, y on west and east
    def position(row):
        along = row[3] if row[1] in ("south", "north") else row[4]
        return EDGES.index(row[1]), along, row[2], row[0]

    rows.sort(key=position)
    with open(out, "w") as file:
        file.write(f"# {design} pin order, die {(die_x1 - die_x0) / units:g} x {(die_y1 - die_y0) / units:g} um\n")
        file.write(f"# {'pin':<22} {'edge':<6} {'layer':<6} {'x_um':>9} {'y_um':>9}\n")
        for name, edge, layer, x, y in rows:
            file.write(f"{name:<24} {edge:<6} {layer:<6} {x:9.3f} {y:9.3f}\n")
    counts = ", ".join(f"{edge} {sum(row[1] == edge for row in rows)}" for edge in EDGES)
    print(f"pins: {design} {len(rows)} pins ({counts}), {' and '.join(supplies) or 'no supplies'} left to the LEF")


def lef_signal_pins(text):
    pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    return [name for name, body in pins if not re.search(r"USE\s+(POWER|GROUND)", body)]


def sdc_summary(text):
    periods = PERIOD.findall(text)
    summary = f"clocks {' '.join(CLOCK.findall(text))}"
    return summary + (f", core period {periods[-1]} ps" if periods else "")


class Check:
    def __init__(self, level, folder, grades):
        self.level = level
        self.grades = grades
        self.folder = Path(folder)
        self.rows = []
        self.faults = []

    def read(self, name):
        path = self.folder / name
        if not path.is_file() or path.stat().st_size == 0:
            self.faults.append(f"{name} is missing or empty")
            return None
        return path

    def add(self, name, content, fault=None):
        path = self.folder / name
        self.rows.append((name, path.stat().st_size, content if fault is None else f"FAIL {fault}"))
        if fault is not None:
            self.faults.append(f"{name}: {fault}")

    def text(self, name, expected, describe):
        """A text view whose pattern must name the level"""
        path = self.read(name)
        if path is None:
            return None
        text = path.read_text(errors="replace")
        if not re.search(expected, text, re.M):
            self.add(name, "", f"no match for {expected}")
            return None
        self.add(name, describe(text))
        return text

    def gds(self, name):
        path = self.read(name)
        if path is None:
            return
        with open(path, "rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
            # A stream starts with its HEADER record, and each cell's name is a STRNAME record
            header_ok = data[2:4] == b"\x00\x02"
            found = re.search(rb"\x06\x06" + re.escape(self.level.encode()) + rb"\x00?(?=[\x00-\x20])", data)
        if not header_ok:
            self.add(name, "", "not a GDS stream")
        elif not found:
            self.add(name, "", f"no cell {self.level}")
        else:
            self.add(name, f"cell {self.level}")

    def run(self):
        level = self.level
        self.gds(f"{level}.gds")
        lef = self.text(f"{level}.lef", rf"^MACRO {level}$",
                        lambda text: f"{len(lef_signal_pins(text))} signal pins, obstructions on "
                                     f"{' '.join(sorted(set(re.findall(r'LAYER (M[0-9]) ;', text.split('OBS')[-1])), key=lambda m: int(m[1:])))}")

        digests = {}
        for corner in CORNERS:
            name = f"{level}_{corner}.lib"
            text = self.text(name, rf"^\s*cell\s*\(\s*\"?{level}\"?\s*\)",
                             lambda text: f"cell {level}, {len(re.findall(r'^ *pin *[(]', text, re.M))} pins")
            if text is not None:
                body = re.sub(r"^\s*library\s*\(.*$", "", text, count=1, flags=re.M)
                digests[corner] = hashlib.sha256(body.encode()).hexdigest()
        if len(set(digests.values())) < len(digests):
            self.faults.append("two corners have the same Liberty")

        self.text(f"{level}.v", rf"^module {level}\b",
                  lambda text: f"module {level}, {len(INSTANCE.findall(text))} instances")
        self.text(f"{level}.spef", rf'^\*DESIGN "{level}"',
                  lambda text: f"{text.count('*D_NET')} nets")
        # Constraints of the shift mode, and of the functional mode at each grade
        periods = {}
        for name in [f"{level}.func_{grade}.sdc" for grade in self.grades] + [f"{level}.shift.sdc"]:
            text = self.text(name, r"^create_clock", sdc_summary)
            if text is None:
                continue
            if re.search(r"^\s*set_driving_cell", text, re.M):
                self.faults.append(f"{name} still sets a driving cell")
            if ".func_" in name:
                found = PERIOD.findall(text)
                if not found:
                    self.faults.append(f"{name} sets no core period")
                else:
                    periods[name] = found[-1]
        if len(set(periods.values())) < len(periods):
            self.faults.append("two grades have the same core period")

        pins = self.text(f"{level}.pins.txt", rf"^# {level} pin order",
                         lambda text: f"{sum(1 for line in text.splitlines() if line and line[0] != '#')} pins")
        if lef is not None and pins is not None:
            listed = {line.split()[0] for line in pins.splitlines() if line and line[0] != "#"}
            if listed != set(lef_signal_pins(lef)):
                self.faults.append(f"the pin order and the LEF differ in {len(listed ^ set(lef_signal_pins(lef)))} pins")

        # Reports of the checks made on the views
        self.text(f"{level}.vt.txt", r"^vt_report: 3 passed, 0 failed$",
                  lambda text: f"RVT {', '.join(RVT_SHARE.findall(text))} in netlist, DEF and GDS, "
                               f"SLVT {sum(int(count) for count in SLVT_COUNT.findall(text))}")
        checks = [("equiv", r"^equiv: PASS"), ("lef_def", r"^lef_def: PASS")]
        for corner in ("SS", "FF"):
            for grade in self.grades:
                checks.append((f"liberty_{corner}_{grade}", rf"^liberty_flat: {level} {corner}_{grade}: PASS$"))
        for check, passed in checks:
            self.text(f"checks/{check}.rpt", passed, lambda text: "passed")

        print(f"{level}: {self.folder}")
        for name, size, content in self.rows:
            print(f"  {name:<28} {size / 1000:>9,.0f} kB  {content}")
        for fault in self.faults:
            print(f"FAIL handoff: {level}: {fault}")
        return not self.faults


def main():
    args = parse_args()
    if args.command == "pins":
        write_pin_order(args.def_file, args.out)
        return 0
    return 0 if Check(args.level, args.dir, args.grades).run() else 1


if __name__ == "__main__":
    sys.exit(main())
