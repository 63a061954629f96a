#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py    Floorplan, pin and scan check of lane and top
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

SCAN_MASTERS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
TURNED = {"E", "W", "FE", "FW"}
PIN_GROUPS = ["wr_", "slot_", "cw_", "inj_", "nrg_", "res_", "chk_", "ecc_", "scan_in", "scan_out"]


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                settings[match.group(1)] = value[1:-1].split()
            else:
                settings[match.group(1)] = value
    if not settings:
        raise Unreadable(f"{path} holds no settings")
    return settings


def read_lef(paths):
    sizes, classes, grid = {}, {}, None
    for path in paths:
        text = Path(path).read_text()
        found = re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text)
        if found:
            grid = float(found.group(1))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                classes[name] = kind.group(1) if kind else "CORE"
    if grid is None:
        raise Unreadable("the technology LEF gives no manufacturing grid")
    return sizes, classes, grid


def read_gds(path, top_name):
    """The layout's top cell, read with KLayout's module."""
    try:
        import klayout.db as db
    except ImportError:
        raise Unreadable("this Python has no klayout module to read the GDS")
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as fault:
        raise Unreadable(f"{path}: {fault}")
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"{path} holds no cell {top_name}")
    return db, layout, top


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return found.group(1) if found else ""


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not units or not die or not design or "END DESIGN" not in text:
        raise Unreadable(f"{path} is no complete DEF")
    scale = float(units.group(1))
    layout = {"scale": scale, "die": tuple(int(v) / scale for v in die.groups()), "design": design.group(1)}

    layout["rows"] = []
    for x, y, count, step in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        layout["rows"].append((int(x) / scale, int(y) / scale, int(x) / scale + int(count) * int(step) / scale))

    layout["components"] = {}
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            layout["components"][name] = (master, status, int(x) / scale, int(y) / scale, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            layout["components"][entry.split()[1]] = (entry.split()[2], "UNPLACED", 0.0, 0.0, "N")

    layout["pins"] = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        shapes = []
        for layer, x1, y1, x2, y2, x, y, orient in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                r"\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry):
            box = turned_box([int(v) / scale for v in (x1, y1, x2, y2)], orient)
            shapes.append((layer, (box[0] + int(x) / scale, box[1] + int(y) / scale,
                                   box[2] + int(x) / scale, box[3] + int(y) / scale)))
        layout["pins"][name.group(1)] = {
            "net": net.group(1) if net else name.group(1),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "layers": layers,
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "shapes": shapes,
        }

    layout["nets"] = {}
    layout["wire_layers"] = set()
    for entry in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        layout["nets"][name.group(1)] = [c for c in connections if not re.match(r"-?\d+$", c[0])]
        layout["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    if not layout["components"] or not layout["pins"]:
        raise Unreadable(f"{path} has no components or no pins")
    layout["wiring"] = {"special": section(text, "SPECIALNETS"), "signal": section(text, "NETS")}

    layout["via_layers"] = {}
    for entry in section(text, "VIAS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            shapes = re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", entry)
            layout["via_layers"][name.group(1)] = set(layers.groups() if layers else shapes)
    return layout


# A pin shape about its origin, turned as the pin is placed
def turned_box(box, orient):
    x1, y1, x2, y2 = box
    corners = {
        "N": [(x1, y1), (x2, y2)], "S": [(-x1, -y1), (-x2, -y2)],
        "W": [(-y1, x1), (-y2, x2)], "E": [(y1, -x1), (y2, -x2)],
        "FN": [(-x1, y1), (-x2, y2)], "FS": [(x1, -y1), (x2, -y2)],
        "FW": [(y1, x1), (y2, x2)], "FE": [(-y1, -x1), (-y2, -x2)],
    }[orient]
    xs, ys = [c[0] for c in corners], [c[1] for c in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# Wire segments and vias of a NETS or SPECIALNETS section as (layer, box).
# Special wires end flush with their points; signal wires run half a width
# past them, here taken as the least width of 0.2 um. A via is a point on its
# segment's layer, and is also listed by name in vias when that is given.
def wire_shapes(text, scale, special, vias=None):
    shapes = []
    point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
    for entry in text.split(";"):
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            shapes.append((layer, tuple(int(v) / scale for v in (x1, y1, x2, y2))))
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+", entry)[1:]:
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            half = int(words[1]) / scale / 2 if special and len(words) > 1 and words[1].isdigit() else 0.1
            extend = 0.0 if special else half
            x = y = None
            for found in re.finditer(point + r"(\s+[A-Za-z_][\w\[\]]*)?", segment):
                new_x = x if found.group(1) == "*" else int(found.group(1)) / scale
                new_y = y if found.group(2) == "*" else int(found.group(2)) / scale
                if x is not None and (new_x, new_y) != (x, y):
                    shapes.append((layer, (min(x, new_x) - (half if x == new_x else extend),
                                           min(y, new_y) - (half if y == new_y else extend),
                                           max(x, new_x) + (half if x == new_x else extend),
                                           max(y, new_y) + (half if y == new_y else extend))))
                x, y = new_x, new_y
                via = (found.group(3) or "").strip()
                if via and via not in ("RECT", "MASK", "SHAPE", "TAPER", "STYLE", "VIRTUAL"):
                    shapes.append((layer, (x, y, x, y)))
                    if vias is not None:
                        vias.append((via, x, y))
    return shapes


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0
        self.misses = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1

    def miss(self, name, detail):
        print(f"MISS  {name:<22} {detail}")
        self.misses += 1


def box_of(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_macros(layout, settings, sizes, classes, grid, core, report):
    macros = {n: c for n, c in layout["components"].items() if classes.get(c[0]) == "BLOCK"}
    delay_lines = sorted(n for n, c in macros.items() if c[0] == settings["delay_line_master"])
    banks = [n for n, c in macros.items() if c[0] == settings["bank_master"]]
    report.result("macro count", len(delay_lines) == 2 and len(banks) == 1 and len(macros) == 3,
                  f"{len(delay_lines)} delay lines, {len(banks)} bank, {len(macros)} macros in all")

    turned = [f"{n} {c[4]}" for n, c in macros.items() if c[4] in TURNED]
    report.result("macro orientation", not turned, ", ".join(turned) or "none turned by 90 degrees")

    if len(delay_lines) == 2 and len(banks) == 1:
        expected = {delay_lines[0]: "N", delay_lines[1]: "FS", banks[0]: "FS"}
        wrong = [f"{n} is {macros[n][4]}, wants {o}" for n, o in expected.items() if macros[n][4] != o]
        report.result("pins face the bands", not wrong,
                      "; ".join(wrong) or "delay line 0 down, delay line 1 and bank up")
        order = [macros[delay_lines[0]][3], macros[delay_lines[1]][3], macros[banks[0]][3]]
        report.result("stack order", order[0] > order[1] > order[2] and abs(order[2] - core[1]) < 1e-3,
                      "north to south: delay line 0, delay line 1, bank at the south edge"
                      if order[0] > order[1] > order[2] else f"y = {order}")
        channel = core[2] - max(box_of(macros[n], sizes)[2] for n in delay_lines)
        wanted = float(settings["bus_channel"])
        report.result("bus channel", channel >= wanted - 1e-3, f"{channel:.2f} um beside the delay lines, "
                      f"{wanted:.0f} um wanted")

    faults = []
    boxes = {n: box_of(c, sizes) for n, c in macros.items()}
    for name, component in macros.items():
        box = boxes[name]
        if component[1] not in ("FIXED", "FIRM"):
            faults.append(f"{name} is not fixed")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{name} leaves the core")
        if any(abs(v / grid - round(v / grid)) > 1e-6 for v in component[2:4]):
            faults.append(f"{name} is off the {grid} um grid")
        faults += [f"{name} overlaps {other}" for other in boxes if other > name and overlap(box, boxes[other])]
    report.result("macro legality", not faults, "; ".join(faults) or "fixed, inside the core, on grid, apart")
    return boxes


def check_keepouts(layout, settings, sizes, classes, boxes, report):
    halo = float(settings["macro_halo"])
    zones = {n: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for n, b in boxes.items()}
    intruders = []
    for name, component in layout["components"].items():
        if classes.get(component[0]) == "BLOCK" or component[1] == "UNPLACED":
            continue
        box = box_of(component, sizes)
        intruders += [f"{name} in the halo of {zone}" for zone, area in zones.items() if overlap(box, area)]
    rows_inside = [r for r in layout["rows"] for zone in zones.values()
                   if overlap((r[0], r[1], r[2], r[1] + 0.01), zone)]
    report.result("keep-outs", not intruders and not rows_inside,
                  f"{len(intruders)} cells and {len(rows_inside)} rows within {halo:.0f} um of a macro"
                  + (f", such as {intruders[0]}" if intruders else ""))


def check_utilization(layout, settings, sizes, classes, core, report):
    cells = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in layout["components"].values()
                if classes.get(c[0]) != "BLOCK" and not c[0].startswith(("sg13g2_fill", "sg13g2_decap")))
    macros = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in layout["components"].values()
                 if classes.get(c[0]) == "BLOCK")
    area = (core[2] - core[0]) * (core[3] - core[1])
    value = (cells + macros) / area
    target, limit = float(settings["utilization"]), float(settings["utilization_max"])
    report.result("utilization", value <= limit,
                  f"{100 * value:.1f}% (cells {cells:.0f} um2 and macros {macros:.0f} um2 over a core of "
                  f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um), planned {100 * target:.0f}%, "
                  f"at most {100 * limit:.0f}%")


def check_pins(layout, settings, report):
    die = layout["die"]
    edge_y = die[3] if settings["pin_edge"] == "top" else die[1]
    signals = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    supplies = {n: p for n, p in layout["pins"].items() if p["use"] in ("POWER", "GROUND")}
    allowed = settings["pin_layers_allowed"]

    off_edge = [n for n, p in signals.items() if p["at"] is None or abs(p["at"][1] - edge_y) > 1.0]
    report.result("pin edge", not off_edge,
                  f"{len(signals) - len(off_edge)} of {len(signals)} signal pins on the {settings['pin_edge']} edge"
                  + (f", not {off_edge[0]}" if off_edge else ""))
    bad_layer = [n for n, p in signals.items() if not set(p["layers"]) <= set(allowed)]
    report.result("pin layers", not bad_layer, f"on {' '.join(allowed)}"
                  + (f", not {bad_layer[0]} ({' '.join(signals[bad_layer[0]]['layers'])})" if bad_layer else ""))

    # A group is one function in one direction, such as the energy inputs.
    placed = sorted((p["at"][0], n) for n, p in signals.items() if p["at"])
    runs = {}
    previous = None
    for _, name in placed:
        prefix = next((g for g in PIN_GROUPS if name.startswith(g)), None)
        group = f"{prefix}{signals[name]['direction'].lower()}" if prefix else None
        if group and group != previous:
            runs[group] = runs.get(group, 0) + 1
        previous = group
    split = [g for g, count in runs.items() if count > 1]
    report.result("pin groups", not split, f"{len(runs)} groups, each in one run"
                  if not split else f"split: {' '.join(split)}")

    supply_layer = settings["supply_pin_layer"]
    wrong = [n for n, p in supplies.items() if not p["layers"] or set(p["layers"]) != {supply_layer}]
    report.result("supply pins", len(supplies) >= 2 and not wrong,
                  f"{' '.join(sorted(supplies))} on {supply_layer}" if not wrong else f"{' '.join(wrong)} elsewhere")


def check_port_registers(layout, settings, sizes, report):
    components = layout["components"]
    pin_net = {(i, p): net for net, connections in layout["nets"].items() for i, p in connections}
    outputs = {}
    for name, component in components.items():
        if re.match(r"sg13g2_(buf|dlygate)", component[0]):
            outputs[name] = "X"
        elif re.match(r"sg13g2_inv_", component[0]):
            outputs[name] = "Y"

    def registers_behind(net, register_pin):
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in layout["nets"].get(current, []):
                if components.get(instance, ("",))[0] in SCAN_MASTERS and pin == register_pin:
                    found.append(instance)
                elif instance in outputs:
                    other = outputs[instance] if pin == "A" else "A"
                    if (instance, other) in pin_net:
                        queue.append(pin_net[(instance, other)])
        return found

    limit = float(settings["port_distance_max"])
    distances, missing = [], []
    for name, pin in layout["pins"].items():
        if pin["use"] != "SIGNAL" or name in ("clk", "rst_n") or name.startswith("scan_"):
            continue
        registers = registers_behind(pin_net.get(("PIN", name), ""), "Q" if pin["direction"] == "OUTPUT" else "D")
        if not registers or pin["at"] is None:
            missing.append(name)
            continue
        box = lambda r: box_of(components[r], sizes)
        nearest = min(((box(r)[0] + box(r)[2]) / 2 - pin["at"][0]) ** 2 +
                      ((box(r)[1] + box(r)[3]) / 2 - pin["at"][1]) ** 2 for r in registers) ** 0.5
        distances.append((nearest, name))
    far = sorted(d for d in distances if d[0] > limit)
    worst = max(distances) if distances else (0.0, "none")
    report.result("port registers", not far and not missing,
                  f"{len(distances)} ports, farthest register {worst[0]:.1f} um from {worst[1]}, at most {limit:.0f} um"
                  + (f"; {len(far)} farther" if far else "") + (f"; none behind {' '.join(missing[:3])}" if missing else ""))


# Output pins of an SRAM, as boxes about the macro's origin
def read_output_pins(paths, masters):
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            if name not in masters:
                continue
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                if not re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    continue
                found = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin_body)
                if found:
                    pins[(name, pin)] = tuple(float(v) for v in found.groups())
    return pins


