#!/usr/bin/env python3
"""Activity of the netlists from the testbench, then the idle power ratio and the total IR drop from the router's reports."""

import argparse
import csv
import json
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

from scan_sim import kit_models

COVERAGE_PCT = 95.0
LISTED_PINS = 20


def fail(message):
    sys.exit(f"power: {message}")


def read(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"no {what} ({path})")
    return path.read_text()


# simulation

def bench_run(design, test):
    """The testbench's plusargs of a run, and the period of the first clock."""
    runs = [entry for entry in design["bench"]["plusargs"] if re.search(rf"(^|\s)\+test={re.escape(test)}(\s|$)", entry)]
    if len(runs) != 1:
        fail(f"the testbench has {len(runs)} runs named {test}")
    return runs[0].split(), design["clocks"][0]["period_ns"]


def packages(design, root):
    """Design files that hold packages, which the testbench imports and a netlist does not carry."""
    return [root / name for name in design["files"] if re.search(r"^\s*package\s+\w+", read(root / name, name), re.M)]


def copies_of(top_text, block_texts):
    """Instances of the top netlist by the block netlist module that they are copies of."""
    found = {}
    for text in block_texts:
        for module in re.findall(r"^module\s+(\w+)", text, re.M):
            names = re.findall(rf"^\s*{module}\s+(\S+)\s*\(", top_text, re.M)
            if names:
                found[module] = names
    return found


