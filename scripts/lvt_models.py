#!/usr/bin/env python3
"""LVT names for the kit's RVT cell models"""

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)\s*\(([^;]*)\)\s*;(.*?)^endmodule", re.M | re.S)


def wrappers(cell_dir):
    lines = []
    for model in sorted(cell_dir.glob("asap7sc7p5t_*_RVT_*.v")):
        for module in MODULE.finditer(model.read_text()):
            name = module.group(1)
            if not name.endswith("_ASAP7_75t_R"):
                continue
            pins = [pin.strip() for pin in module.group(2).split(",")]
            lines.append(f"module {name[:-1]}L ({', '.join(pins)});")
            for pin in pins:
                found = re.search(rf"^\s*(input|output)\s+[^;]*\b{pin}\b[^;]*;", module.group(3), re.M)
                if not found:
                    raise ValueError(f"no direction for {name}.{pin}")
                lines.append(f"  {found.group(1)} {pin};")
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            lines.append(f"  {name} rvt ({connections});")
            lines.append("endmodule\n")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", type=Path, required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # The kit ships RVT models alone, and the two flavours share their function.
    try:
        lines = wrappers(args.cells)
    except (OSError, ValueError) as error:
        print(f"FAIL lvt_models: {error}")
        return 1
    count = sum(line.startswith("module") for line in lines)
    if count == 0:
        print(f"FAIL lvt_models: no RVT cell model in {args.cells}")
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print(f"lvt_models: {count} LVT cells mapped onto the RVT models in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