# A point of a macro's own frame where the macro is placed
def placed_point(component, sizes, point):
    master, _, x, y, orient = component
    width, height = sizes[master]
    px, py = point
    local = {"N": (px, py), "FS": (px, height - py), "S": (width - px, height - py),
             "FN": (width - px, py)}.get(orient)
    if local is None:
        raise Unreadable(f"{master} placed turned ({orient})")
    return (x + local[0], y + local[1])


# Each SRAM output pin that is read must reach its capture register, through
# buffers and inverters only, within the distance that the settings allow.
def check_capture_registers(layout, settings, sizes, pin_boxes, report):
    components = layout["components"]
    pin_net = {(i, p): net for net, connections in layout["nets"].items() for i, p in connections}
    passing = {}
    for name, component in components.items():
        if re.match(r"sg13g2_(buf|dlygate)", component[0]):
            passing[name] = ("A", "X")
        elif re.match(r"sg13g2_inv_", component[0]):
            passing[name] = ("A", "Y")

    def registers_behind(net):
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in layout["nets"].get(current, []):
                master = components.get(instance, ("",))[0]
                if re.match(r"sg13g2_s?dfr", master) and pin == "D":
                    found.append(instance)
                elif instance in passing and pin == passing[instance][0]:
                    queue.append(pin_net.get((instance, passing[instance][1]), ""))
        return found

    limit = float(settings["capture_distance_max"])
    distances, missing, read = [], [], 0
    for macro, component in sorted(components.items()):
        for (master, pin), box in pin_boxes.items():
            if master != component[0] or (macro, pin) not in pin_net:
                continue
            if len(layout["nets"].get(pin_net[(macro, pin)], [])) < 2:
                continue
            read += 1
            at = placed_point(component, sizes, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            registers = registers_behind(pin_net[(macro, pin)])
            if not registers:
                missing.append(f"{macro}/{pin}")
                continue
            centre = lambda r: ((box_of(components[r], sizes)[0] + box_of(components[r], sizes)[2]) / 2,
                                (box_of(components[r], sizes)[1] + box_of(components[r], sizes)[3]) / 2)
            nearest = min(abs(centre(r)[0] - at[0]) + abs(centre(r)[1] - at[1]) for r in registers)
            distances.append((nearest, f"{macro}/{pin}"))
    far = sorted((d for d in distances if d[0] > limit), reverse=True)
    worst = max(distances) if distances else (0.0, "none")
    report.result("capture registers", read > 0 and not far and not missing,
                  f"{len(distances)} SRAM outputs, farthest register {worst[0]:.1f} um from {worst[1]}, "
                  f"at most {limit:.0f} um"
                  + (f"; {len(far)} farther" if far else "") + (f"; none behind {' '.join(missing[:3])}" if missing else "")
                  + ("; no SRAM output is read" if not read else ""))


def check_layers(layout, settings, report):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    top = settings["top_signal_layer"]
    low, high = settings["signal_layers"].split("-")
    in_range = low in order and high in order and order.index(low) <= order.index(high) <= order.index(top)
    above = sorted(layer for layer in layout["wire_layers"] if order.index(layer) > order.index(top))
    report.result("routing layers", in_range and not above,
                  f"signals on {low} to {high}, none above {top}; "
                  f"{len(layout['wire_layers'])} layers wired in this DEF"
                  if in_range and not above else f"settings {low}-{high}, wires on {' '.join(above)}")


class ScanTrace:
    def __init__(self, layout):
        self.flops = {n for n, c in layout["components"].items() if c[0] in SCAN_MASTERS}
        self.pin_net = {}
        self.net_loads = {}
        for net, connections in layout["nets"].items():
            self.net_loads[net] = connections
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
        # Repair may put buffers or inverter pairs into a link; an odd number
        # of inverters would invert the shifted data.
        self.repeaters = {}
        for name, component in layout["components"].items():
            if re.match(r"sg13g2_(buf|dlygate)", component[0]):
                self.repeaters[name] = ("X", 0)
            elif re.match(r"sg13g2_inv_", component[0]):
                self.repeaters[name] = ("Y", 1)

    # Scan inputs, ports and other pins that a net reaches through repeaters
    def following(self, net):
        found, ports, others, seen, queue = [], set(), set(), set(), [(net, 0)]
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.net_loads.get(current, []):
                if instance == "PIN":
                    ports.add((pin, parity))
                elif instance in self.flops and pin == "SCD":
                    found.append((instance, parity))
                elif instance in self.repeaters and pin == "A":
                    output, inverts = self.repeaters[instance]
                    if (instance, output) in self.pin_net:
                        queue.append((self.pin_net[(instance, output)], parity ^ inverts))
                else:
                    others.add((instance, pin, parity))
        return found, ports, others

    # The flops of chain index from its scan input to its scan output
    def chain(self, index, faults):
        start = self.pin_net.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            faults.append(f"scan_in[{index}] drives nothing")
            return None
        chain, net, end = [], start, None
        while True:
            found, ports, _ = self.following(net)
            if len(found) == 1 and found[0][0] not in chain:
                flop, parity = found[0]
                if parity:
                    faults.append(f"the link into {flop} inverts")
                chain.append(flop)
                net = self.pin_net.get((flop, "Q"))
                if net is None:
                    faults.append(f"{flop} has no scan output")
                    break
            elif not found:
                end = next((p for p, parity in ports if p.startswith("scan_out") and not parity), None)
                break
            else:
                faults.append(f"chain {index} forks or loops after {chain[-1] if chain else 'scan_in'}")
                break
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end or 'no scan output'}")
        return chain


