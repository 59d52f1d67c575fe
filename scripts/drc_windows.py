#!/usr/bin/env python3
"""Windows of a die that sign-off's DRC draws ran on, read from the clips that each draw leaves."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0

# via layers of the kit's GDS above the cells, V1 to V9; a clip keeps wires and cells whole
# where they touch its window, and its vias stay within about a micron of it
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)
HALO_UM = 1.0


def fail(message):
    print(f"drc windows: {message}", file=sys.stderr)
    sys.exit(1)


def locate(path):
    layout = db.Layout()
    layout.read(path)
    cells = layout.top_cells()
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} top cells")
    top = cells[0]
    die = top.dbbox()
    columns = math.ceil(die.width() / WINDOW_UM)
    rows = math.ceil(die.height() / WINDOW_UM)
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows

    # extent of every via in the clip
    extent = db.Box()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.layer not in VIA_LAYERS or info.datatype != 0:
            continue
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            extent += shapes.shape().bbox().transformed(shapes.trans())
            shapes.next()
    if extent.empty():
        fail(f"{path}: no via in the clip")
    vias = extent.to_dtype(layout.dbu)

    # the one window whose haloed box holds them
    windows = []
    for column in range(columns):
        for row in range(rows):
            left = die.left + column * pitch_x - HALO_UM
            bottom = die.bottom + row * pitch_y - HALO_UM
            box = db.DBox(left, bottom, left + pitch_x + 2 * HALO_UM, bottom + pitch_y + 2 * HALO_UM)
            if box.contains(vias.p1) and box.contains(vias.p2):
                windows.append((column, row))
    if len(windows) != 1:
        fail(f"{path}: vias {vias} lie in {len(windows)} windows")
    return top.name, (columns, rows), windows[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs on one layout")
    parser.add_argument("--map", action="store_true", help="print the windows drawn, row by row")
    args = parser.parse_args()

    design = None
    grid = None
    seen = set()
    for folder in args.folders:
        clips = glob.glob(os.path.join(folder, "window*.gds"))
        if not clips:
            fail(f"{folder}: no window clips")
        windows = set()
        for clip in sorted(clips):
            if not os.path.exists(re.sub(r"\.gds$", ".lyrdb", clip)):
                fail(f"{clip}: no marker database beside it, so the deck did not finish there")
            name, size, window = locate(clip)
            if design is None:
                design, grid = name, size
            elif (name, size) != (design, grid):
                fail(f"{clip}: {name} in {size[0]} x {size[1]} windows, not {design} in {grid[0]} x {grid[1]}")
            windows.add(window)
        if len(windows) != len(clips):
            fail(f"{folder}: {len(clips)} clips fall in {len(windows)} windows")
        new = len(windows - seen)
        seen |= windows
        print(f"{folder}: {len(windows)} windows, {new} not in an earlier folder")

    total = grid[0] * grid[1]
    print(f"{design}: {len(seen)} of {total} windows ({100.0 * len(seen) / total:.1f}%) "
          f"in {len(args.folders)} draws")
    if args.map:
        print("north at the top, x a window drawn, . one not drawn")
        for row in reversed(range(grid[1])):
            print("".join("x" if (column, row) in seen else "." for column in range(grid[0])))


if __name__ == "__main__":
    main()
