#!/usr/bin/env python3
# =============================================================================
# spare_cluster_moved.py -- one spare cluster moved off a read strip
# =============================================================================
"""Writes a copy of a DEF in which the spare cluster nearest to the middle of
a read strip region is moved by a distance along x."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--region", default="read_u_norm_odd_hi")
    parser.add_argument("--shift-um", type=float, default=-600.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_in) as handle:
        lines = handle.readlines()
    units = int(next(re.search(r"MICRONS (\d+)", line).group(1) for line in lines if line.startswith("UNITS")))
    strip = next((line for line in lines if re.match(r"\s*- %s \(" % re.escape(args.region), line)), None)
    if strip is None:
        sys.exit("%s has no region %s" % (args.def_in, args.region))
    x0, y0, x1, y1 = map(int, re.findall(r"-?\d+", strip.split(args.region, 1)[1])[:4])
    middle = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)

    # Clusters and their cells
    place = re.compile(r"(\s*- (spare_\d+)_\S+ \S+ \+ \w+ \( )(-?\d+) (-?\d+)( \).*)")
    cells = {}
    for index, line in enumerate(lines):
        found = place.match(line)
        if found:
            cells.setdefault(found.group(2), []).append((index, int(found.group(3)), int(found.group(4))))
    if not cells:
        sys.exit("%s has no spare cells" % args.def_in)

    def distance(cluster):
        points = cells[cluster]
        x = sum(p[1] for p in points) / len(points)
        y = sum(p[2] for p in points) / len(points)
        return abs(x - middle[0]) + abs(y - middle[1])

    cluster = min(sorted(cells), key=distance)
    shift = int(round(args.shift_um * units))
    for index, x, y in cells[cluster]:
        found = place.match(lines[index])
        lines[index] = "%s%d %d%s\n" % (found.group(1), x + shift, y, found.group(5))
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print("%s moved %.0f um along x, from %.0f um off the middle of %s"
          % (cluster, args.shift_um, distance(cluster) / units, args.region))


if __name__ == "__main__":
    main()
