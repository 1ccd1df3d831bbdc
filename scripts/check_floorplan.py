#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py -- placed block against floorplan and scan targets
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

# =============================================================================
# Targets of the block specification
# =============================================================================

MACRO_COUNT = 8
NORTH_ORIENT = "MX"
SOUTH_ORIENT = "R0"
END_CHANNEL_UM = 30.0
END_CHANNEL_TOLERANCE_UM = 3.0
MIN_GAP_UM = 60.0
UTILIZATION_PCT = 45.0
ASPECT = 1.5
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYERS = ("met4", "met5")
CHAIN_CLOCKS = ["clk"] * 7 + ["reg_clk"]
CHAIN_MARGIN = 0.10
NO_END_PATTERN = "stage1"
EDGE_PORTS = (r"^s_axis_main_", r"^s_axis_ref_", r"^m_axis_out_")
EDGE_DISTANCE_UM = 150.0
READ_PINS = r"^dout1\["
PORT0_PINS = r"^(din0|addr0|wmask0)\[|^(csb0|web0)$"
READ_DISTANCE_UM = 100.0
BANK_BUFFERS_PLACED = 7
BANK_BUFFERS_ROUTED = 35
READBACK_PINS = r"^dout0\["
READBACK_OFFSET_UM = 6.0
READBACK_DEPTH_UM = 20.0
READBACK_TOLERANCE_UM = 0.001

PIN_EDGES = [
    (r"^(clk|reg_clk|rst_n|reg_rst_n)$", "west"),
    (r"^s_axis_main_", "west"),
    (r"^reg_", "west"),
    (r"^m_axis_out_", "east"),
    (r"^s_axis_ref_", "south"),
    (r"^(scan_|test_mode$)", "north"),
]

DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MYR90", "FE": "MXR90"}


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, group, message):
        self.failures.append((group, message))

    def expect(self, condition, group, message):
        if not condition:
            self.fail(group, message)


# =============================================================================
# Readers
# =============================================================================

def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                match = re.match(r"set\s+(\w+)\s+(.+?)\s*(;.*)?$", line)
                if match:
                    value = match.group(2)
                    if value.startswith("{") and value.endswith("}"):
                        value = value[1:-1].split()
                    settings[match.group(1)] = value
    return settings


def read_pin_order(path):
    groups = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if words[0] == "edge":
                groups.append({"edge": words[1], "layer": words[2], "from": float(words[3]),
                               "to": float(words[4]), "entries": []})
            else:
                groups[-1]["entries"].extend(words)
    return groups


