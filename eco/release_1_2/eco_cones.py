#!/usr/bin/env python3
# =============================================================================
# eco_cones.py -- changed logic cones between two synthesized netlists
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict, deque


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Liberty
# =============================================================================

def read_liberty(paths):
    """Pin directions of every cell, and whether the cell holds state."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = {"pins": {}, "state": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r'\s*(ff|latch|statetable|memory)\s*\(', line):
                    cell["state"] = True
                match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*bus\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1) + "[]"
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    cell["pins"][pin] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    cell.setdefault("functions", {})[pin] = match.group(1)
    return cells


# =============================================================================
# Netlist
# =============================================================================

class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.parse(path)

    @staticmethod
    def bits(kind, width, name):
        if width is None:
            return [name]
        high, low = (int(value) for value in width)
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        if re.search(r'^\s*assign\b', text, re.M):
            fail(f"{path}: assign statements are not supported")
        for match in re.finditer(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);', text, re.M):
            kind = match.group(1)
            width = (match.group(2), match.group(3)) if match.group(2) else None
            for name in match.group(4).split(","):
                name = name.strip()
                if kind == "inout":
                    fail(f"{path}: inout port {name}")
                target = self.inputs if kind == "input" else self.outputs
                target.extend(self.bits(kind, width, name))
        cell_pattern = re.compile(r'^\s*(sky130_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.M | re.S)
        pin_pattern = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)')
        for match in cell_pattern.finditer(text):
            master, name, body = match.group(1), match.group(2), match.group(3)
            name = name.lstrip("\\").strip()
            pins = {}
            for pin in pin_pattern.finditer(body):
                net = pin.group(2)
                if net is None:
                    continue
                if net.startswith("{"):
                    items = [item.strip() for item in net.strip("{} \n").split(",")]
                    for index, item in enumerate(items):
                        pins[f"{pin.group(1)}[{len(items) - 1 - index}]"] = item.lstrip("\\").strip()
                    continue
                pins[pin.group(1)] = net.strip().lstrip("\\")
            if name in self.instances:
                fail(f"{path}: instance {name} twice")
            self.instances[name] = (master, pins)
        if not self.instances:
            fail(f"{path}: no cell instances read")


# =============================================================================
# Cut at the state elements
# =============================================================================

def direction_of(cells, master, pin):
    pins = cells[master]["pins"]
    if pin in pins:
        return pins[pin]
    return pins.get(re.sub(r'\[\d+\]$', '[]', pin))


def classify(netlist, cells):
    """Drivers of every net, the endpoints and the cells that hold state."""
    drivers = {}
    loads = defaultdict(list)
    state = set()
    for name in netlist.inputs:
        drivers[name] = ("port", name)
    for name, (master, pins) in netlist.instances.items():
        if master not in cells:
            fail(f"cell {master} of {name} is in no Liberty file")
        info = cells[master]
        if info["state"]:
            state.add(name)
        for pin, net in pins.items():
            direction = direction_of(cells, master, pin)
            if direction is None:
                fail(f"pin {pin} of {master} is in no Liberty file")
            if direction == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = ("pin", name, pin)
            else:
                loads[net].append((name, pin))
    endpoints = {}
    for name in state:
        master, pins = netlist.instances[name]
        for pin, net in pins.items():
            if direction_of(cells, master, pin) != "output":
                endpoints[f"{name}/{pin}"] = net
    for name in netlist.outputs:
        endpoints[f"port:{name}"] = name
    return drivers, loads, state, endpoints


def sanitize(text):
    return re.sub(r'[^A-Za-z0-9_]', '_', text)


def write_cut(netlist, cells, module, drivers, state, endpoints, leaf_names, endpoint_names, path):
    """The logic between state elements and ports, with their pins as ports."""
    comb = [name for name in netlist.instances if name not in state]
    net_names = {}

    def net_name(net):
        driver = drivers.get(net)
        if driver is None:
            fail(f"net {net} has no driver")
        if driver[0] == "port" or driver[1] in state:
            key = driver[1] if driver[0] == "port" else f"{driver[1]}/{driver[2]}"
            return leaf_names[key]
        if net not in net_names:
            net_names[net] = f"n{len(net_names)}"
        return net_names[net]

    lines = []
    ports = [leaf_names[key] for key in sorted(leaf_names)] + \
            [endpoint_names[key] for key in sorted(endpoints)]
    lines.append(f"module {module} ({', '.join(ports)});")
    for key in sorted(leaf_names):
        lines.append(f"  input {leaf_names[key]};")
    for key in sorted(endpoints):
        lines.append(f"  output {endpoint_names[key]};")
    body = []
    wires = set()
    for index, name in enumerate(comb):
        master, pins = netlist.instances[name]
        connections = ", ".join(f".{pin}({net_name(net)})" for pin, net in sorted(pins.items()))
        body.append(f"  {master} c{index} ({connections});")
    for key in sorted(endpoints):
        body.append(f"  assign {endpoint_names[key]} = {net_name(endpoints[key])};")
    wires = sorted(set(net_names.values()))
    for wire in wires:
        lines.append(f"  wire {wire};")
    lines.extend(body)
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def leaves_of(netlist, cells, state):
    leaves = set(netlist.inputs)
    for name in state:
        master, pins = netlist.instances[name]
        for pin in pins:
            if direction_of(cells, master, pin) == "output":
                leaves.add(f"{name}/{pin}")
    return leaves


# =============================================================================
# Comparison
# =============================================================================

def prove_equal(work, liberty, old_cut, new_cut, endpoint_names):
    """Endpoints of the two cuts whose functions differ, each decided by SAT."""
    names_by_port = {name: key for key, name in endpoint_names.items()}
    aigs = []
    for cut, module in ((old_cut, "gold"), (new_cut, "gate")):
        aig = cut.replace(".v", ".aig")
        script = cut.replace(".v", ".ys")
        with open(script, "w") as handle:
            handle.write(f"read_liberty -ignore_miss_func {liberty}\nread_verilog {cut}\n")
            handle.write(f"hierarchy -top {module}\nflatten\nopt_clean\ntechmap\nopt -fast\naigmap\n")
            handle.write(f"opt_clean\nwrite_aiger -map {aig}.map {aig}\n")
        status = subprocess.run(["yosys", "-q", "-l", script + ".log", script],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        if status.returncode != 0:
            fail(f"yosys failed on {cut}, see {script}.log")
        aigs.append(aig)
    maps = []
    for aig in aigs:
        with open(aig + ".map") as handle:
            maps.append([line.split() for line in handle if line.startswith(("input", "output"))])
    if [(kind, index, name) for kind, index, _, name in maps[0]] != \
            [(kind, index, name) for kind, index, _, name in maps[1]]:
        fail("the two cuts have their inputs and outputs in another order")
    outputs = {int(index): name for kind, index, _, name in maps[0] if kind == "output"}

    # One miter output for each endpoint pair, each solved on its own with
    # no conflict limit after the equal nodes are merged. Constant outputs
    # have no name in the map, so each of them must be proved equal.
    log = os.path.join(work, "sat.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys-abc", "-c", f"miter -m -n {aigs[0]} {aigs[1]}; strash; fraig -C 10000; &get; &sat3 -s -v"],
                                stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        fail(f"the SAT run failed, see {log}")
    results = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r'Output\s+(\d+)\s*:\s*(SATISFIABLE|UNSATISFIABLE)', line)
            if match:
                results[int(match.group(1))] = match.group(2)
            elif line.startswith("Output"):
                fail(f"undecided or unread output: {line.strip()}")
    if sorted(results) != list(range(len(endpoint_names))):
        fail(f"{len(results)} outputs decided of {len(endpoint_names)}, see {log}")
    found = set()
    for index, result in results.items():
        if index not in outputs:
            if result != "UNSATISFIABLE":
                fail(f"output {index}, which has no name, differs")
            continue
        name = outputs[index]
        if name not in names_by_port:
            fail(f"output {name} is no endpoint")
        if result == "SATISFIABLE":
            found.add(names_by_port[name])
    return found, len(results)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="changed logic cones between two netlists")
    parser.add_argument("--liberty", action="append", required=True, help="cell library with functions")
    parser.add_argument("--macro-liberty", action="append", default=[], help="macro views, pins only")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    cells = read_liberty(args.liberty + args.macro_liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)
    old_drivers, old_loads, old_state, old_endpoints = classify(old, cells)
    new_drivers, new_loads, new_state, new_endpoints = classify(new, cells)

    # Registers, clock gates and macros must be the same in both
    if old_state != new_state:
        only_old = sorted(old_state - new_state)[:10]
        only_new = sorted(new_state - new_state)[:10]
        fail(f"state elements differ: only old {only_old}, only new {sorted(new_state - old_state)[:10]}")
    if set(old.inputs) != set(new.inputs) or set(old.outputs) != set(new.outputs):
        fail("the ports differ")
    if set(old_endpoints) != set(new_endpoints):
        fail("the endpoints differ: " + str(sorted(set(old_endpoints) ^ set(new_endpoints))[:10]))
    leaves = leaves_of(old, cells, old_state)
    if leaves != leaves_of(new, cells, new_state):
        fail("the state outputs differ")

    leaf_names = {key: f"l{index}_{sanitize(key)[:40]}" for index, key in enumerate(sorted(leaves))}
    endpoint_names = {key: f"e{index}_{sanitize(key)[:40]}" for index, key in enumerate(sorted(old_endpoints))}
    old_cut = os.path.join(args.work, "old_cut.v")
    new_cut = os.path.join(args.work, "new_cut.v")

    # Every endpoint is decided equal or not by SAT on its cone
    write_cut(old, cells, "gold", old_drivers, old_state, old_endpoints, leaf_names, endpoint_names, old_cut)
    write_cut(new, cells, "gate", new_drivers, new_state, new_endpoints, leaf_names, endpoint_names, new_cut)
    changed, decided = prove_equal(args.work, args.liberty[0], old_cut, new_cut, endpoint_names)
    if decided != len(old_endpoints):
        fail(f"{decided} endpoints decided of {len(old_endpoints)}")
    proven = len(old_endpoints) - len(changed)
    changed = sorted(changed)

    # Cells of the new netlist in the fan-in of the changed endpoints
    cone = set()
    queue = deque(new_endpoints[key] for key in changed)
    seen = set(queue)
    while queue:
        net = queue.popleft()
        driver = new_drivers[net]
        if driver[0] == "port" or driver[1] in new_state:
            continue
        name = driver[1]
        if name in cone:
            continue
        cone.add(name)
        for pin, input_net in new.instances[name][1].items():
            if direction_of(cells, new.instances[name][0], pin) != "output" and input_net not in seen:
                seen.add(input_net)
                queue.append(input_net)

    # The same endpoints' cones in the frozen netlist, for the ECO's bounds
    old_cone = set()
    queue = deque(old_endpoints[key] for key in changed)
    seen = set(queue)
    while queue:
        net = queue.popleft()
        driver = old_drivers[net]
        if driver[0] == "port" or driver[1] in old_state:
            continue
        name = driver[1]
        if name in old_cone:
            continue
        old_cone.add(name)
        for pin, input_net in old.instances[name][1].items():
            if direction_of(cells, old.instances[name][0], pin) != "output" and input_net not in seen:
                seen.add(input_net)
                queue.append(input_net)

    # Edits for the database: new cells, the nets into them from state
    # elements and ports, and the endpoints to move onto the new logic
    net_ids = {}

    def eco_net(net):
        driver = new_drivers[net]
        if driver[0] == "port":
            return f"port {driver[1]}"
        if driver[1] in new_state:
            return f"pin {driver[1]} {driver[2]}"
        if net not in net_ids:
            net_ids[net] = f"eco_net_{len(net_ids)}"
        return f"net {net_ids[net]}"

    def tcl_word(text):
        return "{" + text + "}"

    lines = ["# Generated by eco/eco_cones.py from the two synthesized netlists", ""]
    lines.append(f"# {len(old_endpoints)} endpoints, {len(changed)} changed, {len(cone)} cells in their cones")
    lines.append("set eco_cells {")
    for index, name in enumerate(sorted(cone)):
        master, pins = new.instances[name]
        connections = " ".join(f"{pin} {tcl_word(eco_net(net))}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{eco_cell_{index} {master} {tcl_word(name)} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for key in changed:
        lines.append(f"  {{{tcl_word(key)} {tcl_word(eco_net(new_endpoints[key]))}}}")
    lines.append("}")
    with open(args.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    masters = defaultdict(int)
    for name in cone:
        masters[new.instances[name][0]] += 1
    print(f"eco_cones: {len(old_endpoints)} endpoints, {proven} proven equal, {len(changed)} changed")
    print(f"eco_cones: {len(cone)} cells in the changed cones, {len(net_ids)} new nets")
    print(f"eco_cones: {len(old_cone)} cells of the frozen netlist in the same cones")
    for key in changed:
        print(f"changed {key}")


if __name__ == "__main__":
    main()
