#!/usr/bin/env python3
"""Bump array of the top from its outline and its M8/M9 mesh: sign-off's feed points and the integration table."""

import argparse
import difflib
import re
import sys
from pathlib import Path

COMMAND = "python3 scripts/bumps.py"
HEADER = f"# bumps on a 50 um pitch, each a 16 um pad fed on every M9 strap of its net under it ({COMMAND} --toml)"

# a bump's pad is taken as a 16 um square; it joins every M9 strap of its net that it covers, and each
# such strap gets a feed point at the pad's centre row and at a third of the pad above and below it
PAD = 16.0
PAD_ROWS = (-PAD / 3, 0.0, PAD / 3)

# the grid generator lays the ground strap of each pair first; the drop analysis stops on a source off its net
PAIR = ("VSS", "VDD")


def fail(message):
    sys.exit(f"bumps: {message}")


def read_area(config, name):
    match = re.search(rf"^export\s+{name}\s*=\s*(.+)$", config, re.M)
    if not match:
        fail(f"no {name} in the flow configuration")
    values = [float(word) for word in match.group(1).split()]
    if len(values) != 4:
        fail(f"{name} is not four numbers")
    return values


def read_stripe(pdn, layer):
    """Centres of the two straps of a pair, relative to the bump line they follow.

    The pitch is the bump pitch or a whole fraction of it, so that a pair stands at the same place under every bump line.
    """
    match = re.search(rf"^add_pdn_stripe\s+-grid\s+top\s+-layer\s+{layer}\s+(.*?)(?<!\\)$", pdn, re.M | re.S)
    if not match:
        fail(f"no {layer} stripe in the grid script")
    options = match.group(1).replace("\\\n", " ")
    width = re.search(r"-width\s+([\d.]+)", options)
    spacing = re.search(r"-spacing\s+([\d.]+)", options)
    pitch = re.search(r"-pitch\s+(\$bump_pitch|\[expr\s+\{\$bump_pitch\s*/\s*\d+\}\])", options)
    offset = re.search(r"-offset\s+\[expr\s+\{(?:fmod\()?\$first_\w+\s*-\s*([\d.]+)\s*-\s*\[\$core [xy]Min\]\s*/\s*1000\.0"
                       r"(?:,\s*\$bump_pitch\s*/\s*\d+\))?\}\]", options)
    if not (width and spacing and pitch and offset):
        fail(f"cannot read width, spacing, pitch and offset of the {layer} stripe, or its pitch is no whole fraction of the bump pitch")
    width = float(width.group(1))
    step = width + float(spacing.group(1))
    back = float(offset.group(1))
    repeat = re.search(r"/\s*(\d+)", pitch.group(1))
    return {PAIR[0]: -back, PAIR[1]: -back + step}, width, int(repeat.group(1)) if repeat else 1


def bump_plan(config_path, pdn_path):
    config = Path(config_path).read_text()
    pdn = Path(pdn_path).read_text()
    die = read_area(config, "DIE_AREA")
    core = read_area(config, "CORE_AREA")
    pitch = re.search(r"^set\s+bump_pitch\s+([\d.]+)", pdn, re.M)
    if not pitch:
        fail("no bump_pitch in the grid script")
    pitch = float(pitch.group(1))
    pad = re.search(r"^set\s+bump_pad\s+([\d.]+)", pdn, re.M)
    if not pad or float(pad.group(1)) != PAD:
        fail(f"the grid script's bump_pad is not the {PAD} um pad of the feed points")

    # centred on the die, as the grid script places the mesh
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int((width - PAD) / pitch) + 1
    rows = int((height - PAD) / pitch) + 1
    if columns < 2 or rows < 1:
        fail(f"a die of {width} x {height} um holds no bump array")
    first_x = die[0] + (width - (columns - 1) * pitch) / 2
    first_y = die[1] + (height - (rows - 1) * pitch) / 2
    xs = [first_x + column * pitch for column in range(columns)]
    ys = [first_y + row * pitch for row in range(rows)]

    m9, m9_width, m9_repeat = read_stripe(pdn, "M9")
    read_stripe(pdn, "M8")
    m9_pitch = pitch / m9_repeat
    for x in xs:
        for net in PAIR:
            centre = x + m9[net]
            if centre - m9_width / 2 < core[0] or centre + m9_width / 2 > core[2]:
                fail(f"the {net} M9 strap at x = {centre:.3f} leaves the core")
    if ys[0] < core[1] or ys[-1] > core[3]:
        fail("a bump row lies outside the core, where the M9 straps end")

    bumps = []
    for row, y in enumerate(ys):
        for column, x in enumerate(xs):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            centres = [x + m9[net] + step * m9_pitch for step in range(-m9_repeat, m9_repeat + 1)]
            under = [centre for centre in centres if abs(centre - x) <= PAD / 2 - m9_width / 2]
            if not under:
                fail(f"the {net} bump at {x:.3f}, {y:.3f} covers no strap of its net")
            feeds = [("M9", round(centre, 3), round(y + shift, 3)) for centre in under for shift in PAD_ROWS]
            bumps.append({"row": row, "column": column, "x": x, "y": y, "net": net, "feeds": feeds})
    return bumps, xs, ys, m9_width