def is_synchronizer(name, patterns):
    patterns = patterns if isinstance(patterns, list) else [patterns]
    return any(fnmatchcase(name, pattern) for pattern in patterns)


def check_scan(layout, settings, report):
    trace = ScanTrace(layout)
    chains, faults = [], []
    count = int(settings["scan_chains"])
    for index in range(count):
        chain = trace.chain(index, faults)
        if chain is None:
            continue
        if chain and is_synchronizer(chain[-1], settings["scan_sync_pattern"]):
            faults.append(f"chain {index} ends on synchronizer stage {chain[-1]}")
        chains.append(chain)

    lengths = [len(c) for c in chains]
    stitched = sum(lengths)
    if stitched != len(trace.flops):
        faults.append(f"{len(trace.flops) - stitched} of {len(trace.flops)} scan flops on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"lengths {lengths} are not balanced")
    report.result("scan chains", not faults and len(chains) == count,
                  f"{len(chains)} chains of {' '.join(map(str, lengths))} flops, {len(trace.flops)} scan flops"
                  + (f"; {'; '.join(faults[:3])}" if faults else ""))


# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TAP_LAYER = "TopMetal2"
TAP_TOLERANCE = 0.005
FLIPPED = {"N": {}, "FN": {"west": "east", "east": "west"}, "FS": {"south": "north", "north": "south"},
           "S": {"south": "north", "north": "south", "west": "east", "east": "west"}}


def filler(master):
    return master.startswith(("sg13g2_fill", "sg13g2_decap"))


# The edge of each block or macro that holds most of its signal pins
def pin_sides(paths, sizes, classes):
    sides = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            if classes.get(name) != "BLOCK":
                continue
            width, height = sizes[name]
            votes = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin_body)
                if not rect:
                    continue
                x1, y1, x2, y2 = map(float, rect.groups())
                x, y = (x1 + x2) / 2, (y1 + y2) / 2
                side = min((y, "south"), (height - y, "north"), (x, "west"), (width - x, "east"))[1]
                votes[side] = votes.get(side, 0) + 1
            if votes:
                sides[name] = max(votes, key=votes.get)
    return sides


