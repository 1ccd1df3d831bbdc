#!/usr/bin/env python3
# =============================================================================
# spare_flop_used.py -- a spare flop taken by a metal fix
# =============================================================================
"""Writes a copy of a final DEF and netlist in which one spare flop is used.
The flop takes the clock, reset and scan enable of the nearest chained
sdfrtp flop. With --stitched it also joins that flop's chain just ahead of
it, in metal: its scan data take the chain net, and its Q drives the chained
flop's scan data. Without it the flop is left off the chain."""

import argparse
import re
import sys

CONNECTION = r"\(\s*%s\s+%s\s*\)"


def def_nets(lines):
    """Net statements of the NETS section as [first line, last line] pairs."""
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS\s+\d+\s*;", line))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    statements = []
    first = None
    for index in range(start + 1, end):
        if re.match(r"\s*- ", lines[index]):
            first = index
        if first is not None and lines[index].rstrip().endswith(";"):
            statements.append([first, index])
            first = None
    return start, end, statements


def net_of(lines, statements, inst, pin):
    pattern = re.compile(CONNECTION % (re.escape(inst), re.escape(pin)))
    for first, last in statements:
        text = "".join(lines[first:last + 1])
        if pattern.search(text):
            return first, last, text.split()[1]
    sys.exit("no net holds %s %s" % (inst, pin))


def move_def(lines, statements, inst, pin, target):
    """Takes a pin off its net and puts it on the net that starts at line
    target."""
    first, last, _ = net_of(lines, statements, inst, pin)
    pattern = re.compile(r"\s*" + CONNECTION % (re.escape(inst), re.escape(pin)))
    for index in range(first, last + 1):
        lines[index] = pattern.sub("", lines[index])
    if target is not None:
        head = lines[target].split()
        lines[target] = lines[target].replace(head[1], "%s ( %s %s )" % (head[1], inst, pin), 1)


def verilog_name(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spare", default="spare_00_sdfrtp_1_0")
    parser.add_argument("--stitched", action="store_true")
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-netlist", required=True)
    args = parser.parse_args()

    with open(args.def_in) as handle:
        lines = handle.readlines()
    spare = args.spare
    scan_net = spare.rsplit("_sdfrtp", 1)[0] + "_scan_q"

    # Nearest chained sdfrtp flop
    places = {}
    for line in lines:
        found = re.match(r"\s*- (\S+) sky130_fd_sc_hd__sdfrtp_\d+ \+ \w+ \( (\d+) (\d+) \)", line)
        if found:
            places[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    if spare not in places:
        sys.exit("%s is not in %s" % (spare, args.def_in))
    start, end, statements = def_nets(lines)
    sx, sy = places[spare]
    chained = None
    for name, (x, y) in sorted(places.items(), key=lambda item: abs(item[1][0] - sx) + abs(item[1][1] - sy)):
        if not name.startswith("spare_") and "_tie_lo" not in net_of(lines, statements, name, "SCD")[2]:
            chained = name
            break

    # DEF
    moved = ["CLK", "RESET_B"] + (["SCE", "SCD"] if args.stitched else [])
    for pin in moved:
        target = net_of(lines, statements, chained, pin)[0]
        move_def(lines, statements, spare, pin, target)
    if args.stitched:
        move_def(lines, statements, chained, "SCD", None)
        lines[end:end] = ["    - %s ( %s Q ) ( %s SCD ) + USE SIGNAL ;\n" % (scan_net, spare, chained)]
        count = int(lines[start].split()[1])
        lines[start] = "NETS %d ;\n" % (count + 1)
    with open(args.out_def, "w") as handle:
        handle.writelines(lines)

    # Netlist
    with open(args.netlist) as handle:
        text = handle.read()
    block = r"(sky130_fd_sc_hd__sdfrtp_\d+ %s\s*\()(.*?)(\);)"
    found = re.search(block % re.escape(verilog_name(chained)), text, re.S)
    if not found:
        sys.exit("%s is not in %s" % (chained, args.netlist))
    pins = dict(re.findall(r"\.(\w+)\(((?:\\\S+ )|[^()]*?)\)", found.group(2)))
    if args.stitched:
        text = text[:found.start(2)] + found.group(2).replace(".SCD(%s)" % pins["SCD"], ".SCD(%s)" % scan_net) + \
            text[found.end(2):]
    found = re.search(block % re.escape(spare), text, re.S)
    body = found.group(2)
    for pin in moved:
        body = re.sub(r"\.%s\([^()]*\)" % pin, lambda match: ".%s(%s)" % (pin, pins[pin]), body)
    if args.stitched:
        body += ",\n    .Q(%s)" % scan_net
    text = text[:found.start(2)] + body + text[found.end(2):]
    if args.stitched:
        text = re.sub(r"(\n wire )", r"\n wire %s;\1" % scan_net, text, count=1)
    with open(args.out_netlist, "w") as handle:
        handle.write(text)

    print("%s takes %s of %s%s" % (spare, ", ".join(moved), chained,
                                    ", ahead of it on its chain" if args.stitched else ", off the chain"))


if __name__ == "__main__":
    main()
