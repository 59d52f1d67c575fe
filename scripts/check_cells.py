#!/usr/bin/env python3
"""Threshold mix of a level's netlist, and utilization of its starting and final layout."""

import argparse
import re
import sys
from pathlib import Path

THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "logic", "supply0", "supply1", "assign", "wand", "wor"}
TOKEN = re.compile(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bodhBODH][0-9a-fA-FxzXZ_?]+|\d+|\S", re.S)

# physical-only classes: fill and decap cells are spacers, taps are well taps
SPACER = {"CORE SPACER", "CORE ANTENNACELL"}
TAP = {"CORE WELLTAP", "ENDCAP", "ENDCAP PRE", "ENDCAP POST", "ENDCAP TOPLEFT", "ENDCAP TOPRIGHT",
       "ENDCAP BOTTOMLEFT", "ENDCAP BOTTOMRIGHT"}


def fail(message):
    print(f"check: FAIL {message}")
    sys.exit(1)


def read_lef(paths):
    """Masters with their class and size, and sites with their size."""
    masters = {}
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"lef: no file {path}")
        macro = None
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"class": None, "size": None}
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "CLASS" and macro and masters[macro]["class"] is None:
                masters[macro]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and macro and masters[macro]["size"] is None:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "SIZE" and site:
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                macro = None
                site = None
    if not masters:
        fail(f"lef: no macros in {' '.join(paths)}")
    return masters, sites


def kind_of(master, masters):
    """One of cell, tap, spacer, block; None for a master that no LEF describes."""
    if master not in masters or masters[master]["class"] is None:
        return None
    lef_class = masters[master]["class"]
    if lef_class in SPACER:
        return "spacer"
    if lef_class in TAP:
        return "tap"
    if lef_class.startswith("CORE"):
        return "cell"
    if lef_class.startswith(("BLOCK", "RING", "COVER", "PAD")):
        return "block"
    return None


def read_netlist(path):
    """Module name to its instances as (master, instance) pairs."""
    if not Path(path).is_file():
        fail(f"netlist: no file {path}")
    tokens = [token for token in TOKEN.findall(Path(path).read_text()) if not token.startswith(("//", "/*", "(*"))]
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            fail(f"netlist: {path} has '{tokens[position]}' outside a module")
        name = tokens[position + 1]
        end = tokens.index(";", position)
        instances = []
        statement = []
        position = end + 1
        while position < len(tokens) and tokens[position] != "endmodule":
            if tokens[position] != ";":
                statement.append(tokens[position])
            else:
                instance = parse_statement(statement)
                if instance is False:
                    fail(f"netlist: cannot read '{' '.join(statement[:8])} ...' in module {name} of {path}")
                if instance:
                    instances.append(instance)
                statement = []
            position += 1
        if position >= len(tokens) or statement:
            fail(f"netlist: module {name} of {path} does not end")
        modules[name] = instances
        position += 1
    if not modules:
        fail(f"netlist: no module in {path}")
    return modules


def parse_statement(tokens):
    """(master, instance) for an instance, None for a declaration, False for anything else."""
    if not tokens:
        return None
    if tokens[0] in DECLARATIONS:
        return None
    position = 1
    if len(tokens) > 2 and tokens[1] == "#":
        depth = 0
        position = 2
        while position < len(tokens):
            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
            position += 1
            if depth == 0:
                break
    if position + 2 >= len(tokens) or tokens[position + 1] != "(" or tokens[-1] != ")":
        return False
    if not re.match(r"\\|[A-Za-z_]", tokens[0]) or not re.match(r"\\|[A-Za-z_]", tokens[position]):
        return False
    return tokens[0], tokens[position].lstrip("\\")


def count_cells(modules, top, masters):
    """Standard cells of the level by threshold, with what was left out."""
    if top not in modules:
        fail(f"netlist: no module {top}")
    shares = {flavor: 0 for flavor in THRESHOLDS.values()}
    left_out = {}
    unknown = set()

    def walk(module, copies):
        for master, _ in modules[module]:
            if master in modules:
                walk(master, copies)
                continue
            kind = kind_of(master, masters)
            match = KIT_CELL.search(master)
            if kind == "cell" and match:
                shares[THRESHOLDS[match.group(1)]] += copies
            # fill, decap and tap cells carry no logic, and the rows are filled with fill and decap cells of every
            # threshold, so they are left out, as sign-off leaves them out of its cell count
            elif kind in ("tap", "spacer", "block"):
                left_out[master] = left_out.get(master, 0) + copies
            else:
                unknown.add(master)

    walk(top, 1)
    if unknown:
        fail(f"netlist: masters of no known class or threshold: {' '.join(sorted(unknown)[:6])}")
    return shares, left_out


