#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py    Floorplan, pin and scan targets of the placed design
# ----------------------------------------------------------------------------
"""Holds a floorplan DEF and a placed DEF to the settings of the layout flow.

Exits 1 and lists the faults if any target is missed, and 2 if an input cannot be read.
"""

import argparse
import fnmatch
import math
import os
import re
import sys

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(paths):
    """The settings of the base, and of a grade read after them, in that order."""
    settings = {}
    for path in paths:
        if not os.path.exists(path):
            raise Unreadable(f"no settings {path}")
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", line)
                if match:
                    value = re.sub(r"\$\((\w+)\)", lambda name: os.environ.get(name.group(1), ""), match.group(2))
                    settings[match.group(1)] = value
    needed = ["KIT_VIEWS", "CORE_WIDTH", "CORE_HEIGHT", "CORE_MARGIN_X", "CORE_MARGIN_Y", "TARGET_UTILIZATION",
              "UTILIZATION_BAND", "MACRO_MASTER", "MACRO_PATTERN", "MACRO_COLUMNS", "MACRO_NORTH_ORIENT",
              "MACRO_SOUTH_ORIENT",
              "MACRO_GAP", "MACRO_HALO_PIN", "MACRO_HALO_SIDE", "CAPTURE_DEPTH", "PINS_NORTH", "PINS_SOUTH",
              "PINS_WEST", "SIGNAL_LAYER_MIN", "SIGNAL_LAYER_MAX", "SUPPLY_LAYER_TOP", "FORBIDDEN_LAYERS",
              "SCAN_FLOPS", "SCAN_EXCLUDE", "SCAN_ENABLE", "SCAN_CHAIN_CLOCKS", "ECO_LEAF_FLOPS", "ECO_LEAF_SINKS",
              "SITE", "FILL_CELLS"]
    if settings.get("SPARE_PITCH_X"):
        needed += ["SPARE_PITCH_Y", "SPARE_REACH", "SPARE_CELLS", "SPARE_FLOP", "SPARE_FLOP_CLOCK", "CTS_CLUSTER_SIZE"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise Unreadable(f"{' '.join(paths)}: no setting {', '.join(missing)}")
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            raise Unreadable(f"no LEF {path}")
        text = open(path).read()
        for name, width, height in re.findall(r"^(?:MACRO|SITE)\s+(\S+).*?^\s*SIZE\s+([\d.]+) BY ([\d.]+) ;",
                                              text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    if not os.path.exists(path):
        raise Unreadable(f"no DEF {path}")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "components": [], "pins": [],
              "rows": [], "special_layers": set(), "net_layers": set(), "connections": {}}

    for origin_x, origin_y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x0, y0 = int(origin_x) / scale, int(origin_y) / scale
        design["rows"].append((x0, y0, x0 + int(count_x) * int(step_x) / scale, y0 + int(count_y)))

    components = section(text, "COMPONENTS", path)
    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"].append({"name": name, "master": master, "status": status,
                                         "x": int(x) / scale, "y": int(y) / scale, "orient": orient})
        elif re.search(r"-\s+\S+\s+\S+", entry):
            design["components"].append({"name": entry.split()[1], "master": entry.split()[2], "status": None})

    pins = section(text, "PINS", path)
    for entry in pins.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        shape = None
        if layer and place and place.group(4) == "N":
            x, y = int(place.group(2)), int(place.group(3))
            shape = (layer.group(1), x + int(layer.group(2)), y + int(layer.group(3)),
                     x + int(layer.group(4)), y + int(layer.group(5)))
        design["pins"].append({
            "name": name.group(1),
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "shape": shape})

    special = section(text, "SPECIALNETS", path, optional=True)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|LAYER)\s+(\w+)", special))

    nets = section(text, "NETS", path)
    for entry in nets.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
        # The pins come before the first option; routed points after it are no pins
        pins_part = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        design["connections"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins_part)
    return design


def section(text, name, path, optional=False):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        if optional:
            return ""
        raise Unreadable(f"{path}: no {name} section")
    return match.group(1)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def core_box(settings):
    x0, y0 = float(settings["CORE_MARGIN_X"]), float(settings["CORE_MARGIN_Y"])
    return (x0, y0, x0 + float(settings["CORE_WIDTH"]), y0 + float(settings["CORE_HEIGHT"]))


def placed_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second, tolerance=1e-6):
    """Boxes that share more than an edge, with the rounding of summed sizes left out."""
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance and
            first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


