#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets of the plan."""

import argparse
import re
import sys
from pathlib import Path

DBU_FALLBACK = 1000
SRAM = "fakeregfile_64x64"
SLICE = "lff_slice"


def read_lef_sizes(paths):
    sizes = {}
    sequential = set()
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    for name in sizes:
        if re.match(r"(DFF|SDF|DHL|DLL|ICG)", name):
            sequential.add(name)
    return sizes, sequential


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    dbu = int(units.group(1)) if units else DBU_FALLBACK
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise SystemExit("check: no DIEAREA in " + str(path))
    die = [int(value) / dbu for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu))

    components = {}
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not block:
        raise SystemExit("check: no COMPONENTS in " + str(path))
    for statement in block.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, int(x) / dbu, int(y) / dbu, orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            if match:
                components[match.group(1)] = (match.group(2), None, None, None)

    pins = {}
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not block:
        raise SystemExit("check: no PINS in " + str(path))
    for statement in block.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not name or "+ SPECIAL" in statement:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        pins[name.group(1)] = (
            None if not place else int(place.group(1)) / dbu,
            None if not place else int(place.group(2)) / dbu,
            layer.group(1) if layer else None,
        )
    return die, rows, components, pins


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"check: {'pass' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def edge_of(x, y, die, margin=0.5):
    x0, y0, x1, y1 = die
    if x is None:
        return "unplaced"
    if abs(y - y0) <= margin:
        return "south"
    if abs(y - y1) <= margin:
        return "north"
    if abs(x - x0) <= margin:
        return "west"
    if abs(x - x1) <= margin:
        return "east"
    return "inside"


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def bit_of(pin):
    match = re.search(r"\[(\d+)\]$", pin)
    return int(match.group(1)) if match else 0


def check_pin_sides(report, pins, die, rules):
    wrong = []
    for pin, (x, y, _) in pins.items():
        expected = rules(base_name(pin))
        side = edge_of(x, y, die)
        if expected and side != expected:
            wrong.append(f"{pin} on {side}, wants {expected}")
    report.item("pin_sides", not wrong, f"{len(pins)} pins" if not wrong else "; ".join(wrong[:8]))


def check_layers(report, settings, top_layer):
    layer = settings.get("MAX_ROUTING_LAYER")
    report.item("routing_layers", layer == top_layer, f"MAX_ROUTING_LAYER {layer}, wants {top_layer}")


def check_scan_cells(report, components):
    plain = [name for name, (master, *_) in components.items()
             if re.match(r"DFFH|DFFL", master)]
    report.item("scan_cells", not plain,
                "every edge flip-flop is a scan flip-flop" if not plain else f"{len(plain)} plain flip-flops, e.g. {plain[:3]}")