def facing(side, orient):
    return FLIPPED[orient].get(side, side) if orient in FLIPPED else None


def top_blocks(layout, settings, classes):
    lanes = sorted((n for n, c in layout["components"].items() if c[0] == settings["lane_master"]),
                   key=lambda n: layout["components"][n][2])
    spine = sorted(n for n, c in layout["components"].items()
                   if classes.get(c[0]) == "BLOCK" and c[0] != settings["lane_master"])
    return lanes, spine


def check_top_macros(layout, settings, sizes, classes, grid, sides, report):
    lanes, spine = top_blocks(layout, settings, classes)
    components = layout["components"]
    spine_masters = {settings["golden_store_master"], settings["reorder_master"]}
    report.result("macro count", len(lanes) >= 2 and sorted(components[n][0] for n in spine) == sorted(spine_masters),
                  f"{len(lanes)} lanes, {len(spine)} spine macros ({' '.join(spine) or 'none'})")

    wrong = []
    for name in lanes + spine:
        master, orient = components[name][0], components[name][4]
        wanted = "north" if name in lanes else "south"
        side = facing(sides.get(master, ""), orient)
        if orient in TURNED:
            wrong.append(f"{name} turned by 90 degrees ({orient})")
        elif side != wanted:
            wrong.append(f"{name} ({orient}) faces {side or 'no side'}, wants {wanted}")
    report.result("macro orientation", not wrong, "; ".join(wrong[:3]) or
                  "lanes' pins face north, spine macros' pins south, none turned by 90 degrees")

    die = layout["die"]
    faults = []
    boxes = {n: box_of(components[n], sizes) for n in lanes + spine}
    for name, box in boxes.items():
        if components[name][1] not in ("FIXED", "FIRM"):
            faults.append(f"{name} is not fixed")
        if box[0] < die[0] - 1e-6 or box[1] < die[1] - 1e-6 or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6:
            faults.append(f"{name} leaves the die")
        if any(abs(v / grid - round(v / grid)) > 1e-6 for v in components[name][2:4]):
            faults.append(f"{name} is off the {grid} um grid")
        faults += [f"{name} overlaps {other}" for other in boxes if other > name and overlap(box, boxes[other])]
    report.result("macro legality", not faults, "; ".join(faults[:3]) or "fixed, inside the die, on grid, apart")
    return lanes, spine, boxes