def close(first, second, tolerance=0.005):
    return abs(first - second) <= tolerance


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(settings, floorplan, sizes, faults):
    core = core_box(settings)
    expected_die = (0.0, 0.0, core[2] + float(settings["CORE_MARGIN_X"]), core[3] + float(settings["CORE_MARGIN_Y"]))
    if any(not close(a, b) for a, b in zip(floorplan["die"], expected_die)):
        faults.append(f"die {floorplan['die']} is not the core {core} with its margins")
    for row in floorplan["rows"]:
        if row[0] < core[0] - 0.005 or row[1] < core[1] - 0.005 or row[2] > core[2] + 0.005:
            faults.append(f"row at {row[0]:.2f} {row[1]:.2f} leaves the core")
            break

    area = 0.0
    for component in floorplan["components"]:
        if component["master"] not in sizes:
            faults.append(f"no LEF size for {component['master']}")
            return
        width, height = sizes[component["master"]]
        area += width * height
    utilization = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    target, band = float(settings["TARGET_UTILIZATION"]), float(settings["UTILIZATION_BAND"])
    print(f"floorplan utilization {utilization:.2f} % (target {target:g} +- {band:g})")
    if abs(utilization - target) > band:
        faults.append(f"floorplan utilization {utilization:.2f} % is outside {target:g} +- {band:g} %")


def macro_places(settings, design, sizes, faults):
    pattern = re.compile(settings["MACRO_PATTERN"])
    places = {}
    for component in design["components"]:
        if component["master"] != settings["MACRO_MASTER"]:
            continue
        match = pattern.search(component["name"])
        if not match:
            faults.append(f"macro {component['name']} does not match the macro pattern")
            continue
        if component["status"] not in ("FIXED", "FIRM"):
            faults.append(f"macro {component['name']} is not fixed")
            continue
        places[(int(match.group(1)), int(match.group(2)))] = component
    columns = int(settings["MACRO_COLUMNS"])
    if sorted(places) != [(half, column) for half in (0, 1) for column in range(columns)]:
        faults.append(f"macros found at half and column {sorted(places)}, expected two rows of {columns}")
    return places


def check_macros(settings, design, sizes, faults):
    core = core_box(settings)
    places = macro_places(settings, design, sizes, faults)
    boxes = {key: placed_box(component, sizes) for key, component in places.items()}
    orient = {0: settings["MACRO_NORTH_ORIENT"], 1: settings["MACRO_SOUTH_ORIENT"]}

    for (half, column), component in sorted(places.items()):
        name, box = component["name"], boxes[(half, column)]
        if DEF_ORIENT.get(component["orient"]) != orient[half]:
            faults.append(f"macro {name} is in {DEF_ORIENT.get(component['orient'], component['orient'])}, "
                          f"expected {orient[half]}")
        if half == 0 and not close(box[3], core[3]):
            faults.append(f"macro {name} is not flush with the north core edge")
        if half == 1 and not close(box[1], core[1]):
            faults.append(f"macro {name} is not flush with the south core edge")
        if box[0] < core[0] or box[2] > core[2]:
            faults.append(f"macro {name} leaves the core")
        if round(box[0] * 1000) % 5 or round(box[1] * 1000) % 5:
            faults.append(f"macro {name} is off the manufacturing grid")
        if (1 - half, column) in boxes and not close(box[0], boxes[(1 - half, column)][0]):
            faults.append(f"macro {name} is not aligned with the other half of column {column}")
        if settings.get("MACRO_COLUMN_X") and not close(box[0], float(settings["MACRO_COLUMN_X"].split()[column])):
            faults.append(f"macro {name} is at x {box[0]:.2f} um, expected {settings['MACRO_COLUMN_X'].split()[column]}")
    for key, box in boxes.items():
        for other, other_box in boxes.items():
            if key < other and overlaps(box, other_box):
                faults.append(f"macros {places[key]['name']} and {places[other]['name']} overlap")

    for half in (0, 1):
        row = [boxes[(half, column)] for column in range(4) if (half, column) in boxes]
        if len(row) != 4:
            continue
        if any(row[column][2] > row[column + 1][0] for column in range(3)):
            faults.append(f"columns of half {half} do not run west to east")
        gap = row[2][0] - row[1][2]
        if abs(gap - float(settings["MACRO_GAP"])) > 1.0:
            faults.append(f"gap of half {half} is {gap:.2f} um, expected {settings['MACRO_GAP']}")
        centre = (row[1][2] + row[2][0]) / 2
        if abs(centre - (core[0] + core[2]) / 2) > 1.0:
            faults.append(f"gap of half {half} is not at the centre of the core")
    return boxes


