#!/usr/bin/env python3
# =============================================================================
# clock_gate_enables.py -- clock gates turned into flop enables
# =============================================================================

import json
import sys

GATE_CELL = "sky130_fd_sc_hd__sdlclkp_1"

source, target, top = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)
module = design["modules"][top]
cells = module["cells"]


def parameter(value):
    return int(value, 2) if isinstance(value, str) else value


# Gate outputs
gates = {}
for name, cell in cells.items():
    if cell["type"] == GATE_CELL:
        gates[cell["connections"]["GCLK"][0]] = cell["connections"]
if not gates:
    sys.exit("%s: no clock gate found" % source)

signals = [net["bits"] for net in module["netnames"].values()]
signals += [port["bits"] for port in module["ports"].values()]
signals += [bits for cell in cells.values() for bits in cell["connections"].values()]
next_bit = 1 + max(bit for bits in signals for bit in bits if isinstance(bit, int))

# The latch is open while the clock is low, so the flop behind a gate loads
# at a rising edge exactly when GATE or SCE was high just before it. That is
# an enable on the ungated clock.
enables = {}
for gated_clock, pins in gates.items():
    enables[gated_clock] = next_bit
    cells["enable_%d" % next_bit] = {
        "hide_name": 1,
        "type": "$or",
        "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": pins["GATE"], "B": pins["SCE"], "Y": [next_bit]},
    }
    next_bit += 1

# Gated flops
converted = 0
for name, cell in cells.items():
    if cell["type"] == GATE_CELL:
        continue
    gated = [port for port, bits in cell["connections"].items() if any(bit in gates for bit in bits)]
    if not gated:
        continue
    if cell["type"] != "$dff" or gated != ["CLK"] or parameter(cell["parameters"]["CLK_POLARITY"]) != 1:
        sys.exit("%s: gated clock reaches %s of %s %s" % (source, ",".join(gated), cell["type"], name))
    gated_clock = cell["connections"]["CLK"][0]
    if gates[gated_clock]["CLK"][0] in gates:
        sys.exit("%s: clock gate behind a clock gate at %s" % (source, name))
    cell["type"] = "$dffe"
    cell["parameters"]["EN_POLARITY"] = 1
    cell["port_directions"]["EN"] = "input"
    cell["connections"]["CLK"] = gates[gated_clock]["CLK"]
    cell["connections"]["EN"] = [enables[gated_clock]]
    converted += 1

for name in [name for name, cell in cells.items() if cell["type"] == GATE_CELL]:
    del cells[name]
for name in [name for name, net in module["netnames"].items() if any(bit in gates for bit in net["bits"])]:
    del module["netnames"][name]

with open(target, "w") as handle:
    json.dump(design, handle)
print("%d clock gates, %d flops given enables" % (len(gates), converted))
