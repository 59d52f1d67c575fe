#!/usr/bin/env python3
"""Slow, fast and power views of the kit's typical-only SRAM Liberty.

The slow and fast views are the typical view with its delays, transitions and
timing constraints scaled by the SS/TT and FF/TT ratios of the kit's own
standard cells. The power view is the typical view without its power groups.
All three are estimates and say so in their comment attribute.
"""

import argparse
import gzip
import math
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"\s*(?:"
    r"(?P<comment>/\*.*?\*/)"
    r"|(?P<group>[A-Za-z_][\w.]*)\s*\((?P<group_args>[^)]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>\"(?:[^\"\\]|\\.)*\"|[^;\n]*)[ \t]*;?"
    r"|(?P<complex>[A-Za-z_][\w.]*)\s*\((?P<complex_args>(?:[^()\"]|\"[^\"]*\")*)\)\s*;"
    r"|\\\n)",
    re.S,
)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")

FAMILIES = ("INVBUF", "SIMPLE", "SEQ")
DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def timing_tables(text):
    """Yield (key, table type, timing type, values) for every timing table of a library."""
    stack = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                sys.exit(f"cannot parse Liberty near: {text[position:position + 80]!r}")
            return
        position = match.end()
        if match["group"]:
            stack.append({"type": match["group"], "name": match["group_args"].strip().strip('"'), "attrs": {}, "tables": []})
        elif match["close"]:
            group = stack.pop()
            if group["type"] == "timing":
                timing_type = group["attrs"].get("timing_type", "combinational")
                owner = [g["name"] for g in stack if g["type"] in ("cell", "pin", "bus")]
                key = tuple(owner) + (group["attrs"].get("related_pin"), timing_type, group["attrs"].get("when"))
                for table_type, values in group["tables"]:
                    yield key + (table_type,), table_type, timing_type, values
            elif stack and stack[-1]["type"] == "timing" and "values" in group["attrs"]:
                stack[-1]["tables"].append((group["type"], [float(x) for x in NUMBER.findall(group["attrs"]["values"])]))
        elif match["simple"] and stack:
            stack[-1]["attrs"][match["simple"]] = match["value"].strip('"')
        elif match["complex"] and stack:
            stack[-1]["attrs"][match["complex"]] = match["complex_args"]


def kind_of(table_type, timing_type):
    if table_type in DELAY_TABLES:
        return "delay"
    if table_type in TRANSITION_TABLES:
        return "transition"
    if table_type in CONSTRAINT_TABLES:
        if "setup" in timing_type or "recovery" in timing_type:
            return "setup"
        if "hold" in timing_type or "removal" in timing_type:
            return "hold"
    return None


def library_file(library_dir, family, flavour, corner):
    found = sorted(library_dir.glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_2*.lib*"))
    if not found:
        sys.exit(f"no {family} {flavour} {corner} library in {library_dir}")
    return found[0]


def measure_ratios(library_dir, flavour):
    """Geometric mean of corner/TT over every table entry that both corners have (entries above 1 ps)."""
    logs = {}
    for family in FAMILIES:
        tables = {}
        for corner in ("TT", "SS", "FF"):
            tables[corner] = {
                key: (table_type, timing_type, values)
                for key, table_type, timing_type, values in timing_tables(read_text(library_file(library_dir, family, flavour, corner)))
            }
        for key, (table_type, timing_type, typical) in tables["TT"].items():
            kind = kind_of(table_type, timing_type)
            if kind is None:
                continue
            for corner in ("SS", "FF"):
                if key not in tables[corner]:
                    continue
                for value, reference in zip(tables[corner][key][2], typical):
                    if reference > 1.0 and value > 0.0:
                        logs.setdefault((corner, kind), []).append(math.log(value / reference))
    return {key: math.exp(sum(values) / len(values)) for key, values in logs.items()}


def corner_header(library_dir, flavour, corner):
    text = read_text(library_file(library_dir, "SEQ", flavour, corner))
    voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1))
    temperature = float(re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text).group(1))
    return voltage, temperature


def scale_values(block, factor):
    def scale(match):
        return f"{float(match.group(0)) * factor:.4f}"

    return re.sub(r"values\s*\((.*?)\)", lambda m: NUMBER.sub(scale, m.group(0)), block, flags=re.S)