def check_top_outline(layout, settings, lanes, boxes, report):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["aspect_ratio"])
    report.result("die aspect", abs(width / height - aspect) <= 0.002 * aspect,
                  f"{width:.2f} x {height:.2f} um, {width / height:.3f} to 1, planned {aspect:.1f} to 1")

    lane_boxes = [boxes[n] for n in lanes]
    gaps = [b[0] - a[2] for a, b in zip(lane_boxes, lane_boxes[1:])]
    limit = float(settings["channel_width"])
    aligned = len({round(b[1], 3) for b in lane_boxes}) == 1
    report.result("channels", bool(gaps) and all(0 < g <= limit + 1e-6 for g in gaps) and aligned,
                  f"{' '.join(f'{g:.2f}' for g in gaps)} um between {len(lanes)} lanes, at most {limit:.0f} um"
                  + ("" if aligned else "; the lanes stand at unlike heights"))

    keepout = float(settings["keepout_size"])
    spine_bottom = max(b[3] for b in lane_boxes) if lane_boxes else die[1]
    spine = die[3] - spine_bottom
    fft = [p["at"][1] for n, p in layout["pins"].items() if n.startswith("fft_") and p["at"]]
    band = (max(fft) - min(fft) if fft else 0.0) + 2 * float(settings["pin_band_clearance"])
    report.result("spine height", bool(fft) and spine >= keepout + band - 1e-6,
                  f"{spine:.2f} um above the lanes, needs {keepout + band:.2f} (keep-out {keepout:.0f}, "
                  f"fft pin band {band:.2f} for {len(fft)} pins)")
    return {"width": width, "height": height, "gaps": gaps, "spine_bottom": spine_bottom,
            "keepout": (die[2] - keepout, die[3] - keepout, die[2], die[3])}


def judge_utilization(name, value, detail, settings, report):
    target, limit = float(settings["utilization"]), float(settings["utilization_max"])
    text = f"{100 * value:.1f}% ({detail}), planned {100 * target:.0f}%, at most {100 * limit:.0f}%"
    if value > limit:
        report.result(name, False, text)
    elif value < target - 5e-4:
        report.miss(name, text)
    else:
        report.result(name, True, text)


def check_top_utilization(layout, lane_layout, settings, lane_settings, sizes, classes, lanes, outline, report):
    die = lane_layout["die"]
    margin_x, margin_y = float(lane_settings["core_margin_x"]), float(lane_settings["core_margin_y"])
    core = (die[2] - die[0] - 2 * margin_x) * (die[3] - die[1] - 2 * margin_y)
    cells = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in lane_layout["components"].values()
                if classes.get(c[0]) != "BLOCK" and not filler(c[0]))
    macros = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in lane_layout["components"].values()
                 if classes.get(c[0]) == "BLOCK")
    judge_utilization("lane utilization", (cells + macros) / core,
                      f"cells {cells:.0f} um2 and macros {macros:.0f} um2 over a lane core of {core:.0f} um2",
                      settings, report)

    own = [c for n, c in layout["components"].items() if n not in lanes and not filler(c[0])]
    cells = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in own if classes.get(c[0]) != "BLOCK")
    macros = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in own if classes.get(c[0]) == "BLOCK")
    lane_width, lane_height = sizes[settings["lane_master"]]
    keepout = float(settings["keepout_size"])
    area = (outline["width"] * outline["height"] - len(lanes) * lane_width * lane_height
            - sum(outline["gaps"]) * lane_height - keepout * keepout)
    judge_utilization("top utilization", (cells + macros) / area,
                      f"cells {cells:.0f} um2 and spine macros {macros:.0f} um2 over {area:.0f} um2 of die "
                      f"less lanes, channels and keep-out", settings, report)


def check_keepout(layout, settings, sizes, classes, outline, report):
    zone = outline["keepout"]
    scale = layout["scale"]
    cells = [n for n, c in layout["components"].items() if c[1] != "UNPLACED" and overlap(box_of(c, sizes), zone)]
    pins = sorted({n for n, p in layout["pins"].items() for _, box in p["shapes"] if overlap(box, zone)}
                  | {n for n, p in layout["pins"].items() if p["at"] and overlap((*p["at"], *p["at"]), zone)})
    straps = [s for s in wire_shapes(layout["wiring"]["special"], scale, True) if overlap(s[1], zone)]
    wires = [s for s in wire_shapes(layout["wiring"]["signal"], scale, False) if overlap(s[1], zone)]
    size = float(settings["keepout_size"])
    report.result("keep-out", not (cells or pins or straps or wires),
                  f"{size:.0f} x {size:.0f} um at ({zone[0]:.2f}, {zone[1]:.2f}): {len(cells)} cells, "
                  f"{len(wires)} wires, {len(pins)} pins, {len(straps)} straps inside"
                  + (f", such as {(cells + pins)[0]}" if cells or pins else ""))