def toml_lines(bumps):
    lines = [HEADER]
    for net in ("VDD", "VSS"):
        points = [feed for bump in bumps if bump["net"] == net for feed in bump["feeds"]]
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in points]
        lines.append("]")
    return lines


def rst_lines(bumps, xs, ys):
    nets = {(bump["row"], bump["column"]): bump["net"] for bump in bumps}
    lines = [".. list-table:: Bumps by row (y) and column (x), north row first, centres in um",
             "   :header-rows: 1",
             "   :stub-columns: 1",
             "",
             "   * - y"]
    lines += [f"     - {x:.3f}" for x in xs]
    for row in reversed(range(len(ys))):
        lines.append(f"   * - {ys[row]:.2f}")
        lines += [f"     - {nets[(row, column)]}" for column in range(len(xs))]
    return lines


def committed_block(text, first, belongs):
    """The committed lines from the first one on, as long as they belong to the block."""
    lines = text.splitlines()
    if first not in lines:
        return None
    block = [first]
    for line in lines[lines.index(first) + 1:]:
        if not belongs(line):
            break
        block.append(line)
    while block and not block[-1].strip():
        block.pop()
    return block


def compare(name, wanted, found, option):
    if found == wanted:
        print(f"bumps: {name} matches the bump array")
        return True
    print(f"bumps: {name} differs from the bump array; write it again with {COMMAND} {option}")
    sys.stdout.writelines(line + "\n" for line in difflib.unified_diff(found or [], wanted, "committed", "derived", lineterm=""))
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="flow/lff_top/config.mk")
    parser.add_argument("--pdn", default="flow/lff_top/pdn.tcl")
    parser.add_argument("--toml", action="store_true", help="print the sign-off feed points")
    parser.add_argument("--rst", action="store_true", help="print the bump table of the integration notes")
    parser.add_argument("--vsrc", metavar="FOLDER", help="write the router's source files VDD.vsrc and VSS.vsrc")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts, for the source files")
    parser.add_argument("--check-toml", metavar="FILE")
    parser.add_argument("--check-rst", metavar="FILE")
    args = parser.parse_args()

    bumps, xs, ys, strap_width = bump_plan(args.config, args.pdn)
    if args.toml:
        print("\n".join(toml_lines(bumps)))
    if args.rst:
        print("\n".join(rst_lines(bumps, xs, ys)))
    # a source as wide as the strap at each feed point, as in sign-off
    if args.vsrc:
        folder = Path(args.vsrc)
        folder.mkdir(parents=True, exist_ok=True)
        for net, volts in (("VDD", args.supply), ("VSS", 0.0)):
            rows = [f"{feed[1]:.3f}, {feed[2]:.3f}, {strap_width:.3f}, {volts:.3f}\n"
                    for bump in bumps if bump["net"] == net for feed in bump["feeds"]]
            (folder / f"{net}.vsrc").write_text("".join(rows))

    matched = True
    if args.check_toml:
        found = committed_block(Path(args.check_toml).read_text(), HEADER, lambda line: line.startswith(("sources.", "  [", "]")))
        matched &= compare(args.check_toml, toml_lines(bumps), found, "--toml")
    if args.check_rst:
        wanted = rst_lines(bumps, xs, ys)
        found = committed_block(Path(args.check_rst).read_text(), wanted[0], lambda line: not line.strip() or line.startswith("   "))
        matched &= compare(args.check_rst, wanted, found, "--rst")
    if not matched:
        sys.exit(1)


if __name__ == "__main__":
    main()
