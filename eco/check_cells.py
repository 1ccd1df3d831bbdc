#!/usr/bin/env python3
# =============================================================================
# check_cells.py -- base-layer cells of an ECO against its start
# =============================================================================
"""Compares the COMPONENTS of two DEF files and fails when a cell was added,
removed, resized, moved, turned or had its placement status changed."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_cells(path):
    cells = {}
    inside = False
    pending = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if pending is not None:
                pending[1] += " " + line.strip()
            else:
                match = COMPONENT.match(line)
                if match is None:
                    continue
                pending = [match.group(1), match.group(2) + match.group(3)]
            if pending[1].rstrip().endswith(";"):
                name, text = pending
                master = text.split()[0]
                placement = PLACEMENT.search(text)
                place = placement.groups() if placement else ("UNPLACED",)
                cells[name] = (master, place)
                pending = None
    if not cells:
        sys.exit(f"check_cells: no components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("result", help="DEF after the ECO step")
    parser.add_argument("--shown", type=int, default=20, help="faults printed at most")
    arguments = parser.parse_args()

    start = read_cells(arguments.start)
    result = read_cells(arguments.result)

    faults = []
    for name in sorted(set(start) - set(result)):
        faults.append(f"{name} ({start[name][0]}) was removed")
    for name in sorted(set(result) - set(start)):
        faults.append(f"{name} ({result[name][0]}) was added")
    for name in sorted(set(start) & set(result)):
        master, place = start[name]
        master_after, place_after = result[name]
        if master != master_after:
            faults.append(f"{name} was resized from {master} to {master_after}")
        if place != place_after:
            faults.append(f"{name} moved from {' '.join(place)} to {' '.join(place_after)}")

    for fault in faults[:arguments.shown]:
        print(f"FAIL cells: {fault}")
    if faults:
        print(f"check_cells: {len(faults)} changes to the base layers of {arguments.start}")
        return 1
    print(f"check_cells: {len(result)} cells as in {arguments.start}, none added, removed, resized or moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
