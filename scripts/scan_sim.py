#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a placed netlist and check what comes out."""

import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

FLAVORS = ("L", "R", "SL")
PERIOD_NS = 10
MARGIN = 96


def read_chains(path):
    """Chains and pass-through blocks from the stitcher's report."""
    chains = {}
    blocks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["chain"]:
            index, clock, flops, falling = words[1], words[2], int(words[3]), int(words[4])
            chains[int(index)] = {"clock": clock, "flops": flops, "falling": falling}
        elif words[:1] == ["block"]:
            blocks[int(words[1])] = {"instance": words[2], "master": words[3], "chain": int(words[4])}
    if not chains:
        sys.exit(f"scan sim: no chains in {path}")
    return chains, blocks


def lag(chain):
    """Cycles from a bit's edge at the chain's input to its sample at the output, less one.

    A falling-edge flop at the end takes the bit in the same cycle as the rising-edge flop before it.
    """
    rising = chain["flops"] - chain["falling"]
    return chain["flops"] - 1 - (1 if rising and chain["falling"] else 0)


def modules(text):
    """Module name to its body."""
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.S | re.M)}


def ports(body):
    """Ports of a netlist module in order, with direction and width."""
    found = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        found.append((name, direction, width))
    return found


def count_flops(body):
    return len(re.findall(r"^\s*(?:SDF[HL]|DFF\w*)x\d+_ASAP7_75t_\w+\s", body, re.M))


def kit_models(platform, out):
    """The kit's cell models, copied for every threshold with each primitive defined once."""
    stdcell = Path(platform) / "verilog" / "stdcell"
    sources = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v")) + [stdcell / "empty.v"]
    if len(sources) < 2:
        sys.exit(f"scan sim: no cell models in {stdcell}")
    seen = set()
    parts = []

    def keep_first(match):
        if match.group(1) in seen:
            return ""
        seen.add(match.group(1))
        return match.group(0)

    for flavor in FLAVORS:
        for source in sources:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", source.read_text())
            text = re.sub(r"^primitive\s+(\w+).*?^endprimitive", keep_first, text, flags=re.S | re.M)
            parts.append(text)
    path = out / "cells.v"
    path.write_text("\n".join(parts))
    return path


def testbench(top, top_ports, chains, cycles, seed):
    clocks = sorted({chain["clock"] for chain in chains.values()})
    names = {name for name, _, _ in top_ports}
    for needed in ("scan_en", "test_mode", "scan_in", "scan_out", *clocks):
        if needed not in names:
            sys.exit(f"scan sim: {top} has no port {needed}")
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, _, width in top_ports:
        lines.append(f"  logic [{width - 1}:0] {name};" if width > 1 else f"  logic {name};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in top_ports)
    lines += [f"  {top} dut (\n{connections}\n  );", "", "  initial begin"]
    for name, direction, _ in top_ports:
        if direction == "input":
            value = "'1" if name in ("scan_en", "test_mode") else "'0"
            lines.append(f"    {name} = {value};")
    lines += [
        f"    void'($urandom({seed}));",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      #2;",
        "      for (int bit_index = 0; bit_index < $bits(scan_in); bit_index++) begin",
        "        scan_in[bit_index] = 1'($urandom);",
        "      end",
        "      #3;",
        *[f"      {clock} = 1'b1;" for clock in clocks],
        "      #3;",
        *[f"      {clock} = 1'b0;" for clock in clocks],
        "      #1;",
        '      $display("shift %0d %b %b", cycle, scan_in, scan_out);',
        f"      #{PERIOD_NS - 9};",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first, then its blocks'")
    parser.add_argument("--chains", required=True, help="the stitcher's report of the top")
    parser.add_argument("--block", action="append", default=[], help="MASTER=REPORT for blocks whose chains pass through")
    parser.add_argument("--model", action="append", default=[], help="models of macros")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if not args.simulator.strip():
        sys.exit("scan sim: no simulator")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # chains at the ports of the top, passed-through ones with their block's length
    chains, blocks = read_chains(args.chains)
    levels = {args.top: sum(chain["flops"] for chain in chains.values())}
    block_reports = dict(entry.split("=", 1) for entry in args.block)
    block_chains = {master: read_chains(path)[0] for master, path in block_reports.items()}
    for index, block in blocks.items():
        if block["master"] not in block_chains:
            sys.exit(f"scan sim: no report for {block['master']}, whose chain {index} passes through")
        chains[index] = dict(block_chains[block["master"]][block["chain"]], through=block["instance"])

    # every flip-flop of each level on a chain
    found = {}
    for netlist in args.netlist:
        found.update(modules(Path(netlist).read_text()))
    if args.top not in found:
        sys.exit(f"scan sim: no module {args.top} in {args.netlist}")
    for master, report in block_chains.items():
        levels[master] = sum(chain["flops"] for chain in report.values())
    for module, stitched in levels.items():
        if module not in found:
            sys.exit(f"scan sim: no netlist of {module}")
        present = count_flops(found[module])
        if present != stitched:
            sys.exit(f"scan sim: {module} has {present} flip-flops, its chains {stitched}")

    top_ports = ports(found[args.top])
    width = next(width for name, _, width in top_ports if name == "scan_out")
    if sorted(chains) != list(range(width)):
        sys.exit(f"scan sim: chains {sorted(chains)} do not cover scan_out[{width - 1}:0]")
    cycles = max(lag(chain) for chain in chains.values()) + 1 + MARGIN

    (out / "scan_shift_tb.sv").write_text(testbench(args.top, top_ports, chains, cycles, args.seed))
    files = [out / "scan_shift_tb.sv", kit_models(args.platform, out)]
    files += [Path(path).resolve() for path in args.model + args.netlist]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))

    command = shlex.split(args.simulator) + ["--top-module", "scan_shift_tb", "-f", str(out / "files.f")]
    log = out / "sim.log"
    try:
        with log.open("w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        sys.exit(f"scan sim: cannot start the simulator: {error}")
    samples = {}
    for line in log.read_text().splitlines():
        match = re.match(r"shift (\d+) ([01xz]+) ([01xz]+)$", line.strip().lower())
        if match:
            samples[int(match.group(1))] = (match.group(2)[::-1], match.group(3)[::-1])
    if status or len(samples) != cycles:
        print(log.read_text()[-3000:])
        sys.exit(f"scan sim: the simulator ended with {status} after {len(samples)} of {cycles} cycles ({log})")

    # each chain gives back its input after its length, inverted at every flop
    failed = 0
    for index in sorted(chains):
        chain = chains[index]
        delay = lag(chain)
        invert = chain["flops"] % 2
        wrong = []
        for cycle in range(delay, cycles):
            sent = samples[cycle - delay][0][index]
            got = samples[cycle][1][index]
            if got != str(int(sent) ^ invert):
                wrong.append(cycle)
        where = f" through {chain['through']}" if "through" in chain else ""
        polarity = "inverting" if invert else "non-inverting"
        verdict = "pass" if not wrong else f"FAIL at {len(wrong)} of {cycles - delay} bits, first cycle {wrong[0]}"
        print(f"chain {index:2} {chain['clock']}{where}: {chain['flops']} flip-flops, "
              f"{delay + 1} shift cycles, {polarity}, {verdict}")
        failed += bool(wrong)
    if failed:
        sys.exit(f"scan sim: {failed} of {len(chains)} chains fail ({log})")
    print(f"scan sim: {args.top} {len(chains)} chains pass, {cycles} shift cycles")


if __name__ == "__main__":
    main()
