#!/usr/bin/env python3
"""Scan shift simulation of a netlist"""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAIN_LINE = re.compile(r"^chain (\d+) length (\d+) in (\S+) out (\S+) end (\S+)")
PORT_LINE = re.compile(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;", re.M)
MODULE_LINE = re.compile(r"^module\s+(\w+)\s*\(([^;]*)\)\s*;(.*?)^endmodule", re.M | re.S)
CLOCK_PORTS = ("core_clk", "apb_pclk")
SHIFT_VALUES = {"scan_en": 1, "test_mode": 1, "core_rst_n": 1, "apb_presetn": 1}
MARGIN_CYCLES = 64


class FlushError(Exception):
    pass


def read_chains(spec):
    """Chains of one record file, renumbered from each scan input that follows an @"""
    path, _, offsets = spec.partition("@")
    path = Path(path)
    if not path.is_file():
        raise FlushError(f"missing chain record {path}")
    recorded = {}
    for line in path.read_text().splitlines():
        found = CHAIN_LINE.match(line)
        if found:
            recorded[int(found.group(1))] = (int(found.group(2)), found.group(5))
    if not recorded:
        raise FlushError(f"no chain in {path}")
    if not offsets:
        return recorded
    first = min(recorded)
    chains = {}
    for offset in [int(value) for value in offsets.split(",")]:
        for number, chain in recorded.items():
            chains[number - first + offset] = chain
    return chains


def chain_polarity(length, end_cell):
    """1 where scan_out carries the complement of scan_in"""
    inverting_end = end_cell.startswith("INV")
    if not (inverting_end or end_cell.startswith("BUF")):
        raise FlushError(f"unknown chain end cell {end_cell}")
    # Each SDFH stage passes its input on inverted through QN.
    return (length + int(inverting_end)) % 2


def netlist_ports(path, top):
    text = path.read_text()
    for module in MODULE_LINE.finditer(text):
        if module.group(1) == top:
            ports = {}
            for found in PORT_LINE.finditer(module.group(3)):
                width = abs(int(found.group(3)) - int(found.group(4))) + 1 if found.group(2) else 1
                ports[found.group(5)] = (found.group(1), width)
            return ports
    raise FlushError(f"module {top} not found in {path}")


def testbench(top, ports, chains, cycles):
    count = len(chains)
    lengths = ", ".join(str(chains[index][0]) for index in range(count))
    inverts = ", ".join(str(chain_polarity(*chains[index])) for index in range(count))
    lines = [
        "`timescale 1ns/1ps",
        "module scan_flush_tb;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};",
        "",
    ]
    for clock in CLOCK_PORTS:
        if clock in ports:
            lines.append(f"  logic {clock} = 1'b0;")
    lines += [
        "  logic [CHAINS-1:0] scan_in;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] history [CYCLES+1];",
        "  int errors [CHAINS];",
        "  int unknowns [CHAINS];",
        "",
        "  // Both clocks at 100 MHz, in phase",
    ]
    for clock in CLOCK_PORTS:
        if clock in ports:
            lines.append(f"  always #5 {clock} = ~{clock};")
    connections = []
    for name, (direction, width) in ports.items():
        if name in CLOCK_PORTS or name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d{SHIFT_VALUES.get(name, 0)})")
        else:
            connections.append(f".{name}()")
    lines += [
        "",
        f"  {top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  // Draw one bit for a chain and a shift cycle",
        "  function automatic logic pattern(int chain, int cycle);",
        "    logic [31:0] mixed;",
        "    mixed = (cycle * 32'h9E3779B1) ^ ((chain + 1) * 32'h85EBCA77);",
        "    mixed = mixed ^ (mixed >> 15);",
        "    mixed = mixed * 32'h2C1B3C6D;",
        "    mixed = mixed ^ (mixed >> 12);",
        "    return mixed[9];",
        "  endfunction",
        "",
        "  initial begin",
        "    int failed;",
        "    logic expected;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      errors[chain] = 0;",
        "      unknowns[chain] = 0;",
        "    end",
        "",
        "    // Shift: drive each bit while the clock is low, read scan_out after the edge",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        history[cycle][chain] = pattern(chain, cycle);",
        "        scan_in[chain] = history[cycle][chain];",
        "      end",
        "      @(posedge core_clk);",
        "      @(negedge core_clk);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain]) begin",
        "          expected = history[cycle - LENGTH[chain] + 1][chain] ^ INVERT[chain];",
        "          if ($isunknown(scan_out[chain])) begin",
        "            unknowns[chain]++;",
        "            if (unknowns[chain] <= 3)",
        "              $display(\"scan: chain %0d cycle %0d: scan_out is %b\", chain, cycle, scan_out[chain]);",
        "          end else if (scan_out[chain] !== expected) begin",
        "            errors[chain]++;",
        "            if (errors[chain] <= 3)",
        "              $display(\"scan: chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain], expected);",
        "          end",
        "        end",
        "      end",
        "      if (cycle % 100 == 0) $display(\"scan: %0d of %0d shift cycles\", cycle, CYCLES);",
        "    end",
        "",
        "    // Report each chain",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"chain %0d length %0d invert %0d: %0d wrong, %0d unknown of %0d bits\", chain, LENGTH[chain],",
        "               INVERT[chain], errors[chain], unknowns[chain], CYCLES - LENGTH[chain] + 1);",
        "      if (errors[chain] + unknowns[chain] > 0) failed++;",
        "    end",
        "    if (failed == 0) $display(\"SCAN PASS %0d chains\", CHAINS);",
        "    else $display(\"SCAN FAIL %0d of %0d chains\", failed, CHAINS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", type=Path, action="append", required=True,
                        help="netlist of the level, then those of its hardened blocks")
    parser.add_argument("--chains", action="append", required=True,
                        help="chain record; FILE@0,8 repeats a block's chains from those scan inputs")
    parser.add_argument("--expect", type=int, required=True, help="chains that the level must have")
    parser.add_argument("--cells", type=Path, required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--model", type=Path, action="append", default=[], help="the project's simulation models")
    parser.add_argument("--work", type=Path, required=True, help="folder for the testbench and the log")
    parser.add_argument("--simulator", required=True, help="simulator command, to which the top and a file list are added")
    args = parser.parse_args()

    try:
        for path in args.netlist + args.model:
            if not path.is_file():
                raise FlushError(f"missing {path}")
        print(f"scan: {args.top} from {args.netlist[0]}", flush=True)

        chains = {}
        for spec in args.chains:
            for index, chain in read_chains(spec).items():
                if index in chains:
                    raise FlushError(f"chain {index} is given twice")
                chains[index] = chain
        if sorted(chains) != list(range(len(chains))):
            raise FlushError(f"chains are not numbered from 0 without gaps: {sorted(chains)}")
        if len(chains) != args.expect:
            raise FlushError(f"{len(chains)} chains recorded, {args.expect} expected")

        ports = netlist_ports(args.netlist[0], args.top)
        width = ports.get("scan_in", (None, 0))[1]
        if width != args.expect or ports.get("scan_out", (None, 0))[1] != args.expect:
            raise FlushError(f"the netlist has {width} scan inputs, {args.expect} expected")
        lengths = [chains[index][0] for index in range(len(chains))]
        print(f"scan: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops", flush=True)

        args.work.mkdir(parents=True, exist_ok=True)
        cycles = max(lengths) + MARGIN_CYCLES
        bench = args.work / "scan_flush_tb.sv"
        bench.write_text(testbench(args.top, ports, chains, cycles))

        files = [str(path.resolve()) for path in sorted(args.cells.glob("asap7sc7p5t_*_RVT_*.v"))]
        if not files:
            raise FlushError(f"no cell model in {args.cells}")
        files += [str(path.resolve()) for path in args.model + args.netlist]
        files.append(str(bench.resolve()))
        file_list = args.work / "files.f"
        file_list.write_text("\n".join(files) + "\n")

        log_path = args.work / "scan_flush.log"
        command = shlex.split(args.simulator) + ["scan_flush_tb", "-f", str(file_list)]
        print(f"scan: simulating {cycles} shift cycles, log in {log_path}", flush=True)
        start = time.time()
        verdict = None
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                if line.startswith(("scan:", "chain ", "SCAN ")):
                    print(line.rstrip(), flush=True)
                if line.startswith("SCAN "):
                    verdict = line.split()[1]
            status = process.wait()
        print(f"scan: simulation took {time.time() - start:.0f} s", flush=True)
        if status != 0 or verdict is None:
            print("".join(log_path.read_text().splitlines(keepends=True)[-15:]), end="", flush=True)
            raise FlushError(f"the simulator exited with {status} and no verdict")
        if verdict != "PASS":
            raise FlushError("at least one chain shifted a wrong or unknown bit")
    except FlushError as error:
        print(f"FAIL scan: {error}")
        return 1
    print(f"pass scan: {args.top}, {len(chains)} chains flushed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