def check_keepout_gds(gds, die, outline, report):
    """Every shape of the GDS on any layer, fill included, stays out of the keep-out."""
    db, layout, top = gds
    zone = db.DBox(*outline["keepout"]).to_itype(layout.dbu)
    die_box = db.DBox(*die).to_itype(layout.dbu)
    inside = []
    for index in layout.layer_indexes():
        shapes = db.Region(top.begin_shapes_rec_overlapping(index, zone))
        # The die's own outline on the boundary layer covers the keep-out too
        if (layout.get_info(index).layer, layout.get_info(index).datatype) == (189, 4):
            shapes = db.Region([p for p in shapes.each() if not (p.is_box() and p.bbox() == die_box)])
        hits = shapes & db.Region(zone)
        texts = [t for t in db.Texts(top.begin_shapes_rec_overlapping(index, zone)).each()
                 if zone.left < t.position().x < zone.right and zone.bottom < t.position().y < zone.top]
        if not hits.is_empty() or texts:
            where = hits.bbox().center() if not hits.is_empty() else texts[0].position()
            inside.append((str(layout.get_info(index)), hits.count() + len(texts), where.to_dtype(layout.dbu)))
    detail = (f"{zone.width() * layout.dbu:.0f} x {zone.height() * layout.dbu:.0f} um, shapes inside: "
              f"{sum(n for _, n, _ in inside)} on {len(inside)} layers")
    if inside:
        layer, _, where = inside[0]
        detail += f", such as one on {layer} at ({where.x:.2f}, {where.y:.2f})"
    report.result("keep-out in GDS", not inside, detail)


def check_top_pins(layout, settings, outline, report):
    die = layout["die"]
    keepout_y = outline["keepout"][1]
    window = float(settings["pin_centre_window"])
    centre = (die[0] + die[2]) / 2
    rules = [
        ("smp_", "west", lambda x, y: abs(x - die[0]) < 1.0 and outline["spine_bottom"] <= y <= die[3]),
        ("fft_", "east below the keep-out",
         lambda x, y: abs(x - die[2]) < 1.0 and outline["spine_bottom"] <= y <= keepout_y),
        ("ring_", "south", lambda x, y: abs(y - die[1]) < 1.0),
        ("alarm_", "south", lambda x, y: abs(y - die[1]) < 1.0),
        ("scan_", "south", lambda x, y: abs(y - die[1]) < 1.0),
        ("clk", "north centre", lambda x, y: abs(y - die[3]) < 1.0 and abs(x - centre) <= window),
        ("rst_n", "north centre", lambda x, y: abs(y - die[3]) < 1.0 and abs(x - centre) <= window),
    ]
    counts, wrong = {}, []
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next((r for r in rules if name == r[0] or (r[0].endswith("_") and name.startswith(r[0]))), None)
        if rule is None:
            wrong.append(f"{name} has no planned edge")
        elif pin["at"] is None or not rule[2](*pin["at"]):
            wrong.append(f"{name} is not {rule[1]}" + (f" ({pin['at'][0]:.2f}, {pin['at'][1]:.2f})" if pin["at"] else ""))
        else:
            counts[rule[1]] = counts.get(rule[1], 0) + 1
    report.result("pin edges", not wrong, "; ".join(wrong[:3]) if wrong else
                  ", ".join(f"{count} {edge}" for edge, count in counts.items()))


def check_top_layers(layout, settings, report):
    scale = layout["scale"]
    signal_top, supply_top = LAYERS.index("Metal5"), LAYERS.index("TopMetal2")
    low, high = settings["signal_layers"].split("-")
    faults = []
    if not (low in LAYERS and high in LAYERS and LAYERS.index(low) <= LAYERS.index(high) <= signal_top):
        faults.append(f"settings route signals on {low} to {high}")
    signals = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    faults += [f"pin {n} on {layer}" for n, p in signals.items() for layer in p["layers"]
               if layer not in LAYERS or LAYERS.index(layer) > signal_top]
    wires = wire_shapes(layout["wiring"]["signal"], scale, False)
    faults += [f"a signal wire on {layer}" for layer in sorted({s[0] for s in wires})
               if layer not in LAYERS or LAYERS.index(layer) > signal_top]
    straps = wire_shapes(layout["wiring"]["special"], scale, True)
    strap_layers = sorted({s[0] for s in straps}, key=lambda layer: LAYERS.index(layer) if layer in LAYERS else 99)
    faults += [f"a strap on {layer}" for layer in strap_layers
               if layer not in LAYERS or LAYERS.index(layer) > supply_top]
    report.result("routing layers", not faults and bool(straps), "; ".join(faults[:3]) if faults else
                  f"signal pins and {len(wires)} signal wire segments on Metal1 to Metal5 (settings {low} to {high}), "
                  f"straps on {' '.join(strap_layers)}")


# TopMetal2 wires, vias and pins of every net, as (net, box, unresolved via)
def top_metal_shapes(layout):
    shapes = []
    for entry in layout["wiring"]["special"].split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        vias = []
        for layer, box in wire_shapes(entry, layout["scale"], True, vias):
            if layer == TAP_LAYER and (box[0] < box[2] or box[1] < box[3]):
                shapes.append((name.group(1), box, None))
        for via, x, y in vias:
            layers = layout["via_layers"].get(via)
            if not layers or TAP_LAYER in layers:
                shapes.append((name.group(1), (x, y, x, y), None if layers else via))
    shapes += [(p["net"], box, None) for p in layout["pins"].values() for layer, box in p["shapes"]
               if layer == TAP_LAYER]
    return shapes