def keep_out(box, half, settings):
    side, pin = float(settings["MACRO_HALO_SIDE"]), float(settings["MACRO_HALO_PIN"])
    if half == 0:
        return (box[0] - side, box[1] - pin, box[2] + side, box[3])
    return (box[0] - side, box[1], box[2] + side, box[3] + pin)


def check_keep_outs(settings, design, sizes, boxes, faults):
    zones = [(keep_out(box, half, settings), half, column) for (half, column), box in boxes.items()]
    intruders = 0
    for component in design["components"]:
        if component["master"] == settings["MACRO_MASTER"] or component["status"] is None:
            continue
        box = placed_box(component, sizes)
        for zone, half, column in zones:
            if overlaps(box, zone):
                intruders += 1
                if intruders <= 5:
                    faults.append(f"cell {component['name']} lies in the keep-out of macro ({half}, {column})")
    if intruders > 5:
        faults.append(f"{intruders} cells in all lie in macro keep-outs")
    unplaced = [component["name"] for component in design["components"] if component["status"] is None]
    if unplaced:
        faults.append(f"{len(unplaced)} cells are unplaced, such as {unplaced[0]}")


def port_match(name, pattern):
    """Matches a port name against a pattern in which brackets are literal, as in the timer's queries."""
    literal = pattern.replace("[", "\x00").replace("]", "[]]").replace("\x00", "[[]")
    return fnmatch.fnmatchcase(name, literal)


