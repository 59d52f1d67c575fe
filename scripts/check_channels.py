#!/usr/bin/env python3
"""Slices of the top side by side in byte order, with equal channels no wider than the limit."""

import argparse
import re
import sys

from check_cells import fail, read_def, read_lef

ROTATED = {"E", "W", "FE", "FW"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF with the slice's outline")
    parser.add_argument("--master", default="lff_slice")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--limit", type=float, default=10.0, help="widest channel in um")
    args = parser.parse_args()

    masters, _ = read_lef(args.lef)
    if args.master not in masters or masters[args.master]["size"] is None:
        fail(f"lef: no outline of {args.master}")
    width, height = masters[args.master]["size"]
    dbu, _, components = read_def(args.def_file)
    failures = 0

    def report(name, passed, figure):
        nonlocal failures
        print(f"check: {'pass' if passed else 'FAIL'} {name}: {figure}")
        failures += not passed

    # every copy placed
    copies = {name: place for name, place in components.items() if place[0] == args.master}
    expected = {f"u_slice{s}" for s in range(args.slices)}
    placed = {name for name, place in copies.items() if place[1] is not None}
    report("slices_placed", set(copies) == expected and placed == expected,
           f"{len(placed)} of {args.slices} placed" if set(copies) == expected
           else "instances " + " ".join(sorted(copies)) + f", wants u_slice0 to u_slice{args.slices - 1}")
    if placed != expected:
        sys.exit(1)

    # footprints in um, rotated copies with width and height swapped
    boxes = {}
    for name in expected:
        _, x, y, orient = copies[name]
        across, up = (height, width) if orient in ROTATED else (width, height)
        boxes[name] = (x / dbu, y / dbu, x / dbu + across, y / dbu + up, orient)

    # one row, byte order west to east
    bottoms = {round(box[1], 3) for box in boxes.values()}
    tops = {round(box[3], 3) for box in boxes.values()}
    report("slice_row", len(bottoms) == 1 and len(tops) == 1,
           f"all at y {min(bottoms):.3f} to {max(tops):.3f} um" if len(bottoms) == 1 and len(tops) == 1
           else "y " + " ".join(f"{name} {box[1]:.3f}" for name, box in sorted(boxes.items())))
    order = sorted(boxes, key=lambda name: boxes[name][0])
    report("slice_order", order == sorted(expected, key=lambda name: int(re.sub(r"\D", "", name))),
           "west to east " + " ".join(order))

    # channels, equal to one database unit
    channels = [boxes[east][0] - boxes[west][2] for west, east in zip(order, order[1:])]
    figures = " ".join(f"{channel:.3f}" for channel in channels)
    report("channels", min(channels) > 0 and max(channels) <= args.limit,
           f"{figures} um, limit {args.limit:g} um")
    report("channels_equal", max(channels) - min(channels) <= 1.0 / dbu,
           f"{max(channels) - min(channels):.3f} um between the widest and the narrowest")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