def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            for site in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", handle.read(), re.S | re.M):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", site.group(2))
                macros[site.group(1)] = {"class": "SITE", "pins": {},
                                         "size": (float(size.group(1)), float(size.group(2)))}
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "box": None}
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macros[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "RECT" and pin is not None:
                    rect = [float(v) for v in words[1:] if re.fullmatch(r"-?[\d.]+", v)][-4:]
                    box = macros[name]["pins"][pin]["box"] or rect
                    macros[name]["pins"][pin]["box"] = [min(box[0], rect[0]), min(box[1], rect[1]),
                                                        max(box[2], rect[2]), max(box[3], rect[3])]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design["units"] = float(match.group(1))
    units = design["units"]
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / units for v in match.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count, _, step, _ = row.groups()
        design["rows"].append((int(x) / units, int(y) / units,
                               (int(x) + int(count) * int(step)) / units, site))


    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        component = {"master": words[2], "location": None, "orient": None}
        if placed:
            component["location"] = (int(placed.group(2)) / units, int(placed.group(3)) / units)
            component["orient"] = DEF_ORIENT[placed.group(4)]
        design["components"][words[1]] = component

    for statement in def_statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        design["pins"].setdefault(words[1], []).append({
            "net": net.group(1) if net else words[1],
            "layer": layer.group(1) if layer else None,
            "location": (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
        })

    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
    return design


# =============================================================================
# Checks
# =============================================================================

def macro_rows(design, library):
    macros = [(name, c) for name, c in design["components"].items()
              if library.get(c["master"], {}).get("class") == "BLOCK"]
    rows = defaultdict(list)
    for name, component in macros:
        if component["location"] is not None:
            rows[component["location"][1]].append((component["location"][0], name, component))
    return macros, [sorted(rows[y]) for y in sorted(rows, reverse=True)]


def row_height(design, library):
    return library[design["rows"][0][3]]["size"][1]


def core_box(design, library):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + row_height(design, library))


def check_macros(design, library, settings, report):
    macros, rows = macro_rows(design, library)
    report.expect(len(macros) == MACRO_COUNT, "macros",
                  "%d macros found, the floorplan has %d" % (len(macros), MACRO_COUNT))
    for name, component in macros:
        report.expect(component["location"] is not None, "macros", "%s is not placed" % name)
    if len(rows) != 2 or any(len(row) != 4 for row in rows):
        report.fail("macros", "macros stand in %d rows of %s, not two rows of four"
                    % (len(rows), [len(row) for row in rows]))
        return

    report.expect(settings.get("macro_north_orient") == NORTH_ORIENT, "macros",
                  "settings turn the north row %s, the floorplan needs %s"
                  % (settings.get("macro_north_orient"), NORTH_ORIENT))
    report.expect(settings.get("macro_south_orient") == SOUTH_ORIENT, "macros",
                  "settings turn the south row %s, the floorplan needs %s"
                  % (settings.get("macro_south_orient"), SOUTH_ORIENT))

    core = core_box(design, library) if design["rows"] else design["die"]
    pitch = float(settings["macro_y_pitch"])
    offset = float(settings["macro_y_offset"])
    for row, orient, parity, patterns in ((rows[0], NORTH_ORIENT, "even", settings["macro_north_row"]),
                                          (rows[1], SOUTH_ORIENT, "odd", settings["macro_south_row"])):
        for column, (x, name, component) in enumerate(row):
            report.expect(component["orient"] == orient, "macros",
                          "%s is turned %s, its row needs %s" % (name, component["orient"], orient))
            report.expect(parity in name, "macros", "%s stands in the %s-bin row" % (name, parity))
            kind = "weight" if column < 2 else "norm"
            report.expect(kind in name, "macros", "%s stands where a %s macro belongs" % (name, kind))
            pattern = patterns[column].replace("*", ".*")
            report.expect(re.fullmatch(pattern, name) is not None, "macros",
                          "%s stands in column %d, the settings put %s there" % (name, column, patterns[column]))
            width, height = library[component["master"]]["size"]
            top = component["location"][1] + height
            steps = (top - offset) / pitch
            report.expect(abs(steps - round(steps)) < 1e-3, "macros",
                          "%s has its top edge at %.3f um, off the %.1f um grid plus %.1f um"
                          % (name, top, pitch, offset))

        width = library[row[0][2]["master"]]["size"][0]
        west = row[0][0] - core[0]
        east = core[2] - (row[-1][0] + width)
        for side, channel in (("west", west), ("east", east)):
            report.expect(abs(channel - END_CHANNEL_UM) <= END_CHANNEL_TOLERANCE_UM, "macros",
                          "%s end channel of %.2f um, the floorplan needs %.0f +- %.0f um"
                          % (side, channel, END_CHANNEL_UM, END_CHANNEL_TOLERANCE_UM))
        gaps = [row[i + 1][0] - (row[i][0] + width) for i in range(len(row) - 1)]
        for gap in gaps:
            report.expect(gap >= MIN_GAP_UM, "macros", "macro gap of %.2f um, under %.0f um" % (gap, MIN_GAP_UM))
        report.expect(max(gaps) - min(gaps) < 1.0, "macros",
                      "macro gaps differ: %s um" % ", ".join("%.2f" % g for g in gaps))

    band = float(settings["macro_outer_band"])
    height = library[rows[0][0][2]["master"]]["size"][1]
    north = core[3] - (rows[0][0][2]["location"][1] + height)
    south = rows[1][0][2]["location"][1] - core[1]
    report.expect(north >= band, "macros", "north band of %.2f um, under %.0f um" % (north, band))
    report.expect(south >= band, "macros", "south band of %.2f um, under %.0f um" % (south, band))


def check_keepouts(design, library, settings, report):
    halo = float(settings["macro_halo"])
    macros, _ = macro_rows(design, library)
    boxes = []
    for name, component in macros:
        width, height = library[component["master"]]["size"]
        x, y = component["location"]
        boxes.append((name, x - halo, y - halo, x + width + halo, y + height + halo))

    inside = []
    for name, component in design["components"].items():
        master = library.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["location"] is None:
            continue
        x, y = component["location"]
        width, height = master["size"]
        for macro, lx, ly, ux, uy in boxes:
            if x < ux - 1e-6 and x + width > lx + 1e-6 and y < uy - 1e-6 and y + height > ly + 1e-6:
                inside.append("%s in the keep-out of %s" % (name, macro))
    for message in inside[:10]:
        report.fail("keepouts", message)
    if len(inside) > 10:
        report.fail("keepouts", "%d more cells in macro keep-outs" % (len(inside) - 10))

    height = row_height(design, library) if design["rows"] else 0.0
    for x, y, end, site in design["rows"]:
        for macro, lx, ly, ux, uy in boxes:
            if x < ux - 1e-6 and end > lx + 1e-6 and y < uy - 1e-6 and y + height > ly + 1e-6:
                report.fail("keepouts", "row at (%.2f, %.2f) enters the keep-out of %s" % (x, y, macro))


def expand_entries(entries, names):
    result = []
    for entry in entries:
        if entry in names:
            result.append(entry)
            continue
        bits = []
        for name in names:
            match = re.fullmatch(re.escape(entry) + r"\[(\d+)\]", name)
            if match:
                bits.append((int(match.group(1)), name))
        result.extend(name for _, name in sorted(bits))
    return result


def check_pins(design, library, settings, groups, report):
    die = design["die"]
    signal_pins = {name: shapes[0] for name, shapes in design["pins"].items()
                   if shapes[0]["use"] not in ("POWER", "GROUND")}
    centre = ((die[0] + die[2]) / 2.0, (die[1] + die[3]) / 2.0)
    listed = set()
    for group in groups:
        edge = group["edge"]
        names = expand_entries(group["entries"], signal_pins)
        previous = None
        for name in names:
            listed.add(name)
            pin = signal_pins[name]
            if pin["location"] is None:
                report.fail("pins", "%s is not placed" % name)
                continue
            x, y = pin["location"]
            side = {"west": abs(x - die[0]), "east": abs(x - die[2]),
                    "south": abs(y - die[1]), "north": abs(y - die[3])}
            report.expect(side[edge] < 1.0, "pins", "%s is not on the %s edge" % (name, edge))
            report.expect(pin["layer"] == group["layer"], "pins",
                          "%s is on %s, the pin order gives %s" % (name, pin["layer"], group["layer"]))
            along = (y - centre[1]) if edge in ("west", "east") else (x - centre[0])
            report.expect(group["from"] - 1.0 <= along <= group["to"] + 1.0, "pins",
                          "%s lies %.2f um from the middle of its edge, outside %.0f to %.0f"
                          % (name, along, group["from"], group["to"]))
            report.expect(previous is None or along > previous, "pins",
                          "%s is out of the pin order" % name)
            previous = along

        for pattern, target in PIN_EDGES:
            for name in names:
                if re.search(pattern, name):
                    report.expect(edge == target, "pins",
                                  "the pin order puts %s on the %s edge, its edge is %s" % (name, edge, target))

    for name in sorted(set(signal_pins) - listed):
        report.fail("pins", "%s is missing from the pin order" % name)

    # Reference pins below the gap between the second and third south macros
    _, rows = macro_rows(design, library)
    if len(rows) == 2 and len(rows[1]) == 4:
        width = library[rows[1][1][2]["master"]]["size"][0]
        low, high = rows[1][1][0] + width, rows[1][2][0]
        for name, pin in signal_pins.items():
            if name.startswith("s_axis_ref_") and pin["location"] is not None:
                report.expect(low <= pin["location"][0] <= high, "pins",
                              "%s at x %.2f um is not below the middle gap (%.2f to %.2f um)"
                              % (name, pin["location"][0], low, high))

    for name, shapes in design["pins"].items():
        if shapes[0]["use"] not in ("POWER", "GROUND"):
            continue
        for shape in shapes:
            report.expect(shape["layer"] == settings["strap_h_layer"], "pins",
                          "supply pin %s on %s" % (name, shape["layer"]))
            x = shape["location"][0] if shape["location"] else None
            report.expect(x is not None and (abs(x - die[0]) < 5.0 or abs(x - die[2]) < 5.0), "pins",
                          "supply pin %s is not on the west or east edge" % name)


def check_outline(design, library, settings, report):
    core = core_box(design, library)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in design["components"].items():
        master = library.get(component["master"])
        if master is None:
            report.fail("outline", "%s has no LEF view (%s)" % (name, component["master"]))
            continue
        if re.search(r"__(fill|decap)", component["master"]):
            continue
        used += master["size"][0] * master["size"][1]
    utilization = 100.0 * used / core_area
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    margin = float(settings["utilization_margin"])
    report.expect(float(settings["utilization_target"]) == UTILIZATION_PCT, "outline",
                  "settings aim at %s%% utilization, the target is %.0f%%"
                  % (settings["utilization_target"], UTILIZATION_PCT))
    report.expect(abs(utilization - UTILIZATION_PCT) <= margin, "outline",
                  "utilization %.2f%% (cells, taps and macros over the core), the target is %.0f +- %.1f%%"
                  % (utilization, UTILIZATION_PCT, margin))
    report.expect(abs(aspect - ASPECT) <= float(settings["aspect_margin"]), "outline",
                  "core aspect %.3f, the target is %.2f" % (aspect, ASPECT))
    return {"core_um": "%.2f x %.2f" % (core[2] - core[0], core[3] - core[1]),
            "utilization_pct": "%.2f" % utilization, "aspect": "%.3f" % aspect}


def check_layers(design, settings, report):
    order = ["li1", "met1", "met2", "met3", "met4", "met5"]
    for key in ("signal_layer_min", "signal_layer_max", "clock_layer_min", "clock_layer_max"):
        report.expect(settings.get(key) in SIGNAL_LAYERS, "layers",
                      "%s is %s, signals stay on met1 to met4" % (key, settings.get(key)))
    report.expect(settings.get("signal_layer_min") == SIGNAL_LAYERS[0] and
                  settings.get("signal_layer_max") == SIGNAL_LAYERS[-1], "layers",
                  "signal layers %s to %s, the target is met1 to met4"
                  % (settings.get("signal_layer_min"), settings.get("signal_layer_max")))
    for key in ("strap_v_layer", "strap_h_layer"):
        report.expect(settings.get(key) in SUPPLY_LAYERS, "layers",
                      "%s is %s, supply straps stay on met4 and met5" % (key, settings.get(key)))
    for name, shapes in design["pins"].items():
        for shape in shapes:
            if shape["use"] not in ("POWER", "GROUND") and shape["layer"] not in SIGNAL_LAYERS:
                report.fail("layers", "signal pin %s on %s" % (name, shape["layer"]))


def connectivity(design, library):
    components = design["components"]
    pin_net = {}
    net_loads = defaultdict(list)
    net_driver = {}
    net_ports = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                net_ports[net].append(pin)
                continue
            pin_net[(inst, pin)] = net
            master = library.get(components.get(inst, {}).get("master"), {})
            direction = master.get("pins", {}).get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                net_driver[net] = (inst, pin)
            elif direction == "INPUT":
                net_loads[net].append((inst, pin))
    return pin_net, net_loads, net_driver, net_ports


def check_edges(design, library, report):
    components = design["components"]
    pin_net, net_loads, net_driver, _ = connectivity(design, library)

    def signal_pins(inst, direction):
        master = library[components[inst]["master"]]
        return [p for p, v in master["pins"].items()
                if v["direction"] == direction and v["use"] not in ("POWER", "GROUND")]

    def is_flop(inst):
        return "SCD" in library[components[inst]["master"]]["pins"]

    def centre(inst):
        width, height = library[components[inst]["master"]]["size"]
        x, y = components[inst]["location"]
        return x + width / 2.0, y + height / 2.0

    def is_pass(inst):
        return len(signal_pins(inst, "INPUT")) == 1 and len(signal_pins(inst, "OUTPUT")) == 1

    worst = 0.0
    for name, shapes in design["pins"].items():
        if not any(re.search(p, name) for p in EDGE_PORTS) or shapes[0]["location"] is None:
            continue
        flops = set()
        nets = [shapes[0]["net"]]
        for _ in range(8):
            following = []
            for net in nets:
                if shapes[0]["direction"] == "INPUT":
                    for inst, _ in net_loads.get(net, []):
                        if is_flop(inst):
                            flops.add(inst)
                        elif is_pass(inst):
                            following.append(pin_net.get((inst, signal_pins(inst, "OUTPUT")[0])))
                elif net in net_driver:
                    inst = net_driver[net][0]
                    if is_flop(inst):
                        flops.add(inst)
                    elif is_pass(inst):
                        following.append(pin_net.get((inst, signal_pins(inst, "INPUT")[0])))
            nets = [n for n in following if n is not None]
        x, y = shapes[0]["location"]
        for flop in sorted(flops):
            fx, fy = centre(flop)
            distance = ((fx - x) ** 2 + (fy - y) ** 2) ** 0.5
            worst = max(worst, distance)
            report.expect(distance <= EDGE_DISTANCE_UM, "edges",
                          "%s stands %.1f um from its pin %s, over %.0f um"
                          % (flop, distance, name, EDGE_DISTANCE_UM))
    return {"edge_register_um": "%.1f" % worst}


def macro_point(component, master, x, y):
    """A point of a macro's LEF on the die, for the orientations of the rows."""
    width, height = master["size"]
    lx, ly = component["location"]
    if component["orient"] == "R0":
        return lx + x, ly + y
    if component["orient"] == "MX":
        return lx + x, ly + height - y
    if component["orient"] == "R180":
        return lx + width - x, ly + height - y
    if component["orient"] == "MY":
        return lx + width - x, ly + y
    return None


def macro_pin_centre(component, master, pin):
    box = master["pins"][pin]["box"]
    return macro_point(component, master, (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def macro_pin_box(component, master, pin):
    box = master["pins"][pin]["box"]
    corners = [macro_point(component, master, box[0], box[1]), macro_point(component, master, box[2], box[3])]
    if None in corners:
        return None
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def check_banks(design, library, report, buffer_limit):
    components = design["components"]
    pin_net, net_loads, net_driver, _ = connectivity(design, library)
    core = core_box(design, library)

    def master_of(inst):
        return library[components[inst]["master"]]

    def signal_pins(inst, direction):
        return [p for p, v in master_of(inst)["pins"].items()
                if v["direction"] == direction and v["use"] not in ("POWER", "GROUND")]

    def is_flop(inst):
        return "SCD" in master_of(inst)["pins"]

    def is_pass(inst):
        return len(signal_pins(inst, "INPUT")) == 1 and len(signal_pins(inst, "OUTPUT")) == 1

    def centre(inst):
        width, height = master_of(inst)["size"]
        x, y = components[inst]["location"]
        return x + width / 2.0, y + height / 2.0

    def read_flops(net):
        """Flops whose D input a net reaches through buffers and inverters.
        Antenna diodes have no output and are passed over."""
        flops, others = set(), set()
        nets = [net]
        for _ in range(buffer_limit + 1):
            following = []
            for current in nets:
                for inst, pin in net_loads.get(current, []):
                    if is_flop(inst) and pin == "D":
                        flops.add(inst)
                    elif not signal_pins(inst, "OUTPUT"):
                        continue
                    elif not is_flop(inst) and is_pass(inst):
                        following.append(pin_net.get((inst, signal_pins(inst, "OUTPUT")[0])))
                    else:
                        others.add(inst)
            nets = [n for n in following if n is not None]
        return flops, others

    def write_driver(net):
        """Flop behind a net through buffers and inverters, and the number of
        these, or why there is none."""
        for passed in range(buffer_limit + 1):
            if net not in net_driver:
                return None, "no driver"
            inst = net_driver[net][0]
            if is_flop(inst):
                return inst, passed
            if not signal_pins(inst, "INPUT"):
                return None, "tie"
            if not is_pass(inst):
                return None, "logic %s" % inst
            net = pin_net.get((inst, signal_pins(inst, "INPUT")[0]))
        return None, "more than %d buffers" % buffer_limit

    macros, _ = macro_rows(design, library)
    figures = {}
    longest = 0
    for name, component in sorted(macros):
        master = library[component["master"]]
        short = name.split(".")[-2] if name.count(".") else name
        if component["orient"] not in ("R0", "MX", "R180", "MY"):
            report.fail("banks", "%s is turned %s, its pins cannot be placed" % (name, component["orient"]))
            continue
        width, height = master["size"]
        lx, ly = component["location"]
        # Port 0 lies on the LEF's lower long edge.
        south = component["orient"] in ("R0", "MY")

        read = []
        written = []
        for pin in sorted(master["pins"]):
            net = pin_net.get((name, pin))
            if net is None:
                continue
            px, py = macro_pin_centre(component, master, pin)
            if re.search(READ_PINS, pin):
                flops, others = read_flops(net)
                for other in sorted(others):
                    report.fail("banks", "%s/%s reaches %s before its read register" % (name, pin, other))
                if not flops:
                    report.fail("banks", "%s/%s loads no read register" % (name, pin))
                for flop in sorted(flops):
                    fx, fy = centre(flop)
                    distance = ((fx - px) ** 2 + (fy - py) ** 2) ** 0.5
                    read.append(distance)
                    report.expect(distance <= READ_DISTANCE_UM, "banks",
                                  "read register %s stands %.1f um from %s/%s, over %.0f um"
                                  % (flop, distance, short, pin, READ_DISTANCE_UM))
            elif re.search(PORT0_PINS, pin):
                flop, reason = write_driver(net)
                if flop is None:
                    if reason != "tie":
                        report.fail("banks", "%s/%s has no port-0 register (%s)" % (name, pin, reason))
                    continue
                longest = max(longest, reason)
                fx, fy = centre(flop)
                written.append(((fx - px) ** 2 + (fy - py) ** 2) ** 0.5)
                in_band = core[1] <= fy < ly if south else ly + height < fy <= core[3]
                report.expect(in_band and lx <= fx <= lx + width, "banks",
                              "port-0 register %s of %s/%s at (%.1f, %.1f) is not in the %s band beside %s"
                              % (flop, short, pin, fx, fy, "south" if south else "north", short))

        for kind, distances in (("read", read), ("port0", written)):
            if not distances:
                report.fail("banks", "%s has no %s registers" % (name, kind))
                continue
            figures["%s_%s" % (kind, short)] = "%3d registers, worst %6.1f um, mean %6.1f um" % (
                len(distances), max(distances), sum(distances) / len(distances))
    figures["port0_buffers"] = "%d at most, bound %d" % (longest, buffer_limit)
    return figures


def check_readback(design, library, settings, report):
    components = design["components"]
    pin_net, net_loads, _, _ = connectivity(design, library)
    offset = READBACK_OFFSET_UM
    depth = READBACK_DEPTH_UM

    # The flow builds its strip from the keep-out and the read strip depth.
    flow_offset = float(settings["macro_halo"])
    flow_depth = float(settings["bank_read_depth"])
    report.expect((flow_offset, flow_depth) == (offset, depth), "readback",
                  "settings put the readback strip %.1f to %.1f um from the macros, the floorplan has %.1f to %.1f um"
                  % (flow_offset, flow_offset + flow_depth, offset, offset + depth))

    def master_of(inst):
        return library[components[inst]["master"]]

    def signal_pins(inst, direction):
        return [p for p, v in master_of(inst)["pins"].items()
                if v["direction"] == direction and v["use"] not in ("POWER", "GROUND")]

    def is_flop(inst):
        return "SCD" in master_of(inst)["pins"]

    def is_pass(inst):
        return len(signal_pins(inst, "INPUT")) == 1 and len(signal_pins(inst, "OUTPUT")) == 1

    def reached(net):
        """Cells and pins that a net reaches through buffers and inverters.
        Antenna diodes have no output and are passed over."""
        cells = []
        nets = [net]
        for _ in range(8):
            following = []
            for current in nets:
                for inst, pin in net_loads.get(current, []):
                    if not signal_pins(inst, "OUTPUT"):
                        continue
                    if not is_flop(inst) and is_pass(inst):
                        following.append(pin_net.get((inst, signal_pins(inst, "OUTPUT")[0])))
                    else:
                        cells.append((inst, pin))
            nets = [n for n in following if n is not None]
        return cells

    # Pair registers from the dout0 pins, through one select
    macros, _ = macro_rows(design, library)
    sources = defaultdict(list)
    selects = defaultdict(set)
    for name, component in sorted(macros):
        master = library[component["master"]]
        short = name.split(".")[-2] if name.count(".") else name
        for pin in sorted(master["pins"]):
            net = pin_net.get((name, pin))
            if net is None or not re.search(READBACK_PINS, pin):
                continue
            registers = set()
            for select, _ in reached(net):
                if is_flop(select):
                    report.fail("readback", "%s/%s reaches register %s without a select" % (short, pin, select))
                    continue
                for output in signal_pins(select, "OUTPUT"):
                    for register, register_pin in reached(pin_net.get((select, output))):
                        if is_flop(register) and register_pin == "D":
                            registers.add(register)
                            selects[register].add(select)
                        else:
                            report.fail("readback", "%s/%s reaches %s behind its select %s"
                                        % (short, pin, register, select))
            if len(registers) != 1:
                report.fail("readback", "%s/%s reaches %d registers through a select, not one"
                            % (short, pin, len(registers)))
            for register in registers:
                sources[register].append((name, pin))

    pairs = defaultdict(list)
    for register, pins in sorted(sources.items()):
        pair = tuple(sorted({macro for macro, _ in pins}))
        if len(pair) != 2:
            report.fail("readback", "%s takes dout0 of %d macros, not of a pair" % (register, len(pair)))
            continue
        pairs[pair].append(register)
    report.expect(len(pairs) == MACRO_COUNT // 2, "readback",
                  "%d macro pairs share readback registers, the floorplan has %d"
                  % (len(pairs), MACRO_COUNT // 2))

    # Strip along the dout0 pins of both macros, past the keep-out
    _, rows = macro_rows(design, library)
    figures = {}
    for pair, registers in sorted(pairs.items()):
        west, east = sorted(pair, key=lambda macro: components[macro]["location"][0])
        names = [macro.split(".")[-2] if macro.count(".") else macro for macro in (west, east)]
        neighbours = any(row[i][1] == west and row[i + 1][1] == east
                         for row in rows for i in range(len(row) - 1))
        if not neighbours:
            report.fail("readback", "%s and %s share readback registers but do not stand side by side" % tuple(names))
            continue
        boxes = []
        for macro in (west, east):
            master = library[components[macro]["master"]]
            for pin in master["pins"]:
                if re.search(READBACK_PINS, pin) and pin_net.get((macro, pin)) is not None:
                    boxes.append(macro_pin_box(components[macro], master, pin))
        if None in boxes:
            report.fail("readback", "%s or %s is turned so that its pins cannot be placed" % tuple(names))
            continue
        bottom = components[west]["location"][1]
        top = bottom + library[components[west]["master"]]["size"][1]
        if all(abs(box[1] - bottom) < 1e-6 for box in boxes):
            strip = (min(b[0] for b in boxes), bottom - offset - depth, max(b[2] for b in boxes), bottom - offset)
        elif all(abs(box[3] - top) < 1e-6 for box in boxes):
            strip = (min(b[0] for b in boxes), top + offset, max(b[2] for b in boxes), top + offset + depth)
        else:
            report.fail("readback", "the dout0 pins of %s and %s are not on one long edge" % tuple(names))
            continue

        outside = []
        midpoint = []
        select_count = 0
        for register in sorted(registers):
            cells = [("register", register)] + [("select", select) for select in sorted(selects[register])]
            select_count += len(cells) - 1
            for kind, cell in cells:
                if components[cell]["location"] is None:
                    report.fail("readback", "%s %s is not placed" % (kind, cell))
                    continue
                width, height = master_of(cell)["size"]
                x, y = components[cell]["location"]
                distance = max(strip[0] - x, strip[1] - y, x + width - strip[2], y + height - strip[3], 0.0)
                outside.append(distance)
                report.expect(distance <= READBACK_TOLERANCE_UM, "readback",
                              "readback %s %s at (%.1f, %.1f) lies %.1f um outside the strip of %s and %s "
                              "(%.1f to %.1f, %.1f to %.1f um)"
                              % (kind, cell, x, y, distance, names[0], names[1],
                                 strip[0], strip[2], strip[1], strip[3]))
                if kind == "register":
                    pins = [macro_pin_centre(components[m], master_of(m), p)[0] for m, p in sources[register]]
                    midpoint.append(abs(x + width / 2.0 - (min(pins) + max(pins)) / 2.0))
        if outside:
            figures["readback_%s" % re.sub(r"^u_|_lo$", "", names[0])] = (
                "%3d registers, %3d selects, worst %5.1f um outside, register %5.1f um from midpoint"
                % (len(registers), select_count, max(outside), max(midpoint or [0.0])))
    return figures


def check_chains(design, library, report):
    components = design["components"]
    pin_net, net_loads, net_driver, net_ports = connectivity(design, library)

    def signal_pins(inst, direction):
        master = library[components[inst]["master"]]
        return [p for p, v in master["pins"].items()
                if v["direction"] == direction and v["use"] not in ("POWER", "GROUND")]

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net_ports[net]:
                return net_ports[net][0]
            driver = net_driver.get(net)
            if driver is None:
                return None
            inputs = signal_pins(driver[0], "INPUT")
            if "GCLK" in library[components[driver[0]]["master"]]["pins"]:
                net = pin_net.get((driver[0], "CLK"))
            elif len(inputs) == 1:
                net = pin_net.get((driver[0], inputs[0]))
            else:
                return None
        return None

    # Spare flops have their scan data and clock on a tie cell and belong to
    # no chain. A spare taken by a fix is stitched in and counts.
    def tied(inst, pin):
        driver = net_driver.get(pin_net.get((inst, pin)))
        return driver is not None and "__conb_" in components[driver[0]]["master"]

    scan_flops = {name for name, c in components.items()
                  if {"SCD", "SCE"} <= set(library.get(c["master"], {}).get("pins", {}))}
    spares = {name for name in scan_flops if tied(name, "SCD") and tied(name, "CLK")}
    scan_flops -= spares
    plain_flops = [name for name, c in components.items()
                   if re.search(r"__e?df", c["master"])]
    for name in plain_flops[:10]:
        report.fail("chains", "%s is a flop without scan (%s)" % (name, components[name]["master"]))

    port_net = {}
    for name, shapes in design["pins"].items():
        port_net[name] = shapes[0]["net"]

    def is_pass(inst):
        return (inst not in scan_flops and len(signal_pins(inst, "INPUT")) == 1
                and len(signal_pins(inst, "OUTPUT")) == 1)

    def advance(net, scan_out):
        """Next scan flop, or the scan output, seen from a net through buffers."""
        frontier = [net]
        for _ in range(16):
            following = []
            for current in frontier:
                steps = [i for i, p in net_loads[current] if p == "SCD" and i in scan_flops]
                if steps:
                    return ("flop", steps[0]) if len(steps) == 1 else None
                if scan_out in net_ports[current]:
                    return ("port", current)
                for inst, _ in net_loads[current]:
                    if is_pass(inst):
                        following.append(pin_net.get((inst, signal_pins(inst, "OUTPUT")[0])))
            frontier = [n for n in following if n is not None]
            if not frontier:
                return None
        return None

    chained = {}
    lengths = []
    for index, clock in enumerate(CHAIN_CLOCKS):
        scan_in = "scan_in[%d]" % index
        scan_out = "scan_out[%d]" % index
        flops = []
        step = advance(port_net[scan_in], scan_out) if scan_in in port_net else None
        while step is not None and step[0] == "flop" and len(flops) <= len(scan_flops):
            flops.append(step[1])
            net = pin_net.get((step[1], "Q"))
            step = advance(net, scan_out) if net is not None else None
        if step is None or step[0] != "port" or not flops:
            report.fail("chains", "chain %d does not run from %s to %s" % (index, scan_in, scan_out))
            lengths.append((index, clock, len(flops)))
            continue
        for flop in flops:
            if flop in chained:
                report.fail("chains", "%s is in chains %d and %d" % (flop, chained[flop], index))
            chained[flop] = index
            domain = clock_of(flop)
            report.expect(domain == clock, "chains",
                          "chain %d on %s holds %s, clocked by %s" % (index, clock, flop, domain))
        report.expect(NO_END_PATTERN not in flops[-1], "chains",
                      "chain %d ends on %s, a synchronizer's first stage" % (index, flops[-1]))
        lengths.append((index, clock, len(flops)))

    for flop in sorted(scan_flops - set(chained))[:10]:
        report.fail("chains", "%s is in no chain" % flop)
    missing = len(scan_flops - set(chained))
    if missing > 10:
        report.fail("chains", "%d more scan flops are in no chain" % (missing - 10))

    for clock in sorted(set(CHAIN_CLOCKS)):
        domain = [length for _, c, length in lengths if c == clock]
        mean = sum(domain) / float(len(domain))
        for index, c, length in lengths:
            if c == clock:
                report.expect(abs(length - mean) <= CHAIN_MARGIN * mean, "chains",
                              "chain %d holds %d flops, the %s mean is %.1f" % (index, length, clock, mean))
    figures = {"chain_%d" % index: "%s %d" % (clock, length) for index, clock, length in lengths}
    figures["chain_spares"] = "%d spare flops on no chain" % len(spares)
    return figures


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings "
                                     "to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--only", default="macros,keepouts,pins,edges,banks,readback,outline,layers,chains")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is routed, and repair on the routes has lengthened the bank chains")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    library = read_lef(args.lef)
    design = read_def(args.def_file)
    groups = read_pin_order(args.pin_order)
    chosen = args.only.split(",")
    report = Report()
    figures = {}

    if "macros" in chosen:
        check_macros(design, library, settings, report)
    if "keepouts" in chosen:
        check_keepouts(design, library, settings, report)
    if "pins" in chosen:
        check_pins(design, library, settings, groups, report)
    if "edges" in chosen:
        figures.update(check_edges(design, library, report))
    if "banks" in chosen:
        buffer_limit = BANK_BUFFERS_ROUTED if args.routed else BANK_BUFFERS_PLACED
        figures.update(check_banks(design, library, report, buffer_limit))
    if "readback" in chosen:
        figures.update(check_readback(design, library, settings, report))
    if "outline" in chosen:
        figures.update(check_outline(design, library, settings, report))
    if "layers" in chosen:
        check_layers(design, settings, report)
    if "chains" in chosen:
        figures.update(check_chains(design, library, report))

    for key in sorted(figures):
        print("%-24s %s" % (key, figures[key]))
    for group, message in report.failures:
        print("FAIL %-9s %s" % (group, message))
    verdict = "FAIL" if report.failures else "PASS"
    print("check_floorplan: %s (%s) on %s" % (verdict, ",".join(chosen), args.def_file))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