# TopMetal2 is the kit's top metal, so a tap with another net's TopMetal2
# between it and the die edge can be reached only along its own bar.
def check_supply_taps(layout, outline, wanted, report):
    die, zone = layout["die"], outline["keepout"]
    supplies = {n: p for n, p in layout["pins"].items() if p["use"] in ("POWER", "GROUND")}
    nets = sorted({p["net"] for p in supplies.values()})
    shapes = top_metal_shapes(layout)

    taps, faults = [], []
    for name, pin in supplies.items():
        if not pin["shapes"]:
            faults.append(f"{name} has no port shapes")
        for layer, box in pin["shapes"]:
            gaps = {"south": box[1] - die[1], "north": die[3] - box[3]}
            edge = min(gaps, key=gaps.get)
            taps.append((edge != "south", pin["net"], box[0], edge, gaps[edge], layer, box))
    taps.sort()

    counts = {(net, edge): 0 for net in nets for edge in ("south", "north")}
    for _, net, _, edge, gap, layer, box in taps:
        counts[(net, edge)] += 1
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        print(f"tap   {net:<6} {edge:<6} ({x:8.2f}, {y:8.2f})  {box[2] - box[0]:6.2f} x {box[3] - box[1]:6.2f} um  "
              f"{layer}")
        where = f"{net} tap at ({x:.2f}, {y:.2f})"
        if layer != TAP_LAYER:
            faults.append(f"{where} is on {layer}")

        # Strip from the tap's near side to its edge
        if edge == "south":
            strip = (box[0], die[1], box[2], box[1])
        else:
            strip = (box[0], box[3], box[2], die[3])
        near = [s for s in shapes if s[0] != net
                and (overlap(s[1], box) or gap > TAP_TOLERANCE and overlap(s[1], strip))]
        between = sorted({s[0] for s in near if not s[2] and overlap(s[1], strip)})
        on_tap = sorted({s[0] for s in near if not s[2] and overlap(s[1], box)})
        unknown = sorted({f"{s[2]} of {s[0]}" for s in near if s[2]})
        if gap > TAP_TOLERANCE:
            faults.append(f"{where} is {gap:.2f} um from the {edge} edge"
                          + (f" behind {' and '.join(between)}" if between else ""))
        if on_tap:
            faults.append(f"{where} overlaps {' and '.join(on_tap)} on {TAP_LAYER}")
        if unknown:
            faults.append(f"{where} has vias of unknown layers on its way out ({', '.join(unknown)})")

        if overlap(box, zone):
            faults.append(f"{where} overlaps the keep-out")
        elif edge == "north" and box[2] > zone[0] + TAP_TOLERANCE:
            faults.append(f"{where} reaches x {box[2]:.2f}, east of the keep-out at {zone[0]:.2f}")

    faults += [f"{net} has {count} {edge} taps, {wanted} wanted" for (net, edge), count in counts.items()
               if count != wanted]
    if not supplies:
        faults.append("no supply pins")
    tally = ", ".join(f"{net} {counts[(net, 'south')]} south {counts[(net, 'north')]} north" for net in nets)
    report.result("supply taps", not faults,
                  f"{len(taps)} taps on {TAP_LAYER}: {tally}, each at the die edge with no other net between"
                  if not faults else "; ".join(faults[:4]) + (f"; {len(faults) - 4} more" if len(faults) > 4 else ""))


# The clock port behind a flop's clock pin, through buffers and clock gates
def clock_port(trace, flop):
    net, seen = trace.pin_net.get((flop, "CLK")), set()
    while net and net not in seen:
        seen.add(net)
        loads = trace.net_loads.get(net, [])
        port = next((pin for instance, pin in loads if instance == "PIN"), None)
        if port:
            return port
        driver = next(((i, p) for i, p in loads if p in ("X", "Y", "GCLK") and i != "PIN"), None)
        if driver is None:
            return None
        net = trace.pin_net.get((driver[0], "CLK")) or trace.pin_net.get((driver[0], "A"))
    return None