def simulate(args):
    root = Path.cwd()
    design = json.loads(read("design.json", "design description"))
    plusargs, period_ns = bench_run(design, args.test)
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if not args.simulator.strip():
        fail("no simulator")

    netlists = [Path(path).resolve() for path in args.netlist]
    top_text = read(netlists[0], "top netlist")
    top = re.search(r"^module\s+(\w+)", top_text, re.M)
    if not top or top.group(1) != design["top"]:
        fail(f"{netlists[0]} does not hold {design['top']}")
    copies = copies_of(top_text, [read(path, "block netlist") for path in netlists[1:]])
    instances = [name for names in copies.values() for name in names]

    # the bench stands under a module of its own that dumps the design and each block, not the cells' insides
    vcd = out / "activity.vcd"
    dumps = "".join(f"    $dumpvars(1, bench.dut.{name});\n" for name in instances)
    (out / "power_dump.sv").write_text(
        f"`timescale {design['bench'].get('timescale', '1ns/1ps')}\n"
        "module power_dump;\n"
        f"  {design['bench']['top']} bench ();\n"
        "  initial begin\n"
        f'    $dumpfile("{vcd}");\n'
        "    $dumpvars(1, bench.dut);\n"
        f"{dumps}"
        "  end\n"
        "endmodule\n")

    files = packages(design, root) + [root / name for name in design["bench"]["files"]]
    files += [kit_models(args.platform, out)] + netlists + [out / "power_dump.sv"]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    command = shlex.split(args.simulator) + ["--top-module", "power_dump", "-f", str(out / "files.f")]
    command += plusargs + [f"+period_ns={period_ns}"]
    log = out / "sim.log"
    vcd.unlink(missing_ok=True)
    try:
        with log.open("w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        fail(f"cannot start the simulator: {error}")

    # the run must pass as the bench judges it
    lines = log.read_text().splitlines()
    verdict = [line for line in lines if line.strip() and not line.startswith(("FIGURE ", "- "))]
    if status or not verdict or verdict[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        print("\n".join(lines[-20:]))
        fail(f"the {args.test} run on the netlists did not pass ({log})")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", log.read_text(), re.M))
    names = (f"{args.test}_start_ns", f"{args.test}_end_ns")
    if not all(name in figures for name in names):
        fail(f"the {args.test} run printed no {names[0]} and {names[1]}")
    start_ns, end_ns = (float(figures[name]) for name in names)
    if not vcd.is_file() or vcd.stat().st_size == 0:
        fail(f"the simulator wrote no activity ({vcd})")
    with vcd.open() as stream:
        header = stream.read(1 << 16)
    unit = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not unit:
        fail(f"no timescale in {vcd}")
    step_ns = int(unit.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit.group(2)]

    # one activity dictionary for the router a level: the VCD, the window and the scope of every copy
    begin, end = round(start_ns / step_ns), round(end_ns / step_ns)
    dut = "power_dump/bench/dut"
    levels = {design["top"]: {design["top"]: dut}}
    levels.update({module: {name: f"{dut}/{name}" for name in names} for module, names in copies.items()})
    for level, scopes in levels.items():
        pairs = " ".join(f"{name} {scope}" for name, scope in scopes.items())
        (out / f"{level}.activity").write_text(f"vcd {vcd} begin {begin} end {end} scopes {{{pairs}}}\n")
    (out / "window.json").write_text(json.dumps({"test": args.test, "start_ns": start_ns, "end_ns": end_ns,
                                                 "levels": levels}, indent=2) + "\n")
    print(f"power: {args.test} on the netlists passes, activity from {start_ns:g} to {end_ns:g} ns "
          f"of {1 + len(instances)} scopes")


# reports of the router

def coverage(path):
    """Pins with activity of their own, all pins, and the first of those without."""
    text = read(path, "activity report")
    counts = {}
    listing = False
    missing = []
    for line in text.splitlines():
        words = line.split()
        if line.startswith("Unannotated pins"):
            listing = True
        elif listing and words:
            missing.append(words[0])
        elif len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
        elif words:
            fail(f"unread line in {path}: {line}")
    if "unannotated" not in counts:
        fail(f"no count of unannotated pins in {path}")
    total = sum(counts.values())
    if total == 0:
        fail(f"{path} counts no pins")
    return total - counts["unannotated"], total, missing


def standard_cell_power(path):
    """Watts of the standard cells: the total without macros and pads."""
    try:
        groups = json.loads(read(path, "power report"))
        return groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"cannot read {path}: {error}")


def last_time(path):
    """The last time stamp of a VCD, from its tail."""
    with open(path, "rb") as stream:
        stream.seek(0, 2)
        stream.seek(max(0, stream.tell() - (1 << 20)))
        stamps = re.findall(rb"^#(\d+)", stream.read(), re.M)
    if not stamps:
        fail(f"no time stamp at the end of {path}")
    return int(stamps[-1])


def level_powers(folder, level, activity):
    """Standard-cell watts of each copy of a level, after its activity is checked."""
    text = read(Path(activity) / f"{level}.activity", "activity dictionary")
    fields = re.fullmatch(r"vcd (\S+) begin (\d+) end (\d+) scopes \{(.*)\}\s*", text, re.S)
    if not fields:
        fail(f"unread activity dictionary {Path(activity) / f'{level}.activity'}")
    vcd, end = fields.group(1), int(fields.group(3))
    if not Path(vcd).is_file():
        fail(f"no activity ({vcd})")
    if last_time(vcd) < end:
        fail(f"{vcd} ends at {last_time(vcd)}, before the window's end at {end}")
    pairs = fields.group(4).split()
    names = pairs[::2]
    for name, scope in zip(pairs[::2], pairs[1::2]):
        if name != level and scope.rsplit("/", 1)[-1] != name:
            fail(f"{level} {name} takes its activity from {scope}, another instance")
    powers = {}
    for name in names:
        annotated, total, missing = coverage(Path(folder) / f"{name}.activity.rpt")
        share = 100.0 * annotated / total
        if share < COVERAGE_PCT:
            shown = ", ".join(missing[:LISTED_PINS])
            fail(f"{level} {name}: activity covers {annotated} of {total} pins ({share:.1f}%, less than "
                 f"{COVERAGE_PCT:g}%); without it: {shown}{' and more' if len(missing) > LISTED_PINS else ''}")
        if annotated < total:
            print(f"power: {level} {name}: {total - annotated} of {total} pins have no activity of their own "
                  f"and take the propagated one")
        powers[name] = standard_cell_power(Path(folder) / f"{name}.power.json")
    return powers


def parasitics_notes(folders):
    """How each level's parasitics were found, from the router's note beside its reports."""
    notes = {}
    for level, folder in folders:
        note = read(Path(folder) / "parasitics", "note of the parasitics").strip()
        if notes.setdefault(level, note) != note:
            fail(f"{level} has {notes[level]} and {note} parasitics in the runs compared")
    return ", ".join(f"{level} {note}" for level, note in notes.items())


def macro_power(args):
    """Each block copy's power for the top's grid: its standard cells and its macros at their fixed figure."""
    folder = Path(args.run) / args.level
    powers = level_powers(folder, args.level, args.run)
    fixed_mw = float(read(folder / "fixed_mw", "fixed macro power of a copy"))
    with open(args.out, "w") as stream:
        for name, watts in powers.items():
            stream.write(f"{name} {watts * 1e3 + fixed_mw:.4f}\n")


def fixed(args):
    """The specification's fixed power of each macro, one line a master, for the router."""
    try:
        table = tomllib.loads(read(args.limits, "limits"))["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"no [power.macro_mw] in {args.limits}: {error}")
    Path(args.out).write_text("".join(f"{name} {milliwatts}\n" for name, milliwatts in table.items()))


def ratio(args):
    peak = {level: level_powers(Path(args.peak) / level, level, args.peak) for level in args.level}
    idle = {level: level_powers(Path(args.idle) / level, level, args.idle) for level in args.level}
    print(f"{'level':10} {'copy':10} {'peak mW':>9} {'idle mW':>9} {'idle/peak':>10}")
    for level in args.level:
        for name in peak[level]:
            high, low = peak[level][name], idle[level].get(name)
            if low is None:
                fail(f"no idle power of {level} {name}")
            print(f"{level:10} {name:10} {high * 1e3:9.3f} {low * 1e3:9.3f} {100 * low / high:9.1f}%")
    peak_total = sum(sum(copies.values()) for copies in peak.values())
    idle_total = sum(sum(copies.values()) for copies in idle.values())
    share = 100.0 * idle_total / peak_total
    notes = parasitics_notes([(level, Path(folder) / level) for folder in (args.peak, args.idle) for level in args.level])
    print(f"standard cells: peak {peak_total * 1e3:.3f} mW, idle {idle_total * 1e3:.3f} mW (parasitics: {notes})")
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"idle ratio: {share:.2f}% of peak standard-cell power, limit {args.limit:g}%: {verdict}")
    Path(args.out).write_text(json.dumps({"peak_mw": peak_total * 1e3, "idle_mw": idle_total * 1e3,
                                          "idle_power_ratio_pct": share, "limit_pct": args.limit,
                                          "parasitics": notes}, indent=2) + "\n")
    if share > args.limit:
        sys.exit(1)


def voltages(path):
    """Voltage of every instance pin in the router's file, by instance."""
    if not Path(path).is_file():
        fail(f"no voltage file ({path})")
    found = {}
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header or header[0] != "Instance" or header[-1] != "Voltage":
            fail(f"unexpected header in {path}: {header}")
        for row in rows:
            if len(row) != len(header):
                fail(f"unread row in {path}: {row}")
            found.setdefault(row[0], []).append(float(row[-1]))
    if not found:
        fail(f"no pins in {path}")
    return found


def drop(values, net, supply):
    return supply - min(values) if net == "VDD" else max(values)


def limit_of(path):
    try:
        return tomllib.loads(read(path, "limits"))["limits"]["ir_drop_pct"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"no ir_drop_pct in {path}: {error}")


def ir_total(args):
    if args.limit is None and not args.limits:
        fail("no limit of the drop")
    share = sum(limit_of(path) for path in args.limits) if args.limit is None else args.limit
    run = Path(args.run)
    copies = {}
    for level in (args.top, args.block):
        copies[level] = level_powers(run / level, level, run)
    rows = []
    for net in ("VDD", "VSS"):
        top = voltages(run / args.top / f"{args.top}.{net}.csv")
        missing = [name for name in copies[args.block] if name not in top]
        if missing:
            fail(f"{net}: the top's voltage file has no pins of {', '.join(missing)}")
        own = [value for name, values in top.items() if name not in copies[args.block] for value in values]
        rows.append((net, "top cells", drop(own, net, args.supply), 0.0))
        for name in copies[args.block]:
            inside = voltages(run / args.block / f"{name}.{net}.csv")
            rows.append((net, name, drop(top[name], net, args.supply),
                         drop([value for values in inside.values() for value in values], net, args.supply)))

    print(f"{'rail':5} {'path':10} {'top mV':>8} {args.block + ' mV':>14} {'total mV':>9} {'total':>8}")
    worst = {}
    for net, name, at_pins, inside in rows:
        total = at_pins + inside
        print(f"{net:5} {name:10} {at_pins * 1e3:8.2f} {inside * 1e3:14.2f} {total * 1e3:9.2f} {100 * total / args.supply:7.3f}%")
        if total > worst.get(net, (None, -1.0))[1]:
            worst[net] = (name, total)

    notes = parasitics_notes([(level, run / level) for level in (args.top, args.block)])
    fixed_powers = " ".join(read(args.fixed, "fixed macro powers").split())
    result = {"supply_v": args.supply, "limit_pct": share, "scale": args.scale, "estimate": True,
              "parasitics": notes, "fixed_mw": fixed_powers, "rails": {}}
    failed = False
    for net, (name, total) in worst.items():
        pct = 100 * total / args.supply
        failed |= pct > share
        print(f"ir drop {net}: {pct:.3f}% from bump to cell at the workload's power, worst through {name}, "
              f"limit {share:g}%: {'pass' if pct <= share else 'FAIL'} (estimate)")
        print(f"ir drop {net}: {pct * args.scale:.3f}% at {args.scale:g} times that power, limit {share * args.scale:g}%")
        result["rails"][net] = {"worst": name, "drop_mv": total * 1e3, "drop_pct": pct, "scaled_pct": pct * args.scale}
    print(f"parasitics: {notes}; macros at fixed power (mW): {fixed_powers}")
    Path(args.out).write_text(json.dumps(result, indent=2) + "\n")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("simulate", help="run a testbench test on the netlists and dump its activity")
    run.add_argument("--test", required=True)
    run.add_argument("--netlist", action="append", required=True, help="the top's netlist first, then its blocks'")
    run.add_argument("--platform", required=True)
    run.add_argument("--simulator", required=True)
    run.add_argument("--out", required=True)

    macros = commands.add_parser("macro-power", help="write each block copy's power for the top's grid")
    macros.add_argument("--level", required=True)
    macros.add_argument("--run", required=True, help="folder of the run, a subfolder a level")
    macros.add_argument("--out", required=True)

    macro_table = commands.add_parser("fixed", help="write the fixed power of each macro from the limits")
    macro_table.add_argument("--limits", required=True)
    macro_table.add_argument("--out", required=True)

    share = commands.add_parser("ratio", help="idle against peak standard-cell power")
    share.add_argument("--level", action="append", required=True)
    share.add_argument("--peak", required=True, help="folder of the peak run, a subfolder a level")
    share.add_argument("--idle", required=True, help="folder of the idle run, a subfolder a level")
    share.add_argument("--limit", type=float, required=True)
    share.add_argument("--out", required=True)

    total = commands.add_parser("ir", help="bump-to-cell drop: the top's drop at each copy's pins plus the copy's own")
    total.add_argument("--run", required=True, help="folder of the workload's run, a subfolder a level")
    total.add_argument("--top", required=True)
    total.add_argument("--block", required=True)
    total.add_argument("--fixed", required=True, help="the fixed macro powers that the block's grid took")
    total.add_argument("--limits", action="append", default=[], help="limits files whose ir_drop_pct add up")
    total.add_argument("--limit", type=float, help="a limit in place of the limits files'")
    total.add_argument("--scale", type=float, required=True)
    total.add_argument("--supply", type=float, required=True)
    total.add_argument("--out", required=True)

    args = parser.parse_args()
    {"simulate": simulate, "macro-power": macro_power, "fixed": fixed, "ratio": ratio, "ir": ir_total}[args.command](args)


if __name__ == "__main__":
    main()
