#!/usr/bin/env python3
"""Gather the flat timing runs of the top into one table, and fail on a violation or a report it cannot read."""

import argparse
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
PLACES = ("slice", "top", "crossing")
TEXT_KEYS = {"design", "mode", "corner", "top_spef", "slice_spef"}
COUNT_KEYS = ({"slices", "unconnected_cells", "unannotated"}
              | {f"{check}_violations" for check in CHECKS}
              | {f"{check}_violations_{place}" for check in CHECKS for place in PLACES})
SLACK_KEYS = {f"{check}_{figure}" for check in CHECKS for figure in ("wns", "tns", "crossing_wns")}
LINE = re.compile(r"flat: (\w+)(?: (\S+))?")


class Unreadable(Exception):
    pass


def read(path):
    figures = {}
    done = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("flat:"):
            continue
        match = LINE.fullmatch(line)
        if not match:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        key, value = match.groups()
        if key == "done" and value is None:
            done = True
            continue
        if value is None or key in figures:
            raise Unreadable(f"{path}:{number}: '{line}' has no value or repeats a key")
        if key in TEXT_KEYS:
            figures[key] = value
        elif key in COUNT_KEYS:
            if not value.isdigit():
                raise Unreadable(f"{path}:{number}: {key} is not a count: {value}")
            figures[key] = int(value)
        elif key in SLACK_KEYS:
            try:
                figures[key] = float(value)
            except ValueError:
                raise Unreadable(f"{path}:{number}: {key} is not a time: {value}") from None
        else:
            raise Unreadable(f"{path}:{number}: unknown key {key}")
    missing = (TEXT_KEYS | COUNT_KEYS | SLACK_KEYS) - figures.keys()
    if missing:
        raise Unreadable(f"{path}: no {', '.join(sorted(missing))}")
    if not done:
        raise Unreadable(f"{path}: the run did not finish")
    mode, _, corner = path.stem.partition(".")
    if (figures["mode"], figures["corner"]) != (mode, corner):
        raise Unreadable(f"{path}: holds {figures['mode']} at {figures['corner']}, not {mode} at {corner}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", type=Path, help="MODE.CORNER.rpt of each run")
    arguments = parser.parse_args()

    runs = []
    try:
        for path in arguments.reports:
            runs.append(read(path))
    except (OSError, Unreadable) as problem:
        print(f"flat timing: FAIL, {problem}")
        return 1

    columns = ("mode", "corner", "setup_wns", "setup_tns", "setup_violations", "setup_crossing_wns",
               "hold_wns", "hold_tns", "hold_violations", "hold_crossing_wns", "unannotated")
    rows = [columns] + [tuple(f"{run[key]:.1f}" if key in SLACK_KEYS else str(run[key]) for key in columns) for run in runs]
    widths = [max(len(row[index]) for row in rows) for index in range(len(columns))]
    for row in rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))

    failures = []
    for run in runs:
        for check in CHECKS:
            if run[f"{check}_wns"] < 0 or run[f"{check}_violations"]:
                places = ", ".join(f"{run[f'{check}_violations_{place}']} {place}" for place in PLACES)
                failures.append(f"{run['mode']} {run['corner']} {check} {run[f'{check}_wns']:.1f} ps "
                                f"at {run[f'{check}_violations']} endpoints ({places})")
    if failures:
        print("flat timing: FAIL")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print(f"flat timing: PASS, {len(runs)} run{'s' if len(runs) > 1 else ''}, times in ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