def edge_of(pin, die):
    x, y = pin["at"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(settings, design, boxes, faults):
    die = design["die"]
    sides = {"north": settings["PINS_NORTH"].split(), "south": settings["PINS_SOUTH"].split(),
             "west": settings["PINS_WEST"].split()}
    rows = {half: sorted(box for (h, _), box in boxes.items() if h == half) for half in (0, 1)}
    gaps = {side: (rows[half][1][2], rows[half][2][0]) for side, half in (("north", 0), ("south", 1))
            if len(rows[half]) == 4}
    low, high = SIGNAL_LAYERS.index(settings["SIGNAL_LAYER_MIN"]), SIGNAL_LAYERS.index(settings["SIGNAL_LAYER_MAX"])
    allowed = SIGNAL_LAYERS[low:high + 1]
    # The west pins lie along the band between the macro rows' pin-edge keep-outs, or in a layout's own band
    band = None
    if settings.get("PIN_WEST_BAND"):
        band = tuple(float(value) for value in settings["PIN_WEST_BAND"].split())
    elif rows[0] and rows[1]:
        halo = float(settings["MACRO_HALO_PIN"])
        band = (max(box[3] for box in rows[1]) + halo, min(box[1] for box in rows[0]) - halo)

    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        if pin["at"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        side = [side for side, patterns in sides.items() if any(port_match(name, p) for p in patterns)]
        if len(side) != 1:
            faults.append(f"pin {name} belongs to {len(side)} pin sides in the settings")
            continue
        edge = edge_of(pin, die)
        if edge != side[0]:
            faults.append(f"pin {name} is on the {edge} edge, expected {side[0]}")
        elif side[0] in gaps and not gaps[side[0]][0] <= pin["at"][0] <= gaps[side[0]][1]:
            faults.append(f"pin {name} is not over the {side[0]} gap")
        elif side[0] == "west" and band and not band[0] <= pin["at"][1] <= band[1]:
            faults.append(f"pin {name} at y {pin['at'][1]:.2f} um is outside the band from {band[0]:.2f} to {band[1]:.2f} um")
        if pin["layer"] not in allowed:
            faults.append(f"pin {name} is on {pin['layer']}, outside {allowed[0]} to {allowed[-1]}")


def check_pin_table(settings, design, faults):
    """A layout that drops into a released slot has every signal pin's shape from its table, in DEF units."""
    if not settings.get("PIN_PLACES"):
        return
    if not os.path.exists(settings["PIN_PLACES"]):
        faults.append(f"no pin table {settings['PIN_PLACES']}")
        return
    table = {}
    with open(settings["PIN_PLACES"]) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                faults.append(f"pin table line not read: {line.strip()}")
                continue
            table[fields[0]] = (fields[1], *(int(value) for value in fields[2:]))
    signal_pins = {pin["name"]: pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")}
    moved = [name for name, shape in table.items() if signal_pins.get(name, {}).get("shape") != shape]
    for name in moved[:5]:
        faults.append(f"pin {name} is {signal_pins.get(name, {}).get('shape')}, its table gives {table[name]}")
    if len(moved) > 5:
        faults.append(f"{len(moved)} pins in all differ from their table")
    for name in sorted(set(signal_pins) - set(table))[:5]:
        faults.append(f"pin {name} is not in the pin table")
    print(f"pins as their table gives: {len(table) - len(moved)} of {len(signal_pins)}")


def check_layers(settings, design, faults):
    forbidden = set(settings["FORBIDDEN_LAYERS"].split())
    for layer in sorted(design["special_layers"] & forbidden):
        faults.append(f"supply wires on {layer}")
    low, high = SIGNAL_LAYERS.index(settings["SIGNAL_LAYER_MIN"]), SIGNAL_LAYERS.index(settings["SIGNAL_LAYER_MAX"])
    for layer in sorted(design["net_layers"] - set(SIGNAL_LAYERS[low:high + 1])):
        faults.append(f"signal wires on {layer}")
    supply_pins = {pin["layer"] for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")}
    if supply_pins != {settings["SUPPLY_LAYER_TOP"]}:
        faults.append(f"supply pins on {sorted(supply_pins)}, expected {settings['SUPPLY_LAYER_TOP']}")


def check_capture(settings, design, sizes, boxes, faults):
    """Each flop that a macro's read data reaches, through buffers alone, lies in its capture strip."""
    places = {component["name"]: component for component in design["components"]}
    loads = {}
    for pins in design["connections"].values():
        for instance, pin in pins:
            loads.setdefault(instance, {}).setdefault(pin, pins)
    macros = {component["name"]: key for key, component in macro_places(settings, design, sizes, []).items()}
    if settings.get("CAPTURE_CYCLES", "1") == "2":
        check_two_cycle_capture(settings, places, loads, macros, faults)
        return
    halo, depth = float(settings["MACRO_HALO_PIN"]), float(settings["CAPTURE_DEPTH"])
    outside, found = 0, 0
    for macro, (half, column) in macros.items():
        box = boxes[(half, column)]
        if half == 0:
            strip = (box[0], box[1] - halo - depth, box[2], box[1] - halo)
        else:
            strip = (box[0], box[3] + halo, box[2], box[3] + halo + depth)
        for pin, pins in loads.get(macro, {}).items():
            if not pin.startswith("A_DOUT"):
                continue
            reached = [instance for instance, _ in pins if instance != macro]
            captured = 0
            while reached:
                instance = reached.pop()
                cell = places.get(instance)
                if cell is None:
                    faults.append(f"read data of macro {macro} reaches {instance}, which the DEF does not place")
                    continue
                if cell["master"].startswith("sg13g2_buf_"):
                    reached += [load for load, _ in loads[instance]["X"] if load != instance]
                    continue
                found += 1
                captured += 1
                if not overlaps(placed_box(cell, sizes), strip):
                    outside += 1
                    if outside <= 5:
                        faults.append(f"read capture flop {cell['name']} of macro ({half}, {column}) is outside its strip")
            if not captured:
                faults.append(f"read data {macro}/{pin} reaches no flop through buffers alone")
    print(f"read capture flops {found}, outside their strips {outside}")
    if not found:
        faults.append("no macro read data reaches a flop")
    if outside > 5:
        faults.append(f"{outside} read capture flops in all are outside their strips")


def check_two_cycle_capture(settings, places, loads, macros, faults):
    """With a two-cycle read path, every read data bit reaches flops through its load-enable logic, which
    may lie anywhere; only the depth of that logic is bounded."""
    limit = int(settings.get("CAPTURE_LOGIC_DEPTH", "2"))
    flop_masters = {master for pair in settings["SCAN_FLOPS"].split() for master in pair.split(":")}
    flops, deepest, bits = set(), 0, 0
    for macro in macros:
        for pin, pins in loads.get(macro, {}).items():
            if not pin.startswith("A_DOUT"):
                continue
            bits += 1
            found = False
            # Each entry is an instance and the logic levels before it; buffers add none
            reached = [(instance, 0) for instance, _ in pins if instance != macro]
            while reached:
                instance, level = reached.pop()
                cell = places.get(instance)
                if cell is None:
                    faults.append(f"read data of macro {macro} reaches {instance}, which the DEF does not place")
                    continue
                if cell["master"] in flop_masters:
                    flops.add(instance)
                    deepest = max(deepest, level)
                    found = True
                    continue
                level += 0 if cell["master"].startswith("sg13g2_buf_") else 1
                if level > limit:
                    continue
                for out_pin in ("X", "Y"):
                    reached += [(load, level) for load, _ in loads[instance].get(out_pin, []) if load != instance]
            if not found:
                faults.append(f"read data {macro}/{pin} reaches no flop within {limit} logic levels")
    print(f"read capture flops {len(flops)} on {bits} read data bits, two-cycle path, "
          f"up to {deepest} logic levels before them")
    if not flops:
        faults.append("no macro read data reaches a flop")


def check_scan(settings, design, faults):
    plain = {pair.split(":")[0] for pair in settings["SCAN_FLOPS"].split()}
    scan = {pair.split(":")[1] for pair in settings["SCAN_FLOPS"].split()}
    exclude = settings["SCAN_EXCLUDE"].split()
    counts = {"scan": 0, "excluded": 0}
    for component in design["components"]:
        left_out = any(fnmatch.fnmatchcase(component["name"], pattern) for pattern in exclude)
        if component["master"] in plain and not left_out:
            faults.append(f"flop {component['name']} was not swapped to a scan flop")
        elif component["master"] in plain:
            counts["excluded"] += 1
        elif component["master"] in scan:
            counts["scan"] += 1
    print(f"scan flops {counts['scan']}, left plain by SCAN_EXCLUDE {counts['excluded']}")
    if counts["scan"] == 0:
        faults.append("no scan flops")
    scan_inputs = {name for name, pins in design["connections"].items() if ("PIN", settings["SCAN_ENABLE"]) in pins}
    if not scan_inputs:
        faults.append(f"no net reaches the pin {settings['SCAN_ENABLE']}")


# ----------------------------------------------------------------------------
# Scan chains and clock leaves
# ----------------------------------------------------------------------------

REPEATER = re.compile(r"^sg13g2_(buf_|dlygate|inv_)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def netlist(design):
    """Per net its driver and loads, and per instance its nets by pin."""
    masters = {component["name"]: component["master"] for component in design["components"]}
    drivers, loads, pins = {}, {}, {}
    for net, connections in design["connections"].items():
        for instance, pin in connections:
            if instance == "PIN":
                loads.setdefault(net, []).append((instance, pin))
                continue
            pins.setdefault(instance, {})[pin] = net
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    return masters, drivers, loads, pins


def clock_root(net, masters, drivers, pins, roots, memo):
    """The clock port behind a clock pin's net, through clock buffers, inverters and gates."""
    path = []
    while net not in memo:
        path.append(net)
        if net in roots:
            memo[net] = net
            break
        driver = drivers.get(net)
        if driver is None:
            memo[net] = None
            break
        master = masters.get(driver[0], "")
        if REPEATER.match(master):
            net = pins[driver[0]].get("A")
        elif master.startswith("sg13g2_slgcp"):
            net = pins[driver[0]].get("CLK")
        else:
            memo[net] = None
            break
    for visited in path:
        memo[visited] = memo.get(net)
    return memo.get(net)


def trace_chain(index, masters, loads, pins):
    """The flops of a chain in order, from its scan input to its scan output, through repeaters."""
    order, net, seen = [], f"scan_in[{index}]", set()
    while True:
        reached, nets = [], [net]
        while nets:
            current = nets.pop()
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        reached.append(("PIN", pin))
                elif REPEATER.match(masters.get(instance, "")) and pin == "A":
                    nets.append(pins[instance].get("X", pins[instance].get("Y")))
                elif pin == "SCD":
                    reached.append((instance, pin))
        if len(reached) != 1:
            return order, f"after {len(order)} flops its scan path reaches {len(reached)} scan pins"
        instance, pin = reached[0]
        if instance == "PIN":
            if pin != f"scan_out[{index}]":
                return order, f"it ends on {pin}"
            return order, None
        if instance in seen:
            return order, f"it loops at {instance}"
        seen.add(instance)
        order.append(instance)
        net = pins[instance].get("Q")
        if net is None:
            return order, f"flop {instance} drives no net from Q"


def check_chains(settings, design, faults):
    masters, drivers, loads, pins = netlist(design)
    places = {component["name"]: component for component in design["components"]}
    clocks = settings["SCAN_CHAIN_CLOCKS"].split()
    scan_masters = {pair.split(":")[1] for pair in settings["SCAN_FLOPS"].split()}
    exclude = settings["SCAN_EXCLUDE"].split()
    roots, memo = set(clocks), {}

    chained = {}
    lengths = {}
    for index, clock in enumerate(clocks):
        order, problem = trace_chain(index, masters, loads, pins)
        if problem:
            faults.append(f"scan chain {index}: {problem}")
        lengths[index] = len(order)
        wire = 0.0
        previous = None
        for instance in order:
            if instance in chained:
                faults.append(f"flop {instance} is on scan chains {chained[instance]} and {index}")
            chained[instance] = index
            if any(fnmatch.fnmatchcase(instance, pattern) for pattern in exclude):
                faults.append(f"scan chain {index} holds {instance}, which SCAN_EXCLUDE keeps out")
            root = clock_root(pins.get(instance, {}).get("CLK"), masters, drivers, pins, roots, memo)
            if root != clock:
                faults.append(f"scan chain {index} on {clock} holds {instance}, clocked by {root}")
            place = places.get(instance)
            if place and place["status"] and previous:
                wire += abs(place["x"] - previous["x"]) + abs(place["y"] - previous["y"])
            previous = place if place and place["status"] else previous
        print(f"scan chain {index} on {clock}: {len(order)} flops, {wire / 1000:.1f} mm between them")

    # Every scan flop on one chain; chains of one clock within one flop of each other
    unchained = [component["name"] for component in design["components"]
                 if component["master"] in scan_masters and component["name"] not in chained]
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    for clock in set(clocks):
        sizes = [lengths[index] for index, name in enumerate(clocks) if name == clock]
        if max(sizes) - min(sizes) > 1:
            faults.append(f"scan chains on {clock} range from {min(sizes)} to {max(sizes)} flops")
    if len(clocks) != 8:
        faults.append(f"{len(clocks)} scan chains in the settings, expected 8")


def check_eco_leaves(settings, design, faults):
    """The clock leaves of the flops that the late changes join keep room under the fanout limit. On a
    revision made by a late change, the flops that the change added (ADDED_FLOPS) join those leaves as
    planned: the other sinks keep to the reserve, and all of them to the kit's fanout limit."""
    masters, drivers, loads, pins = netlist(design)
    patterns = settings["ECO_LEAF_FLOPS"].split()
    limit = int(settings["ECO_LEAF_SINKS"])
    added = settings.get("ADDED_FLOPS", set())
    fanout = int(settings["CTS_CLUSTER_SIZE"]) if added else None
    leaves = {}
    for component in design["components"]:
        if any(fnmatch.fnmatchcase(component["name"], pattern) for pattern in patterns):
            leaves.setdefault(pins.get(component["name"], {}).get("CLK"), []).append(component["name"])
    if not leaves:
        faults.append("no flop matches ECO_LEAF_FLOPS")
        return
    widest = 0
    joined = 0
    for net, flops in sorted(leaves.items(), key=lambda item: str(item[0])):
        driver = drivers.get(net)
        if driver is None or not REPEATER.match(masters.get(driver[0], "")):
            faults.append(f"flop {flops[0]} is clocked by {net}, which no clock buffer drives")
            continue
        sinks = len(loads.get(net, []))
        new = sum(1 for load in loads.get(net, []) if load[0].replace("\\", "") in added)
        joined += new
        widest = max(widest, sinks)
        if sinks - new > limit:
            faults.append(f"clock leaf {net} of {flops[0]} has {sinks - new} sinks besides the late change's flops, "
                          f"more than {limit}" if added else
                          f"clock leaf {net} of {flops[0]} has {sinks} sinks, more than {limit}")
        if fanout is not None and sinks > fanout:
            faults.append(f"clock leaf {net} of {flops[0]} has {sinks} sinks with the late change's flops, more "
                          f"than the fanout limit of {fanout}")
    print(f"clock leaves of the late changes: {len(leaves)}, the widest with {widest} sinks"
          + (f", {joined} of them flops that the late change added" if added else ""))


# ----------------------------------------------------------------------------
# Spare sites across the band
# ----------------------------------------------------------------------------

def spare_grid(settings, floorplan, sizes):
    """The band sites by name: the points of the spare grid, centred on the core and moved east by
    SPARE_OFFSET_X and north by SPARE_OFFSET_Y, that lie in a row. Columns are counted from the westernmost
    one in the core and rows from the lowest one."""
    core = core_box(settings)
    origin_x = (core[0] + core[2]) / 2 + float(settings.get("SPARE_OFFSET_X") or 0)
    origin_y = (core[1] + core[3]) / 2 + float(settings.get("SPARE_OFFSET_Y") or 0)
    pitch_x, pitch_y = float(settings["SPARE_PITCH_X"]), float(settings["SPARE_PITCH_Y"])
    west, east = int((origin_x - core[0]) // pitch_x), int((core[2] - origin_x) // pitch_x)
    below, above = int((origin_y - core[1]) // pitch_y), int((core[3] - origin_y) // pitch_y)
    height = sizes[settings["SITE"]][1]
    sites = {}
    for row in range(below + above + 1):
        for column in range(west + east + 1):
            x, y = origin_x + (column - west) * pitch_x, origin_y + (row - below) * pitch_y
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[1] + height for box in floorplan["rows"]):
                sites[f"band_{column}_{row}"] = (x, y)
    return sites


def cell_centre(component, sizes):
    box = placed_box(component, sizes)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def check_spares(settings, floorplan, design, sizes, faults, used=()):
    """Each band site holds its gates and a tied scan flop on a chain and a clock leaf, and every other
    standard cell lies within reach of a site. The flop of a site that a late change used has its data and
    reset driven by logic instead."""
    masters, drivers, loads, pins = netlist(design)
    places = {component["name"]: component for component in design["components"]}
    clocks = settings["SCAN_CHAIN_CLOCKS"].split()
    clock = settings["SPARE_FLOP_CLOCK"]
    reach = float(settings["SPARE_REACH"])
    gates = settings["SPARE_CELLS"].split()

    chain_of = {}
    for index in range(len(clocks)):
        for instance in trace_chain(index, masters, loads, pins)[0]:
            chain_of[instance] = index

    # Leaves of the spare flops' clock, ungated: clock buffers that reach the port through buffers alone, with
    # their depth in the tree
    def tree_top(net):
        seen = []
        while net not in seen:
            seen.append(net)
            driver = drivers.get(net)
            if driver is None or not REPEATER.match(masters.get(driver[0], "")):
                return net, len(seen) - 1
            net = pins[driver[0]].get("A")
        return None, 0

    leaves, depths = {}, {}
    for net, connections in design["connections"].items():
        driver = drivers.get(net)
        if driver and REPEATER.match(masters.get(driver[0], "")) and driver[0] in places:
            top, depth = tree_top(net)
            if any(pin == "CLK" for _, pin in connections) and top == clock:
                leaves[net] = cell_centre(places[driver[0]], sizes)
                depths[net] = depth

    members = {}
    for component in design["components"]:
        match = re.match(r"spare_(band_\d+_\d+)_", component["name"])
        if match:
            members.setdefault(match.group(1), []).append(component)

    expected = spare_grid(settings, floorplan, sizes)
    for name in sorted(set(members) - set(expected)):
        faults.append(f"spare cells of site {name}, which is no point of the spare grid")
    for name in sorted(set(used) - set(expected)):
        faults.append(f"used spare site {name} is no point of the spare grid")

    centres = {}
    print(f"{'spare site':<12} {'x um':>7} {'y um':>7} {'cells':>5}  {'chain':>5}  clock leaf")
    for name, (grid_x, grid_y) in sorted(expected.items(), key=lambda item: (item[1][1], item[1][0])):
        cells = [component for component in members.get(name, []) if component["status"]]
        if not cells:
            faults.append(f"spare site {name} at {grid_x:.1f} {grid_y:.1f} um has no placed cells")
            continue
        points = [cell_centre(component, sizes) for component in cells]
        centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        centres[name] = centre

        held = [component["master"] for component in cells if re.match(rf"spare_{name}_\d+_", component["name"])]
        lacking = [gate for gate in set(gates) if held.count(gate) < gates.count(gate)]
        if lacking:
            faults.append(f"spare site {name} lacks {', '.join(sorted(lacking))}")

        flop = f"spare_{name}_flop"
        flop_pins = pins.get(flop, {})
        if masters.get(flop) != settings["SPARE_FLOP"]:
            faults.append(f"spare site {name} has no flop {flop} of {settings['SPARE_FLOP']}")
            continue
        for pin, ties, state in (("D", ("L_LO", "L_HI"), "tied"), ("RESET_B", ("L_HI",), "tied high")):
            driver = drivers.get(flop_pins.get(pin))
            if name in used:
                if driver is None or driver[1] in ("L_LO", "L_HI"):
                    faults.append(f"spare flop {flop} of a used site has {pin} on {flop_pins.get(pin)}, "
                                  f"which no logic drives")
            elif driver is None or driver[1] not in ties:
                faults.append(f"spare flop {flop} has {pin} on {flop_pins.get(pin)}, which is not {state}")

        chain = chain_of.get(flop)
        if chain is None:
            faults.append(f"spare flop {flop} is on no scan chain")
        elif clocks[chain] != clock:
            faults.append(f"spare flop {flop} is on scan chain {chain} of {clocks[chain]}, expected one of {clock}")

        leaf = flop_pins.get("CLK")
        if leaf not in leaves:
            faults.append(f"spare flop {flop} is clocked by {leaf}, which is no clock leaf of {clock}")
            described = f"{leaf} (no leaf)"
        else:
            flop_at = cell_centre(places[flop], sizes)
            own = math.dist(flop_at, leaves[leaf])
            with_room = [math.dist(flop_at, point) for net, point in leaves.items()
                         if net == leaf or (len(loads.get(net, [])) < int(settings["CTS_CLUSTER_SIZE"])
                                            and depths[net] == depths[leaf])]
            nearest = min(with_room)
            described = f"{leaf}, {own:.1f} um to its buffer, {nearest:.1f} um to the nearest with room"
            if own > nearest + 0.5:
                faults.append(f"spare flop {flop} is on {leaf}, {own:.1f} um away, while a leaf as deep with room "
                              f"lies {nearest:.1f} um away")
        print(f"{name:<12} {centre[0]:7.1f} {centre[1]:7.1f} {len(cells):5d}  "
              f"{'-' if chain is None else chain:>5}  {described}{', used' if name in used else ''}")

    fill = set(settings["FILL_CELLS"].split())
    spares = [component for component in design["components"] if component["name"].startswith("spare_")]
    cells = [component for component in design["components"]
             if component["status"] and component["master"] != settings["MACRO_MASTER"]
             and component["master"] not in fill and not component["name"].startswith("spare_")]
    if not centres:
        faults.append("no spare site holds cells")
        return
    farthest, farthest_cell, farthest_site = -1.0, None, None
    for component in cells:
        point = cell_centre(component, sizes)
        distance, site = min((math.dist(point, centre), name) for name, centre in centres.items())
        if distance > farthest:
            farthest, farthest_cell, farthest_site = distance, component["name"], site
    total = len(cells) + len(spares)
    print(f"spare sites {len(centres)} of {len(expected)}, spare cells {len(spares)} of {total} standard cells "
          f"({100.0 * len(spares) / total:.2f} %)")
    print(f"farthest cell from a spare site: {farthest_cell}, {farthest:.1f} um from {farthest_site} "
          f"(reach {reach:g} um)")
    if farthest > reach:
        faults.append(f"cell {farthest_cell} is {farthest:.1f} um from the nearest spare site, more than {reach:g}")


# Checks of the placed design, from the scan chains on, and of the clock leaves once the tree exists
PLACED_CHECKS = [check_pins, check_pin_table, check_layers, check_scan, check_chains, check_eco_leaves]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, nargs="+", help="flow/settings.mk, then a grade's own")
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--used-sites", nargs="*", default=[], help="spare sites that a late change used")
    parser.add_argument("--added-flops", help="change list of the late change's stage, whose added_flop lines "
                                              "name the flops that it added")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        views = os.path.join(settings["KIT_VIEWS"], "lef")
        sizes = read_sizes([os.path.join(views, "sg13g2_stdcell.lef"),
                            os.path.join(views, settings["MACRO_MASTER"] + ".lef")])
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        if arguments.added_flops:
            with open(arguments.added_flops) as changes:
                lines = [line.split() for line in changes if line.strip()]
            if any(len(line) != 2 for line in lines):
                raise Unreadable(f"{arguments.added_flops}: a line is not a kind and a name")
            settings["ADDED_FLOPS"] = {name.replace("\\", "") for kind, name in lines if kind == "added_flop"}
            if not settings["ADDED_FLOPS"]:
                raise Unreadable(f"{arguments.added_flops}: no added_flop line")
    except (Unreadable, OSError) as error:
        print(f"check_floorplan: cannot run: {error}")
        return 2

    faults = []
    check_outline(settings, floorplan, sizes, faults)
    check_macros(settings, floorplan, sizes, faults)
    boxes = check_macros(settings, placed, sizes, faults)
    check_keep_outs(settings, placed, sizes, boxes, faults)
    check_capture(settings, placed, sizes, boxes, faults)
    for check in PLACED_CHECKS:
        if check is check_pins:
            check(settings, placed, boxes, faults)
        else:
            check(settings, placed, faults)
    if settings.get("SPARE_PITCH_X"):
        check_spares(settings, floorplan, placed, sizes, faults, set(arguments.used_sites))

    faults = list(dict.fromkeys(faults))
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    print(f"check_floorplan: {'pass' if not faults else f'{len(faults)} faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
