#!/usr/bin/env python3
"""Equivalence of a netlist with its RTL"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Kinds of reference findings under which an x of the RTL may take any value
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def run(command, log):
    print("equiv: " + " ".join(str(word) for word in command))
    with open(log, "w") as output:
        return subprocess.run([str(word) for word in command], stdout=output, stderr=subprocess.STDOUT).returncode


def tail(path, count):
    lines = Path(path).read_text(errors="replace").splitlines()
    for line in lines[-count:]:
        print("  " + line)


def remove_ports(text, top, ports):
    """Turn output ports of the top module into plain wires."""
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        sys.exit(f"equiv: module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv: the netlist has no port {port}")
        names.remove(port)
        text, count = re.subn(rf"\boutput\s+((?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"wire \1{port};", text, count=1)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port}")
    return text[:header.start(1)] + ", ".join(names) + text[header.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True, help="RTL files, one word")
    parser.add_argument("--param", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--stages", required=True, type=Path, help="the synthesis stages of this netlist's RTL")
    parser.add_argument("--libs", required=True, help="Liberty files, one word")
    parser.add_argument("--clocks", required=True, help="every clock input, one word")
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE held in both designs")
    parser.add_argument("--remove-port", action="append", default=[], help="output that only the netlist drives, such as scan outputs")
    parser.add_argument("--blackbox", action="append", default=[], help="module kept as a box in both designs, such as a hardened block")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock seconds")
    arguments = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = arguments.work.resolve()
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)
    libs = [str(Path(lib).resolve()) for lib in arguments.libs.split()]
    stages = arguments.stages.resolve()
    for path in [arguments.netlist, stages] + [Path(lib) for lib in libs]:
        if not path.exists():
            sys.exit(f"equiv: {path} is missing")

    # Write the reference from the RTL, without the ports that scan adds
    print(f"equiv: reference of {arguments.top}")
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", inputs / "ref.v", "--findings", inputs / "ref.findings",
               "--threads", arguments.threads]
    for lib in libs:
        command += ["--lib", lib]
    for param in arguments.param:
        command += ["-G", param]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    for module in arguments.blackbox:
        command += ["--blackbox", module]
    command += [str(Path(file).resolve()) for file in arguments.rtl.split()]
    if run(command, work / "ref.log") != 0:
        tail(work / "ref.log", 20)
        sys.exit("equiv: FAIL, the reference could not be written")

    # Give x in the RTL any value where the reference reports one
    kinds = set()
    for line in (inputs / "ref.findings").read_text().splitlines():
        if line.split():
            kinds.add(line.split()[0])
    golden_x = "dont_care" if kinds & DONT_CARE_KINDS else "free"
    print(f"equiv: reference findings {sorted(kinds) or 'none'}, so golden_x is {golden_x}")

    # Copy the netlist without the removed ports
    netlist = remove_ports(arguments.netlist.read_text(), arguments.top, arguments.remove_port)
    (inputs / "net.v").write_text(netlist)

    # Write the job
    clocks = arguments.clocks.split()
    constants = ", ".join(arguments.constant).replace("=", ": ")
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        f"hints: ['{stages}']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if constants:
        job.append("constants: {" + constants + "}")
    if len(clocks) > 1:
        job.append("control_rule: off")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # Prove, and pass only on exit 0
    start = time.time()
    status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                            stdout=open(work / "run.log", "w"), stderr=subprocess.STDOUT).returncode
    print(f"equiv: eqcheck exit {status} after {time.time() - start:.0f} s")
    tail(work / "run.log", 12)
    if status != 0:
        print(f"equiv: FAIL, {arguments.netlist} is not proved equal to its RTL (0 equivalent, 1 not, 2 no answer)")
        return 1
    print(f"equiv: PASS, {arguments.netlist} equals its RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
