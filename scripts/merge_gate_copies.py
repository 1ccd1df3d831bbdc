#!/usr/bin/env python3
# =============================================================================
# merge_gate_copies.py -- fold clock-gate copies back into their originals
# =============================================================================

import re
import sys

COPY_PREFIX = "clk_gate_clone"
PASS_CELLS = re.compile(r"__(buf_|clkbuf|bufbuf|dlygate|clkdlybuf|dlymetal)\w*$")
INVERTERS = re.compile(r"__(inv|clkinv|bufinv)_\w*$")
INSTANCE = re.compile(r"(\n\s*)(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^)]*)\)")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: merge_gate_copies.py NETLIST.v OUTPUT.v")
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, pins = match.group(2), match.group(3), match.group(4)
        nets = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        cells[name] = (master, nets, match.span())
        for pin in OUTPUT_PINS:
            if pin in nets:
                drivers[nets[pin]] = name

    # Repair buffers the enables of a copy apart from its original's, so
    # both are traced back through buffers to the net they come from. The
    # scan enable tree of release 1.4 is built of inverters, so inverters
    # are passed too and their count is kept by its parity. bufinv is an
    # inverter, although its name begins as a buffer's.
    def source_net(net):
        inverted = False
        for _ in range(len(cells)):
            if net not in drivers:
                break
            master, nets, _ = cells[drivers[net]]
            if "A" not in nets:
                break
            if INVERTERS.search(master):
                inverted = not inverted
            elif not PASS_CELLS.search(master):
                break
            net = nets["A"]
        return net, inverted

    gates = {name: cell for name, cell in cells.items() if "dlclkp" in cell[0]}

    def enables(name):
        nets = gates[name][1]
        return source_net(nets.get("GATE", "")), source_net(nets.get("SCE", ""))

    originals = {}
    for name in gates:
        if not name.startswith(COPY_PREFIX):
            originals.setdefault(enables(name), []).append(name)

    renamed = {}
    removed = []
    for name in sorted(gates):
        if not name.startswith(COPY_PREFIX):
            continue
        # Gates of one enable are equal, so a copy of either merges into the
        # first by name.
        found = sorted(originals.get(enables(name), []))
        if not found:
            sys.exit("merge_gate_copies: %s has no original" % name)
        renamed[gates[name][1]["GCLK"]] = gates[found[0]][1]["GCLK"]
        removed.append(gates[name][2])
        print("%s merged into %s" % (name, found[0]))
    if not removed:
        sys.exit("merge_gate_copies: no clock-gate copy in %s" % source)

    for start, end in sorted(removed, reverse=True):
        text = text[:start] + text[end:]
    text = CONNECTION.sub(lambda m: ".%s(%s)" % (m.group(1), renamed.get(m.group(2).strip(), m.group(2))), text)

    with open(target, "w") as handle:
        handle.write(text)
    print("merge_gate_copies: %d copies merged" % len(removed))


if __name__ == "__main__":
    main()
