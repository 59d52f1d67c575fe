#!/usr/bin/env python3
"""Four-state reset of the top's netlist: no control output unknown after reset, and BIST off."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

from check_cells import fail
from scan_sim import kit_models, modules, ports

# outputs left out of the check, with the reason
DATA_OUTPUTS = {
    "opnd_data": "operand bytes are not reset and carry no meaning until the lane's next valid read",
    "rp_rdata": "register-port read data keep their value through a reset and are read only after rp_ack",
    "scan_out": "each chain output shows the last flip-flop of its chain, which can hold a data bit, "
                "and is read only while shifting",
}

# data inputs are driven unknown, since they mean nothing while their valid or request is low
DATA_INPUTS = {"res_data", "rp_wdata"}

# half periods in ns, chosen so that no clk edge meets a tck edge
CLOCKS = {"clk": 0.555, "rp_clk": 2.5, "tck": 10.0}
RESETS = ("rst_n", "rp_rst_n", "trst_n")

# tms is held high as its pull-up would, which keeps the TAP in Test-Logic-Reset
HELD_HIGH = {"tms"}

# BIST state that must read inactive, found by instance name in the top's netlist
BIST_FLOPS = {
    "u_tap.u_start.": "start bit of the TAP",
    "u_bist.u_start_sync.": "synchronized start",
    "u_bist.running_q": "engine run state",
}
BIST_SLICE_PINS = ("bist_active", "bist_check", "bist_clear")

# about 14 rp_clk and 3 tck periods, past every synchronizer and the stages that it resets
RESET_CYCLES = 64
RUN_CYCLES = 64
TIME_LIMIT_S = 600

FLOP = re.compile(r"^(?:DFF|SDF)\w*_ASAP7_75t_\w+$")


def find_flops(text, prefix):
    """Flip-flops whose instance name starts with prefix, each with its output pin."""
    found = []
    pattern = r"^\s*(\w+)\s+\\?(" + re.escape(prefix) + r"\S*)\s+\((.*?)\);"
    for master, name, pins in re.findall(pattern, text, re.M | re.S):
        if FLOP.match(master):
            output = re.search(r"\.(QN|Q)\(", pins)
            if not output:
                fail(f"reset_sim: flip-flop {name} has no output pin")
            found.append((name, output.group(1)))
    return found


def break_reset(text, prefix):
    """The netlist with the reset of the flip-flops under prefix taken out.

    An asynchronous clear is tied inactive, and a synchronous flop's D is fed from its own output, so it stays unknown.
    """
    count = 0

    def rewire(match):
        nonlocal count
        master, pins = match.group(1), match.group(3)
        if not FLOP.match(master):
            return match.group(0)
        count += 1
        if "RESETN" in pins:
            pins = re.sub(r"\.(RESETN|SETN)\(\s*[^)]*\)", r".\1(1'b1)", pins)
        else:
            own = re.search(r"\.(?:QN|Q)\(\s*([^)]*?)\s*\)", pins).group(1)
            pins = re.sub(r"\.D\(\s*[^)]*\)", f".D({own})", pins)
        return f"{match.group(0)[:match.start(3) - match.start(0)]}{pins});"

    pattern = r"^\s*(\w+)\s+\\?(" + re.escape(prefix) + r"\S*)\s+\((.*?)\);"
    text = re.sub(pattern, rewire, text, flags=re.M | re.S)
    if not count:
        fail(f"reset_sim: no flip-flop named {prefix}* to break")
    return text, count


def testbench(top, top_ports, probes, slices):
    control = [name for name, direction, _ in top_ports if direction == "output" and name not in DATA_OUTPUTS]
    lines = ["`timescale 1ns/1ps", "module lff_reset_tb;"]
    for name, _, width in top_ports:
        lines.append(f"  logic [{width - 1}:0] {name};" if width > 1 else f"  logic {name};")
    lines += ["  int unknown_at_start;", "  bit tck_running;", ""]
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in top_ports)
    lines += [f"  {top} dut (\n{connections}\n  );", ""]

    # clocks
    lines += ["  initial begin", "    tck_running = $test$plusargs(\"tck_running\");"]
    lines += [f"    {clock} = 1'b0;" for clock in CLOCKS]
    lines += ["  end", ""]
    for clock, half in CLOCKS.items():
        guard = "if (tck_running) " if clock == "tck" else ""
        lines.append(f"  always #{half} {guard}{clock} = !{clock};")
    lines.append("")

    # checks, printed for the script to judge
    lines += ["  task automatic outputs(input string phase);"]
    for name in control:
        lines.append(f"    if ($isunknown({name})) $display(\"unknown %s {name} %b\", phase, {name});")
    lines += ["  endtask", "", "  task automatic bist(input string phase);"]
    for name, pin, label in probes:
        lines.append(f"    $display(\"bist %s {name} {pin} %b {label}\", phase, dut.\\{name} .{pin});")
    for slice_name in slices:
        for pin in BIST_SLICE_PINS:
            lines.append(f"    $display(\"bist %s {slice_name} {pin} %b slice pin\", phase, dut.{slice_name}.{pin});")
    lines += ["  endtask", ""]

    # stimulus
    lines += ["  initial begin"]
    for name, direction, width in top_ports:
        if direction != "input" or name in CLOCKS:
            continue
        if name in RESETS:
            value = "'0"
        elif name in DATA_INPUTS:
            value = "'x"
        elif name in HELD_HIGH:
            value = "'1"
        else:
            value = "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        "    #0.2;",
        "    unknown_at_start = 0;",
        *[f"    unknown_at_start += $isunknown({name});" for name in control],
        f"    $display(\"start %0d of {len(control)} control outputs unknown\", unknown_at_start);",
        f"    repeat ({RESET_CYCLES}) @(negedge clk);",
        "    outputs(\"reset\");",
        "    bist(\"reset\");",
        *[f"    {name} = 1'b1;" for name in RESETS],
        f"    repeat ({RUN_CYCLES}) begin",
        "      @(negedge clk);",
        "      outputs(\"run\");",
        "    end",
        "    bist(\"run\");",
        "    $display(\"released core_ready %b\", core_ready);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def judge(log, tck, probes):
    """One check line for the run, and whether it passed."""
    text = log.read_text()
    start = re.search(r"^start (\d+) of (\d+) control outputs unknown$", text, re.M)
    released = re.search(r"^released core_ready (\S+)$", text, re.M)
    unknown = re.findall(r"^unknown (reset|run) (\S+) (\S+)$", text, re.M)
    bist = re.findall(r"^bist (reset|run) (\S+) (\S+) (\S+) (.*)$", text, re.M)
    unread = [line for line in text.splitlines()
              if line.strip() and not re.match(r"(start|released|unknown|bist) ", line)]
    faults = []
    if unread:
        faults.append(f"unread line in the log: {unread[0][:100]}")
    if not start or not released or len(bist) != 2 * probes:
        faults.append("the simulation ended early")
    else:
        if int(start.group(1)) == 0:
            faults.append("no control output was unknown at the start, so the flip-flops did not start unknown")
        if released.group(1) != "1":
            faults.append(f"core_ready is {released.group(1)} after release")
    after = sorted({name for phase, name, _ in unknown if phase == "run"})
    during = sorted({name for phase, name, _ in unknown if phase == "reset"})
    if after:
        faults.append("unknown after release: " + " ".join(after[:8]))
    if during:
        faults.append("unknown in reset: " + " ".join(during[:8]))
    active = []
    for phase, name, pin, value, _ in bist:
        inactive = "1" if pin == "QN" else "0"
        if value != inactive:
            active.append(f"{name}.{pin}={value} ({phase})")
    if active:
        faults.append("BIST not off: " + " ".join(active[:6]))
    figure = (f"{start.group(1)} of {start.group(2)} control outputs unknown at the start, "
              f"{probes} BIST bits inactive, none unknown after release" if not faults else "; ".join(faults))
    print(f"check: {'pass' if not faults else 'FAIL'} reset_tck_{tck}: {figure}")
    return not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="lff_top")
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first, then its blocks'")
    parser.add_argument("--model", action="append", default=[], help="models of macros")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tck", choices=("stopped", "running"), action="append",
                        help="runs to make, both by default")
    parser.add_argument("--break-reset", metavar="INSTANCE",
                        help="take the reset out of the flip-flops whose names start with INSTANCE, in a copy of the top's netlist")
    args = parser.parse_args()

    if not args.simulator.strip():
        fail("reset_sim: no simulator")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = [Path(path) for path in args.netlist]
    for path in netlists + [Path(path) for path in args.model]:
        if not path.is_file():
            fail(f"reset_sim: no file {path}")

    top_text = netlists[0].read_text()
    if args.break_reset:
        top_text, count = break_reset(top_text, args.break_reset)
        netlists[0] = out / "broken.v"
        netlists[0].write_text(top_text)
        print(f"broken copy: reset taken out of {count} flip-flops under {args.break_reset} in {netlists[0]}")
    found = modules(top_text)
    if args.top not in found:
        fail(f"reset_sim: no module {args.top} in {args.netlist[0]}")
    top_ports = ports(found[args.top])
    names = {name for name, _, _ in top_ports}
    for needed in (*CLOCKS, *RESETS, *DATA_OUTPUTS, *DATA_INPUTS, *HELD_HIGH):
        if needed not in names:
            fail(f"reset_sim: {args.top} has no port {needed}")

    # probes of the BIST state
    probes = []
    for prefix, label in BIST_FLOPS.items():
        flops = find_flops(top_text, prefix)
        if not flops:
            fail(f"reset_sim: no flip-flop named {prefix}* in {args.netlist[0]}")
        probes += [(name, pin, label) for name, pin in flops]
    slices = sorted(re.findall(r"^\s*lff_slice\s+\\?(\S+)\s+\(", found[args.top], re.M))
    if len(slices) != 8:
        fail(f"reset_sim: {len(slices)} slices in {args.top}, wants 8")

    (out / "lff_reset_tb.sv").write_text(testbench(args.top, top_ports, probes, slices))
    files = [out / "lff_reset_tb.sv", kit_models(args.platform, out)]
    files += [Path(path).resolve() for path in args.model] + [path.resolve() for path in netlists]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))

    passed = True
    for tck in args.tck or ["stopped", "running"]:
        command = shlex.split(args.simulator) + ["--top-module", "lff_reset_tb", "-f", str(out / "files.f")]
        if tck == "running":
            command.append("+tck_running")
        log = out / f"tck_{tck}.log"
        try:
            with log.open("w") as stream:
                status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S).returncode
        except OSError as error:
            fail(f"reset_sim: cannot start the simulator: {error}")
        except subprocess.TimeoutExpired:
            fail(f"reset_tck_{tck}: no end after {TIME_LIMIT_S} s ({log})")
        if status:
            print(log.read_text()[-2000:].rstrip())
            print(f"check: FAIL reset_tck_{tck}: the simulator ended with {status} ({log})")
            passed = False
            continue
        passed &= judge(log, tck, len(probes) + len(slices) * len(BIST_SLICE_PINS))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