def check_slice(report, args, sizes, die, rows, components, pins, settings):
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[2] for row in rows)
    row_height = sorted({row[1] for row in rows})
    core_y1 = max(row_height) + (row_height[1] - row_height[0])
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    cell_area = 0.0
    unknown = set()
    for master, *_ in components.values():
        if master in sizes:
            width, height = sizes[master]
            cell_area += width * height
        else:
            unknown.add(master)
    report.item("cell_sizes", not unknown, "every master has a LEF size" if not unknown else f"no size for {sorted(unknown)[:5]}")
    utilization = 100.0 * cell_area / core_area
    report.item("utilization", abs(utilization - args.utilization) <= args.utilization_tolerance,
                f"{utilization:.1f}% of a {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um core, target {args.utilization}%")

    srams = {name: place for name, place in components.items() if place[0] == SRAM}
    report.item("sram_count", len(srams) == 6, f"{len(srams)} SRAMs")
    width, height = sizes[SRAM]
    boxes = {name: (x, y, x + width, y + height) for name, (_, x, y, _) in srams.items()}
    faults = []
    for name, (_, x, y, orient) in srams.items():
        if orient not in ("N", "FN"):
            faults.append(f"{name} turned {orient}")
            continue
        # the pins stand on the west edge of the view, on the east edge once mirrored
        pin_x = x if orient == "N" else x + width
        for other, box in boxes.items():
            if other != name and box[1] < y + height and y < box[3] and abs((box[2] if orient == "N" else box[0]) - pin_x) < 1.0:
                faults.append(f"{name} pin edge against {other}")
        if y + height < (core_y0 + core_y1) / 2:
            faults.append(f"{name} in the south half")
    facing = sum(1 for name, (_, x, y, orient) in srams.items() if orient == "FN"
                 and any(o == "N" and abs(oy - y) < 0.01 and ox > x for _, ox, oy, o in srams.values()))
    if facing < 2:
        faults.append(f"{facing} pairs face a shared pin channel, wants 2")
    report.item("sram_orientation", not faults, "pin edges face shared channels or logic" if not faults else "; ".join(faults))

    halo = settings.get("MACRO_PLACE_HALO", "")
    values = [float(value) for value in halo.split()] if halo else []
    report.item("keep_outs", bool(values) and min(values) >= 0.5, f"macro halo {halo or 'unset'} um")

    south = {"res_valid", "res_data", "opnd_data"}
    supplies = {"VDD", "VSS"}
    check_pin_sides(report, pins, die, lambda pin: None if pin in supplies else ("south" if pin in south else "north"))

    unordered = []
    for group in ("opnd_data", "res_data"):
        placed = sorted((pins[pin][0], bit_of(pin) // 8) for pin in pins if base_name(pin) == group and pins[pin][0] is not None)
        lanes = [lane for _, lane in placed]
        if not lanes or any(a > b for a, b in zip(lanes, lanes[1:])):
            unordered.append(group)
    report.item("lane_order", not unordered, "south lanes in order west to east" if not unordered else f"out of order: {unordered}")
    check_layers(report, settings, "M6")
    check_scan_cells(report, components)


def check_top(report, args, sizes, die, rows, components, pins, settings):
    x0, y0, x1, y1 = die
    aspect = (x1 - x0) / (y1 - y0)
    report.item("aspect", 2.5 <= aspect <= 3.5, f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.2f}:1")

    slices = sorted((place[1], name, place) for name, place in components.items() if place[0] == SLICE)
    names = [name for _, name, _ in slices]
    report.item("slice_order", names == [f"u_slice{s}" for s in range(8)], " ".join(names))
    width, height = sizes[SLICE]
    gaps = [slices[s + 1][0] - (slices[s][0] + width) for s in range(len(slices) - 1)]
    report.item("channels", bool(gaps) and max(gaps) <= 10.0 and min(gaps) >= 0.0,
                "channels " + " ".join(f"{gap:.2f}" for gap in gaps) + " um")
    tops = {round(place[2] + height, 3) for _, _, place in slices}
    strip = y1 - max(tops) if tops else 0.0
    report.item("north_strip", len(tops) == 1 and strip >= 20.0, f"strip {strip:.2f} um above the slices")
    orients = {place[3] for _, _, place in slices}
    report.item("slice_orientation", orients == {"N"}, " ".join(sorted(o for o in orients if o)))

    north = ("disp_", "ret_", "flush_")
    west = ("tck", "tms", "tdi", "tdo", "trst_n", "scan_en", "test_mode", "scan_in", "scan_out")

    def side(pin):
        if pin in ("VDD", "VSS"):
            return None
        if pin.startswith(north) or pin in ("clk", "rst_n", "core_ready"):
            return "north"
        if pin.startswith("rp_"):
            return "east"
        if pin in west:
            return "west"
        if pin.startswith(("opnd_", "res_")):
            return "south"
        return "any"

    check_pin_sides(report, {pin: place for pin, place in pins.items() if side(base_name(pin)) != "any"}, die, side)

    middle = (x0 + x1) / 2
    far = [pin for pin in ("clk", "rst_n") if pin in pins and abs(pins[pin][0] - middle) > 0.1 * (x1 - x0)]
    report.item("clock_entry", not far, "clk and rst_n at the middle of the north edge" if not far else f"{far} away from the middle")

    stretch = []
    spans = [(place[1], place[1] + width) for _, _, place in slices]
    for group, lane_bits in (("opnd_data", 64), ("res_data", 64)):
        for pin, (x, _, _) in pins.items():
            if base_name(pin) != group or x is None:
                continue
            byte = (bit_of(pin) % lane_bits) // 8
            if len(spans) == 8 and not spans[byte][0] <= x <= spans[byte][1]:
                stretch.append(pin)
    report.item("byte_stretches", not stretch, "data bytes inside their slice's stretch" if not stretch else f"{len(stretch)} outside, e.g. {stretch[:4]}")

    control = [pin for pin, (x, _, _) in pins.items()
               if base_name(pin).startswith(("opnd_", "res_")) and base_name(pin) not in ("opnd_data", "res_data")
               and x is not None and any(lo < x < hi for lo, hi in spans)]
    report.item("channel_pins", not control, "south control pins in the channels" if not control else f"{len(control)} over a slice, e.g. {control[:4]}")
    check_layers(report, settings, "M7")
    check_scan_cells(report, components)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=48.0)
    parser.add_argument("--utilization-tolerance", type=float, default=1.5)
    args = parser.parse_args()

    sizes, _ = read_lef_sizes(args.lef)
    die, rows, components, pins = read_def(args.def_file)
    if not rows or not components or not pins:
        raise SystemExit("check: the DEF has no rows, components or pins")
    settings = read_config(args.config)

    report = Report()
    if args.level == "slice":
        check_slice(report, args, sizes, die, rows, components, pins, settings)
    else:
        check_top(report, args, sizes, die, rows, components, pins, settings)
    print(f"check: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