def scaled_view(text, ratios, corner, voltage, temperature, note):
    """Scale each table by the ratio of its kind; a constraint takes its kind from the timing group's type."""
    output = []
    position = 0
    timing_type = ""
    pattern = re.compile(
        r"(?P<timing>\btiming\s*\(\s*\)\s*\{)"
        r"|timing_type\s*:\s*(?P<type>\w+)"
        r"|(?P<table>\b(?:cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{[^}]*\})"
        r"|min_period\s*:\s*(?P<period>[\d.]+)"
    )
    for match in pattern.finditer(text):
        output.append(text[position:match.start()])
        position = match.end()
        if match["timing"]:
            timing_type = ""
            output.append(match.group(0))
        elif match["type"]:
            timing_type = match["type"]
            output.append(match.group(0))
        elif match["table"]:
            table = match["table"]
            kind = kind_of(table.split("(")[0].strip(), timing_type)
            if kind is None:
                sys.exit(f"constraint table before its timing type near {table[:60]!r}")
            output.append(scale_values(table, ratios[(corner, kind)]))
        else:
            output.append(f"min_period : {float(match['period']) * ratios[(corner, 'delay')]:.4f}")
    output.append(text[position:])
    view = "".join(output)
    view = re.sub(r'comment\s*:\s*"[^"]*"\s*;', f'comment : "{note}";', view, count=1)
    view = re.sub(r"nom_voltage\s*:\s*[\d.]+", f"nom_voltage : {voltage}", view, count=1)
    view = re.sub(r"nom_temperature\s*:\s*[-\d.]+", f"nom_temperature : {temperature:.3f}", view, count=1)
    view = re.sub(r"(operating_conditions\s*\()[^)]*(\)\s*\{[^}]*?process\s*:\s*)[\d.]+", r"\g<1>" + corner.lower() + r"_estimate\g<2>1", view, count=1)
    view = re.sub(r"(operating_conditions\s*\([^)]*\)\s*\{[^}]*?temperature\s*:\s*)[-\d.]+", rf"\g<1>{temperature:.3f}", view, count=1)
    view = re.sub(r"(operating_conditions\s*\([^)]*\)\s*\{[^}]*?voltage\s*:\s*)[\d.]+", rf"\g<1>{voltage}", view, count=1)
    view = re.sub(r"default_operating_conditions\s*:\s*[^;]+;", f"default_operating_conditions : {corner.lower()}_estimate;", view, count=1)
    return view


def remove_groups(text, name):
    """Drop every group called name, with its braces balanced."""
    output = []
    position = 0
    for match in re.finditer(rf"\b{name}\s*\([^)]*\)\s*\{{", text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth:
            index = min(i for i in (text.find("{", index), text.find("}", index)) if i >= 0)
            depth += 1 if text[index] == "{" else -1
            index += 1
        line_start = text.rfind("\n", 0, match.start()) + 1
        output.append(text[position:line_start] if not text[line_start:match.start()].strip() else text[position:match.start()])
        position = index
    output.append(text[position:])
    return "".join(output)


def rename_library(text, name):
    return re.sub(r"library\s*\(\s*[^)]*\)", f"library({name})", text, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True, help="the kit's platform folder (lib/NLDM inside)")
    parser.add_argument("--macro", default="fakeregfile_64x64")
    parser.add_argument("--flavour", default="SRAM", help="threshold flavour of the cells whose ratios are measured")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    library_dir = Path(arguments.platform) / "lib" / "NLDM"
    typical = read_text(library_dir / f"{arguments.macro}.lib")
    ratios = measure_ratios(library_dir, arguments.flavour)
    arguments.out.mkdir(parents=True, exist_ok=True)

    report = [f"ratios of the {arguments.flavour} cells ({', '.join(FAMILIES)}), geometric mean over table entries"]
    for corner, name in (("SS", "slow"), ("FF", "fast")):
        voltage, temperature = corner_header(library_dir, arguments.flavour, corner)
        factors = ", ".join(f"{kind} {ratios[(corner, kind)]:.3f}" for kind in ("delay", "transition", "setup", "hold"))
        report.append(f"{corner}/TT: {factors}")
        note = f"estimate: typical view scaled to {corner} by the kit's standard-cell ratios ({factors})"
        view = scaled_view(typical, ratios, corner, voltage, temperature, note)
        view = rename_library(view, f"{arguments.macro}_{name}_estimate")
        (arguments.out / f"{arguments.macro}_{name}.lib").write_text(view)

    power = remove_groups(remove_groups(typical, "internal_power"), "leakage_power")
    power = re.sub(r"cell_leakage_power\s*:\s*[^;]+;", "cell_leakage_power : 0;", power)
    power = re.sub(r'comment\s*:\s*"[^"]*"\s*;', 'comment : "estimate: typical view without its power groups";', power, count=1)
    power = rename_library(power, f"{arguments.macro}_power_estimate")
    (arguments.out / f"{arguments.macro}_power.lib").write_text(power)

    (arguments.out / f"{arguments.macro}_ratios.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