def mix(args):
    masters, _ = read_lef(args.lef)
    modules = {}
    for path in args.netlist:
        more = read_netlist(path)
        if set(more) & set(modules):
            fail(f"netlist: {path} defines {' '.join(sorted(set(more) & set(modules)))} again")
        modules.update(more)
    shares, left_out = count_cells(modules, args.top, masters)
    total = sum(shares.values())
    if total == 0:
        fail(f"slvt_share: no standard cells in {args.top}")
    percent = {flavor: 100.0 * count / total for flavor, count in shares.items()}
    passed = percent["SLVT"] <= args.slvt_limit
    level = args.top if len(args.netlist) == 1 else f"{args.top} and its blocks"
    print(f"check: {'pass' if passed else 'FAIL'} slvt_share: {level} {percent['SLVT']:.1f}% SLVT of {total:,} cells "
          f"(LVT {percent['LVT']:.1f}%, RVT {percent['RVT']:.1f}%), limit {args.slvt_limit:g}%")
    if left_out:
        print("left out: " + ", ".join(f"{count:,} {master}" for master, count in sorted(left_out.items())))
    return passed


def read_def(path):
    """Units, rows and components of a DEF, read no further than its components."""
    if not Path(path).is_file():
        fail(f"def: no file {path}")
    dbu = None
    rows = []
    components = {}
    declared = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            if declared is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[:1] == ["ROW"]:
                    # ROW name site x y orient DO nx BY ny STEP sx sy
                    if len(words) < 13 or words[6] != "DO" or words[8] != "BY":
                        fail(f"def: cannot read row '{line.strip()}' in {path}")
                    rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                 int(words[11]), int(words[12])))
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement, re.S)
            if not match:
                fail(f"def: cannot read component '{statement.strip()[:80]}' in {path}")
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            components[name] = (master, *((int(place.group(1)), int(place.group(2)), place.group(3)) if place else (None, None, None)))
            statement = ""
        else:
            fail(f"def: no end of the components in {path}")
    if dbu is None or declared is None:
        fail(f"def: no units or no components in {path}")
    if len(components) != declared:
        fail(f"def: {path} declares {declared} components and holds {len(components)}")
    return dbu, rows, components


def utilization(path, masters, sites):
    """Cells, taps and macros over the core, with the core's corners in um."""
    dbu, rows, components = read_def(path)
    if not rows:
        fail(f"def: no rows in {path}")
    boxes = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            fail(f"def: row site {site} not in the LEF")
        width, height = sites[site]
        boxes.append((x / dbu, y / dbu,
                      x / dbu + max(across - 1, 0) * step_x / dbu + width,
                      y / dbu + max(up - 1, 0) * step_y / dbu + height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    area = {"cell": 0.0, "tap": 0.0, "block": 0.0, "spacer": 0.0}
    unknown = set()
    for master, *_ in components.values():
        kind = kind_of(master, masters)
        if kind is None or masters[master]["size"] is None:
            unknown.add(master)
            continue
        width, height = masters[master]["size"]
        area[kind] += width * height
    if unknown:
        fail(f"def: masters of no known class or size in {path}: {' '.join(sorted(unknown)[:6])}")
    percent = 100.0 * (area["cell"] + area["tap"] + area["block"]) / core_area
    return percent, core, area


def floorplan(args):
    masters, sites = read_lef(args.lef)
    passed = True

    start, start_core, area = utilization(args.start, masters, sites)
    size = f"{start_core[2] - start_core[0]:.2f} x {start_core[3] - start_core[1]:.2f} um core"
    ok = abs(start - args.target) <= args.tolerance
    print(f"check: {'pass' if ok else 'FAIL'} utilization_start: {start:.1f}% of a {size} "
          f"(cells {area['cell']:,.1f}, taps {area['tap']:,.1f}, macros {area['block']:,.1f} um2), "
          f"target {args.target:g}% within {args.tolerance:g} points")
    passed &= ok

    if args.final:
        final, final_core, area = utilization(args.final, masters, sites)
        ok = all(abs(a - b) < 0.0005 for a, b in zip(start_core, final_core))
        print(f"check: {'pass' if ok else 'FAIL'} core_fixed: final core at "
              + " ".join(f"{value:.3f}" for value in final_core) + ", starting core at "
              + " ".join(f"{value:.3f}" for value in start_core))
        passed &= ok
        print(f"final utilization: {final:.1f}% (cells {area['cell']:,.1f}, taps {area['tap']:,.1f}, "
              f"macros {area['block']:,.1f} um2; fill and decap {area['spacer']:,.1f} um2 left out)")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    threshold = commands.add_parser("mix", help="SLVT, LVT and RVT shares of a netlist's standard cells")
    threshold.add_argument("--netlist", action="append", required=True,
                           help="the level's netlist, and its blocks' netlists for a count of the whole")
    threshold.add_argument("--top", required=True)
    threshold.add_argument("--lef", nargs="+", required=True)
    threshold.add_argument("--slvt-limit", type=float, default=25.0)

    outline = commands.add_parser("utilization", help="starting utilization against its target, and the final one")
    outline.add_argument("--start", required=True, help="DEF that placement starts from")
    outline.add_argument("--final", help="DEF after the clock tree and routing")
    outline.add_argument("--lef", nargs="+", required=True)
    outline.add_argument("--target", type=float, default=48.0)
    outline.add_argument("--tolerance", type=float, default=1.5)

    args = parser.parse_args()
    passed = mix(args) if args.command == "mix" else floorplan(args)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