def check_top_scan(layout, settings, lanes, report):
    trace = ScanTrace(layout)
    faults = []
    ports = {n for n in layout["pins"] if re.match(r"scan_(in|out)\[\d+\]$", n)}
    core_chains = [int(v) for v in settings["scan_core_chains"]]
    ring_chains = [int(v) for v in settings["scan_ring_chains"]]
    lane_chains = min(core_chains + ring_chains)
    count = lane_chains + len(core_chains) + len(ring_chains)
    if len(ports) != 2 * count:
        faults.append(f"{len(ports) // 2} scan port pairs, {count} planned")

    per_lane = lane_chains // max(len(lanes), 1)
    for index in range(lane_chains):
        lane, link = lanes[index // per_lane] if index // per_lane < len(lanes) else None, index % per_lane
        start = trace.pin_net.get(("PIN", f"scan_in[{index}]"))
        reached = trace.following(start)[2] if start else set()
        if (lane, f"scan_in[{link}]", 0) not in reached:
            faults.append(f"scan_in[{index}] does not reach {lane}/scan_in[{link}]")
        out = trace.pin_net.get((lane, f"scan_out[{link}]"))
        if not out or (f"scan_out[{index}]", 0) not in trace.following(out)[1]:
            faults.append(f"{lane}/scan_out[{link}] does not reach scan_out[{index}]")

    stitched, lengths = set(), {}
    for clock, chains in (("clk", core_chains), ("ring_clk", ring_chains)):
        for index in chains:
            chain = trace.chain(index, faults) or []
            stitched.update(chain)
            lengths.setdefault(clock, []).append(len(chain))
            strangers = [f for f in chain if clock_port(trace, f) != clock]
            if strangers:
                faults.append(f"chain {index} holds {len(strangers)} flops not clocked by {clock}, such as {strangers[0]}")
            if chain and is_synchronizer(chain[-1], settings["scan_sync_pattern"]):
                faults.append(f"chain {index} ends on synchronizer stage {chain[-1]}")
        if max(lengths[clock]) - min(lengths[clock]) > 1:
            faults.append(f"{clock} chains of {lengths[clock]} flops are not balanced")
    if len(stitched) != len(trace.flops):
        faults.append(f"{len(trace.flops) - len(stitched)} of {len(trace.flops)} top scan flops on no chain")
    report.result("scan chains", not faults,
                  f"{count} chains: {lane_chains} through {len(lanes)} lanes, core "
                  f"{' '.join(map(str, lengths.get('clk', [])))} flops, ring {' '.join(map(str, lengths.get('ring_clk', [])))}"
                  + (f"; {'; '.join(faults[:3])}" if faults else ""))


def check_top(arguments):
    try:
        settings = read_settings(arguments.settings)
        lane_settings = read_settings(arguments.lane_settings)
        pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
        masters = [settings[m] for m in ("golden_store_master", "reorder_master")]
        masters += [lane_settings[m] for m in ("delay_line_master", "bank_master")]
        lefs = [pdk / "sg13g2_stdcell/lef/sg13g2_tech.lef", pdk / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
        lefs += [pdk / "sg13g2_sram/lef" / f"{m}.lef" for m in masters] + [Path(arguments.lane_lef)]
        sizes, classes, grid = read_lef(lefs)
        if settings["lane_master"] not in sizes:
            raise Unreadable(f"{arguments.lane_lef} holds no {settings['lane_master']}")
        sides = pin_sides(lefs[2:], sizes, classes)
        layout = read_def(arguments.def_file)
        lane_layout = read_def(arguments.lane_def)
        for source in (layout, lane_layout):
            unknown = {c[0] for c in source["components"].values()} - set(sizes)
            if unknown:
                raise Unreadable(f"no LEF size for {' '.join(sorted(unknown))}")
        gds = read_gds(arguments.gds, layout["design"]) if arguments.gds else None
    except (OSError, KeyError, ValueError, Unreadable) as fault:
        print(f"FAIL  input                  {fault}")
        return 2

    print(f"lane utilization from {arguments.lane_def}, lane size from {arguments.lane_lef}")
    report = Report()
    lanes, _, boxes = check_top_macros(layout, settings, sizes, classes, grid, sides, report)
    outline = check_top_outline(layout, settings, lanes, boxes, report)
    check_top_utilization(layout, lane_layout, settings, lane_settings, sizes, classes, lanes, outline, report)
    check_keepout(layout, settings, sizes, classes, outline, report)
    if gds:
        check_keepout_gds(gds, layout["die"], outline, report)
    check_top_pins(layout, settings, outline, report)
    check_top_layers(layout, settings, report)
    if arguments.supply_taps is not None:
        check_supply_taps(layout, outline, arguments.supply_taps, report)
    if arguments.before_placement:
        print("SKIP  scan chains            not checked: the chains are not stitched yet")
    else:
        check_capture_registers(layout, settings, sizes,
                                read_output_pins(lefs[2:4], {settings["golden_store_master"], settings["reorder_master"]}),
                                report)
        check_top_scan(layout, settings, lanes, report)

    print(f"{arguments.def_file}: {report.failures} failed, {report.misses} missed")
    if report.failures:
        return 1
    return 3 if report.misses and arguments.at_freeze else 0


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def check_lane(arguments):
    try:
        settings = read_settings(arguments.settings)
        pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
        lefs = [pdk / "sg13g2_stdcell/lef/sg13g2_tech.lef", pdk / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
        lefs += [pdk / "sg13g2_sram/lef" / f"{settings[m]}.lef" for m in ("delay_line_master", "bank_master")]
        sizes, classes, grid = read_lef(lefs)
        layout = read_def(arguments.def_file)
        unknown = {c[0] for c in layout["components"].values()} - set(sizes)
        if unknown:
            raise Unreadable(f"no LEF size for {' '.join(sorted(unknown))}")
    except (OSError, KeyError, ValueError, Unreadable) as fault:
        print(f"FAIL  input                  {fault}")
        return 2

    die = layout["die"]
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    report = Report()
    boxes = check_macros(layout, settings, sizes, classes, grid, core, report)
    check_utilization(layout, settings, sizes, classes, core, report)
    check_keepouts(layout, settings, sizes, classes, boxes, report)
    check_pins(layout, settings, report)
    check_layers(layout, settings, report)
    if arguments.before_placement:
        print("SKIP  port registers         not checked: the cells are not placed yet")
        print("SKIP  scan chains            not checked: the chains are not stitched yet")
    else:
        check_port_registers(layout, settings, sizes, report)
        check_capture_registers(layout, settings, sizes,
                                read_output_pins(lefs[2:], {settings["delay_line_master"], settings["bank_master"]}), report)
        check_scan(layout, settings, report)

    print(f"{arguments.def_file}: {report.failures} failed")
    return 1 if report.failures else 0


def main():
    parser = argparse.ArgumentParser(
        description="Checks the floorplan, pins and scan chains of a lane or top DEF.",
        formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog="Each item prints PASS, FAIL or MISS with its figure.\n"
               "A MISS is a utilization below the planned one, which the outline may show\n"
               "until it is fixed at RTL freeze. A utilization above the settings' most is a FAIL.\n\n"
               "Exit status:\n"
               "  0  no item failed (misses are listed)\n"
               "  1  an item failed\n"
               "  2  an input is missing or unreadable\n"
               "  3  only misses, and --at-freeze was given")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--level", choices=("lane", "top"), default="lane")
    parser.add_argument("--lane-lef", help="the lane's abstract, for the top")
    parser.add_argument("--lane-def", help="the lane's placed or routed DEF, for the lane utilization at the top")
    parser.add_argument("--lane-settings", help="the lane's settings, for its core margins and SRAMs")
    parser.add_argument("--at-freeze", action="store_true", help="a utilization miss ends with exit status 3")
    parser.add_argument("--before-placement", action="store_true",
                        help="a DEF of the floorplan, whose cells are neither placed nor stitched")
    parser.add_argument("--gds", help="top only: the final GDS, which must hold no shape in the keep-out")
    parser.add_argument("--supply-taps", type=int, metavar="N",
                        help="top only: each supply net has exactly N TopMetal2 taps at the south die edge and N "
                             "at the north, no other net's TopMetal2 between a tap and its edge, and the north "
                             "taps west of the keep-out")
    arguments = parser.parse_args()
    if arguments.supply_taps is not None:
        if arguments.level != "top":
            parser.error("--supply-taps needs --level top")
        if arguments.supply_taps < 1:
            parser.error("--supply-taps needs at least one tap per edge")
    if arguments.gds and arguments.level != "top":
        parser.error("--gds needs --level top")
    if arguments.level == "top":
        if not (arguments.lane_lef and arguments.lane_def and arguments.lane_settings):
            parser.error("--level top needs --lane-lef, --lane-def and --lane-settings")
        return check_top(arguments)
    return check_lane(arguments)


if __name__ == "__main__":
    sys.exit(main())
