#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py -- sign-off power by cell kind and flow stage
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

# =============================================================================
# Cell origins
# =============================================================================

# Netlists in flow order. The first that holds an instance is the stage that
# put it in, and the last that changed its master is the stage that sized it.
STAGES = [
    ("synthesis", "synth/oolong_sic.v"),
    ("scan swap", "flow/2_scan_swap.v"),
    ("global place", "flow/5_global_place.v"),
    ("detail place", "flow/7_detail_place.v"),
    ("clock tree", "flow/8_cts.v"),
    ("global route", "flow/9_global_route.v"),
    ("detail route", "flow/10_detail_route.v"),
]

# Repair cells carry the prefix of the step that made them.
ORIGINS = [
    (r"^spare_", "spares"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^hold\d+$", "hold repair"),
    (r"^(load_slew|max_cap|max_length|wire)\d+$", "slew and load repair"),
    (r"^(rebuffer|split|remap|clone|gate_clone)\d+$", "setup repair"),
    (r"^(antbuf|antload|ANTENNA_)\d*", "antenna repair"),
    (r"^(clk|clkbuf_|clkload|delaybuf)", "clock tree"),
]

SKIPPED = r"__(tapvpwrvgnd|fill|decap|diode)_"
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(", re.M)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return {match.group(2).lstrip("\\"): match.group(1) for match in INSTANCE.finditer(text)}


def origin_of(name, cell):
    for pattern, origin in ORIGINS:
        if re.search(pattern, name):
            return origin
    if cell.endswith("__conb_1"):
        return "tie cells"
    return "synthesis"


def short(cell):
    return cell.split("__")[-1]


# =============================================================================
# Tables
# =============================================================================

def table(title, rows, total):
    print()
    print(title)
    print()
    print(f"{'':36s} {'cells':>7s} {'mW':>8s} {'share':>6s}")
    for key, (count, power) in sorted(rows.items(), key=lambda item: -item[1][1]):
        share = 100.0 * power / total if total else 0.0
        print(f"{key:36s} {count:7d} {power * 1e3:8.3f} {share:5.1f}%")
    count = sum(value[0] for value in rows.values())
    power = sum(value[1] for value in rows.values())
    print(f"{'total':36s} {count:7d} {power * 1e3:8.3f}")


def add(rows, key, power):
    count, total = rows.get(key, (0, 0.0))
    rows[key] = (count + 1, total + power)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power_dir", help="sign-off power folder (instances.tsv, clocks.log)")
    parser.add_argument("build_dir", help="build folder with synth/ and flow/")
    parser.add_argument("--top", type=int, default=20, help="cell kinds listed")
    args = parser.parse_args()

    groups = {}
    with open(f"{args.power_dir}/clocks.log") as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP":
                groups[fields[2]] = fields[1]
    if not groups:
        sys.exit("power_breakdown: clocks.log names no group")

    netlists = [(stage, read_netlist(f"{args.build_dir}/{path}")) for stage, path in STAGES]

    by_group = {}
    by_cell = {}
    by_origin = {}
    by_sizing = {}
    with open(f"{args.power_dir}/instances.tsv") as handle:
        next(handle)
        for line in handle:
            name, cell, _, _, _, total = line.rstrip("\n").split("\t")
            if re.search(SKIPPED, cell) or not cell.startswith("sky130_fd_sc_hd"):
                continue
            group = groups.get(name, "combinational")
            power = float(total)
            add(by_group, group, power)
            if group == "clock":
                continue

            # Sizes are compared from the scan swap on.
            masters = [(stage, cells[name]) for stage, cells in netlists if name in cells]
            added = masters[0][0] if masters else "detail route"
            masters = [item for item in masters if item[0] != "synthesis"] or [(added, cell)]
            first = masters[0][1]
            sized = None
            last = first
            for stage, master in masters[1:] + [("detail route", cell)]:
                if master != last:
                    sized = stage
                    last = master
            origin = origin_of(name, cell)

            add(by_cell, f"{group[:4]} {short(cell)}", power)
            add(by_origin, f"{origin}, {added}", power)
            if sized is not None and origin == "synthesis" and cell != first:
                change = "resized at " + sized
                add(by_sizing, f"{change}, {short(first)} to {short(cell)}", power)

    total = sum(value[1] for value in by_group.values())
    logic = sum(value[1] for key, value in by_group.items() if key != "clock")
    table("Cells outside the macros by group", by_group, total)
    kinds = dict(sorted(by_cell.items(), key=lambda item: -item[1][1])[:args.top])
    others = [value for key, value in by_cell.items() if key not in kinds]
    kinds["other kinds"] = (sum(value[0] for value in others), sum(value[1] for value in others))
    table("Sequential and combinational cells by kind", kinds, logic)
    table("Sequential and combinational cells by origin and stage", by_origin, logic)
    sizes = dict(sorted(by_sizing.items(), key=lambda item: -item[1][1])[:args.top])
    table("Synthesis cells resized in the flow, by stage and size", sizes, logic)


if __name__ == "__main__":
    main()
