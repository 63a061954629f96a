#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# em_check.py    Supply current density against the technology LEF
# -----------------------------------------------------------------------------

import argparse
import csv
import fnmatch
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CSV_COLUMNS = [
    "Node0 Layer", "Node0 X location", "Node0 Y location",
    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current",
]

BUCKET_UM = 20.0

# A node of the solver can sit off its via's cut array by a few tenths of a
# micron, where it was merged with a node on the wire.
VIA_REACH_UM = 1.0

# Offset of a cell's point (u, v) from its DEF placement point, for a cell
# w wide and h high
ORIENTATIONS = {
    "N":  lambda u, v, w, h: (u, v),
    "S":  lambda u, v, w, h: (w - u, h - v),
    "FN": lambda u, v, w, h: (w - u, v),
    "FS": lambda u, v, w, h: (u, h - v),
    "W":  lambda u, v, w, h: (h - v, u),
    "E":  lambda u, v, w, h: (v, w - u),
    "FW": lambda u, v, w, h: (v, u),
    "FE": lambda u, v, w, h: (h - v, w - u),
}

MARKS = {"wiring": "", "pin": "+", "least": "*"}


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Technology LEF
# -----------------------------------------------------------------------------

def lef_tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def lef_blocks(tokens):
    position = 0
    while position < len(tokens):
        word = tokens[position].upper()
        if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = tokens[position + 1]
            position += 2
            statements = []
            statement = []
            while position < len(tokens):
                token = tokens[position]
                if not statement and token.upper() == "END" and tokens[position + 1] == name:
                    position += 2
                    break
                if token == ";":
                    statements.append(statement)
                    statement = []
                else:
                    statement.append(token)
                position += 1
            else:
                raise CheckError(f"technology LEF: {word} {name} has no END")
            if statement:
                statements.append(statement)
            yield word, name, statements
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            position = tokens.index("END", position) + 2
        elif word == "END":
            position += 2
        else:
            while position < len(tokens) and tokens[position] != ";":
                position += 1
            position += 1


def read_tech_lef(path):
    try:
        tokens = lef_tokens(Path(path).read_text())
    except OSError as error:
        raise CheckError(f"technology LEF: {error}")

    layers = {}
    order = []
    via_layers = {}
    for kind, name, statements in lef_blocks(tokens):
        if kind == "LAYER":
            layer = {"name": name, "type": None, "width": None, "density": None}
            for words in statements:
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "WIDTH" and len(words) == 2:
                    layer["width"] = float(words[1])
                elif words[0] == "DCCURRENTDENSITY":
                    if len(words) == 3 and words[1] == "AVERAGE":
                        layer["density"] = float(words[2])
                    else:
                        layer["density"] = "table"
            layers[name] = layer
            order.append(name)
        elif kind == "VIA":
            counts = defaultdict(int)
            current = None
            for words in statements:
                if words[0].upper() == "LAYER":
                    current = words[1]
                elif words[0].upper() == "RECT" and current is not None:
                    counts[current] += 1
            via_layers[name] = counts

    if not any(entry["density"] is not None for entry in layers.values()):
        raise CheckError(f"technology LEF {path} holds no DCCURRENTDENSITY")

    technology = {"layers": layers, "order": order, "vias": {}}
    for name, counts in via_layers.items():
        cut = [layer for layer in counts if layers.get(layer, {}).get("type") == "CUT"]
        if len(cut) == 1:
            technology["vias"][name] = {"cut": cut[0], "cuts": counts[cut[0]], "box": (0.0, 0.0)}
    return technology


def cut_between(technology, lower, upper):
    order = technology["order"]
    if lower not in order or upper not in order:
        return None
    start, end = sorted((order.index(lower), order.index(upper)))
    cuts = [name for name in order[start + 1:end] if technology["layers"][name]["type"] == "CUT"]
    return cuts[0] if len(cuts) == 1 else None


# -----------------------------------------------------------------------------
# Cell and macro LEF
# -----------------------------------------------------------------------------

def read_masters(tokens):
    masters = {}
    master = None
    pin = None
    port = False
    layer = None
    position = 0
    while position < len(tokens):
        word = tokens[position].upper()

        if master is None:
            if word == "MACRO":
                name = tokens[position + 1]
                master = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": {}}
                masters[name] = master
                position += 2
            elif word == "PROPERTYDEFINITIONS":
                position = tokens.index("END", position) + 2
            else:
                position += 1
            continue

        if word == "END":
            if port:
                port = False
                position += 1
            elif pin is not None and tokens[position + 1] == pin["name"]:
                if pin["use"] in ("POWER", "GROUND") and pin["shapes"]:
                    master["pins"][pin["name"]] = pin["shapes"]
                pin = None
                position += 2
            elif tokens[position + 1] == master["name"]:
                if master["size"] is None:
                    raise ValueError(f"MACRO {master['name']} has no SIZE")
                master = None
                position += 2
            else:
                position += 1
            continue

        if word == "PIN" and pin is None:
            pin = {"name": tokens[position + 1], "use": "SIGNAL", "shapes": []}
            position += 2
            continue
        if word == "PORT" and pin is not None:
            port = True
            layer = None
            position += 1
            continue
        if word == "OBS":
            position = tokens.index("END", position) + 1
            continue

        if word == "SIZE":
            master["size"] = (float(tokens[position + 1]), float(tokens[position + 3]))
        elif word == "ORIGIN":
            master["origin"] = (float(tokens[position + 1]), float(tokens[position + 2]))
        elif word == "USE" and pin is not None:
            pin["use"] = tokens[position + 1].upper()
        elif word == "LAYER" and port:
            layer = tokens[position + 1]
        elif word == "RECT" and port:
            values = tokens[position + 1:position + 7]
            if values[0].upper() == "MASK":
                values = values[2:]
            x0, y0, x1, y1 = (float(value) for value in values[:4])
            origin_x, origin_y = master["origin"]
            pin["shapes"].append((layer, min(x0, x1) + origin_x, min(y0, y1) + origin_y,
                                  max(x0, x1) + origin_x, max(y0, y1) + origin_y))
        while tokens[position] != ";":
            position += 1
        position += 1

    if master is not None:
        raise ValueError(f"MACRO {master['name']} has no END")
    return masters


def read_cell_lefs(paths):
    masters = {}
    for path in paths:
        try:
            tokens = lef_tokens(Path(path).read_text())
        except OSError as error:
            raise CheckError(f"cell LEF: {error}")
        try:
            found = read_masters(tokens)
        except IndexError:
            raise CheckError(f"cell LEF {path} could not be read: it ends inside a statement")
        except ValueError as error:
            raise CheckError(f"cell LEF {path} could not be read: {error}")
        if not found:
            raise CheckError(f"cell LEF {path} holds no MACRO")
        masters.update(found)
    return masters


def place_box(master, orientation, x, y, box):
    transform = ORIENTATIONS[orientation]
    width, height = master["size"]
    x0, y0 = transform(box[0], box[1], width, height)
    x1, y1 = transform(box[2], box[3], width, height)
    return (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))


def pin_shapes(net, components, masters):
    patterns = defaultdict(list)
    for component, pin in net["connections"]:
        if component != "PIN":
            patterns[pin].append(component)

    def connected(component, pin):
        return any(pattern == component or ("*" in pattern and fnmatch.fnmatchcase(component, pattern))
                   for pattern in patterns.get(pin, ()))

    shapes = Buckets()
    for component, name, x, y, orientation in components:
        master = masters.get(name)
        if master is None:
            continue
        for pin, boxes in master["pins"].items():
            if connected(component, pin):
                for layer, *box in boxes:
                    shapes.add(layer, place_box(master, orientation, x, y, box), None)
    return shapes


# -----------------------------------------------------------------------------
# DEF special nets
# -----------------------------------------------------------------------------

def def_section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.S | re.M)
    if match is None:
        raise CheckError(f"DEF has no {name} section")
    return match.group(1)


def read_def_vias(section, technology, scale):
    vias = {}
    for entry in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        words = entry.replace(";", " ").split()
        name = words[0]
        fields = defaultdict(list)
        key = None
        for word in words[1:]:
            if word == "+":
                key = None
            elif key is None:
                key = word
            else:
                fields[key].append(word)
        if "PATTERN" in fields:
            raise CheckError(f"DEF via {name} has a cut PATTERN, which this check does not read")
        if "LAYERS" in fields:
            bottom, cut, top = fields["LAYERS"]
            rows, columns = (int(value) for value in fields["ROWCOL"]) if "ROWCOL" in fields else (1, 1)
            size_x, size_y = (int(value) / scale for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) / scale for value in fields.get("CUTSPACING", ["0", "0"]))
            box = (columns * size_x + (columns - 1) * space_x, rows * size_y + (rows - 1) * space_y)
            vias[name] = {"cut": cut, "cuts": rows * columns, "box": box}
        else:
            cuts = defaultdict(int)
            for position, word in enumerate(words):
                if word == "RECT" and position + 1 < len(words):
                    cuts[words[position + 1]] += 1
            cut = [layer for layer in cuts if technology["layers"].get(layer, {}).get("type") == "CUT"]
            if len(cut) != 1:
                raise CheckError(f"DEF via {name}: cut layer not found")
            vias[name] = {"cut": cut[0], "cuts": cuts[cut[0]], "box": (0.0, 0.0)}
    return vias


def read_special_net(words, scale, known_vias):
    use = None
    wires = []
    vias = []
    position = 0
    layer = None
    width = 0.0
    last = None

    def number(word, previous):
        return previous if word == "*" else int(word) / scale

    while position < len(words):
        word = words[position]
        if word == "+" and position + 1 < len(words):
            key = words[position + 1]
            if key == "USE":
                use = words[position + 2]
                position += 3
            elif key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                position += 2
                if key == "SHIELD":
                    position += 1
                layer, width = words[position], int(words[position + 1]) / scale
                last = None
                position += 2
            elif key in ("SHAPE", "STYLE", "MASK"):
                position += 3
            elif key in ("RECT", "POLYGON"):
                layer = words[position + 2]
                position += 3
                points = []
                while position < len(words) and words[position] == "(":
                    points.append((int(words[position + 1]) / scale, int(words[position + 2]) / scale))
                    position += 4
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                wires.append((layer, min(xs), min(ys), max(xs), max(ys)))
            else:
                position += 2
        elif word == "NEW":
            layer, width = words[position + 1], int(words[position + 2]) / scale
            last = None
            position += 3
        elif word == "(":
            end = words.index(")", position)
            values = words[position + 1:end]
            x = number(values[0], last[0] if last else None)
            y = number(values[1], last[1] if last else None)
            extension = int(values[2]) / scale if len(values) > 2 else 0.0
            if last is not None:
                half = width / 2
                x0, x1 = sorted((last[0], x))
                y0, y1 = sorted((last[1], y))
                if y0 == y1:
                    wires.append((layer, x0 - extension, y0 - half, x1 + extension, y1 + half))
                elif x0 == x1:
                    wires.append((layer, x0 - half, y0 - extension, x1 + half, y1 + extension))
                else:
                    raise CheckError(f"DEF special wire on {layer} is neither horizontal nor vertical")
            last = (x, y)
            position = end + 1
        elif word in known_vias and last is not None:
            columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
            if position + 1 < len(words) and words[position + 1] == "DO":
                columns, rows = int(words[position + 2]), int(words[position + 4])
                step_x, step_y = int(words[position + 6]) / scale, int(words[position + 7]) / scale
                position += 7
            for column in range(columns):
                for row in range(rows):
                    vias.append((word, last[0] + column * step_x, last[1] + row * step_y))
            position += 1
        else:
            position += 1
    return use, wires, vias


def read_components(text, scale):
    components = []
    if not re.search(r"^COMPONENTS\b", text, re.M):
        return components
    placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for entry in re.split(r"^\s*-\s+", def_section(text, "COMPONENTS"), flags=re.M)[1:]:
        words = entry.split(None, 2)
        placed = placement.search(entry)
        if placed is None:
            continue
        orientation = placed.group(3)
        if orientation not in ORIENTATIONS:
            raise CheckError(f"DEF component {words[0]} has orientation {orientation}")
        components.append((words[0], words[1], int(placed.group(1)) / scale, int(placed.group(2)) / scale,
                           orientation))
    return components


def read_def(path, technology):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"DEF: {error}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units is None:
        raise CheckError(f"DEF {path} has no UNITS")
    scale = float(units.group(1))

    known_vias = dict(technology["vias"])
    if re.search(r"^VIAS\b", text, re.M):
        known_vias.update(read_def_vias(def_section(text, "VIAS"), technology, scale))

    nets = {}
    section = def_section(text, "SPECIALNETS")
    for entry in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        words = entry.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        name = words[0]
        properties = words.index("+") if "+" in words else len(words)
        connections = [(words[position + 1], words[position + 2])
                       for position in range(1, properties - 2) if words[position] == "("]
        try:
            use, wires, vias = read_special_net(words[properties:], scale, known_vias)
        except (ValueError, IndexError, TypeError):
            raise CheckError(f"DEF special net {name} could not be read")
        nets[name] = {"use": use, "wires": wires, "vias": vias, "connections": connections}
    if not nets:
        raise CheckError(f"DEF {path} has no special nets")
    return nets, known_vias, read_components(text, scale)


# -----------------------------------------------------------------------------
# Shape lookup
# -----------------------------------------------------------------------------

class Buckets:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, key, box, item):
        x0, y0, x1, y1 = box
        for i in range(math.floor(x0 / BUCKET_UM), math.floor(x1 / BUCKET_UM) + 1):
            for j in range(math.floor(y0 / BUCKET_UM), math.floor(y1 / BUCKET_UM) + 1):
                self.cells[(key, i, j)].append((box, item))

    def near(self, key, x, y):
        return self.cells.get((key, math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)), [])


def net_shapes(net, known_vias):
    wires = Buckets()
    for layer, *box in net["wires"]:
        wires.add(layer, tuple(box), None)

    vias = Buckets()
    for name, x, y in net["vias"]:
        via = known_vias[name]
        half_x = via["box"][0] / 2 + VIA_REACH_UM
        half_y = via["box"][1] / 2 + VIA_REACH_UM
        vias.add(via["cut"], (x - half_x, y - half_y, x + half_x, y + half_y), (x, y, via["cuts"]))
    return wires, vias


def wire_width(wires, layer, x0, y0, x1, y1):
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    tolerance = 1e-3
    along = []
    across = []
    for (bx0, by0, bx1, by1), _ in wires.near(layer, x, y):
        if not (bx0 - tolerance <= x <= bx1 + tolerance and by0 - tolerance <= y <= by1 + tolerance):
            continue
        width_x, width_y = bx1 - bx0, by1 - by0
        if y0 == y1 and x0 != x1 and width_x >= width_y:
            along.append(width_y)
        elif x0 == x1 and y0 != y1 and width_y >= width_x:
            along.append(width_x)
        else:
            across.append(min(width_x, width_y))

    # A segment inside a crossing of two wires counts at the width of the
    # one that runs its way, and otherwise at the narrowest.
    if along:
        return max(along)
    return min(across) if across else None


def via_cuts(vias, cut, points):
    best = None
    for x, y in points:
        for (bx0, by0, bx1, by1), (vx, vy, cuts) in vias.near(cut, x, y):
            if bx0 <= x <= bx1 and by0 <= y <= by1:
                distance = math.hypot(vx - x, vy - y)
                if best is None or distance < best[0]:
                    best = (distance, cuts)
    return best[1] if best else None


# -----------------------------------------------------------------------------
# Currents
# -----------------------------------------------------------------------------

def read_currents(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or [column.strip() for column in header] != CSV_COLUMNS:
                raise CheckError(f"{path}: columns are {header}, expected {CSV_COLUMNS}")
            rows = []
            for line, row in enumerate(reader, start=2):
                if len(row) != len(CSV_COLUMNS):
                    raise CheckError(f"{path}:{line}: {len(row)} fields")
                try:
                    rows.append((row[0], float(row[1]), float(row[2]),
                                 row[3], float(row[4]), float(row[5]), float(row[6])))
                except ValueError:
                    raise CheckError(f"{path}:{line}: not a number in {row}")
        # A file cut inside its last number still parses, so a whole file
        # must end with the solver's newline.
        with open(path, "rb") as handle:
            handle.seek(0, 2)
            if handle.tell() > 0:
                handle.seek(-1, 2)
                if handle.read(1) != b"\n":
                    raise CheckError(f"{path}:{len(rows) + 1}: no newline at the end, so its fields may be cut short")
    except OSError as error:
        raise CheckError(str(error))
    if not rows:
        raise CheckError(f"{path}: no segments")
    return rows


# Segments of the net that the solver's log counts, where the run kept its log
def solver_resistors(run, net):
    path = Path(run) / "ir" / f"{net}.log"
    if not path.is_file():
        return None
    match = re.search(r"^Number of resistors\s*:\s*(\d+)", path.read_text(), re.M)
    if match is None:
        raise CheckError(f"{path}: no count of resistors, so the solver's run is incomplete")
    return int(match.group(1))


def check_net(name, path, net, known_vias, pins, technology, args):
    wires, vias = net_shapes(net, known_vias)
    layers = technology["layers"]
    items = []

    for layer0, x0, y0, layer1, x1, y1, amperes in read_currents(path):
        if layer0 == layer1:
            kind = "wire"
            layer = layer0
            entry = layers.get(layer)
            if entry is None or entry["type"] != "ROUTING":
                raise CheckError(f"{path}: {layer} is no routing layer of the technology LEF")
            size = wire_width(wires, layer, x0, y0, x1, y1)
            source = "wiring"
            if size is None:
                size = wire_width(pins, layer, x0, y0, x1, y1)
                source = "pin"
            if size is None:
                size = entry["width"]
                source = "least"
            location = ((x0 + x1) / 2, (y0 + y1) / 2)
        else:
            kind = "via"
            layer = cut_between(technology, layer0, layer1)
            if layer is None:
                raise CheckError(f"{path}: no single cut layer between {layer0} and {layer1}")
            entry = layers[layer]
            size = via_cuts(vias, layer, [(x0, y0), (x1, y1)])
            source = "wiring"
            if size is None:
                size = 1
                source = "least"
            location = (x1, y1)

        density = entry["density"]
        if density is None:
            raise CheckError(f"technology LEF gives {layer} no DCCURRENTDENSITY")
        if density == "table":
            raise CheckError(f"technology LEF gives {layer} a DCCURRENTDENSITY table, which this check does not read")

        current = abs(amperes) * 1000.0
        limit = density * size
        items.append({
            "net": name, "kind": kind, "layer": layer, "x": location[0], "y": location[1],
            "current": current, "size": size, "source": source, "limit": limit,
            "ratio": current * args.scale / (args.share * limit),
        })
    return items


def print_worst(items, kind, count):
    chosen = sorted((item for item in items if item["kind"] == kind), key=lambda item: item["ratio"], reverse=True)
    unit = "width um" if kind == "wire" else "cuts"
    print(f"Worst {kind}s")
    print(f"  {'net':<5} {'layer':<10} {'x um':>9} {'y um':>9} {'I mA':>9} {unit:>9} {'limit mA':>9} {'of limit':>9} {'ratio':>6}")
    for item in chosen[:count]:
        size = f"{item['size']:.2f}" if kind == "wire" else f"{item['size']}"
        size += MARKS[item["source"]]
        print(f"  {item['net']:<5} {item['layer']:<10} {item['x']:9.2f} {item['y']:9.2f} {item['current']:9.4f} "
              f"{size:>9} {item['limit']:9.3f} {item['current'] / item['limit']:9.1%} {item['ratio']:6.3f}")
    print()


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check sign-off's supply currents against the LEF's DC limits.")
    parser.add_argument("--run", required=True, help="sign-off output folder holding ir/NET.current.csv")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_file", help="default: RUN/layout/final.def")
    parser.add_argument("--cell-lef", nargs="+", action="extend", default=[],
                        help="LEF of the placed cells and macros, for their supply pin widths")
    parser.add_argument("--scale", type=float, default=1.25, help="current multiplier over the workload")
    parser.add_argument("--share", type=float, default=0.5, help="share of the LEF limit allowed")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    run = Path(args.run)
    try:
        technology = read_tech_lef(args.tech_lef)
        masters = read_cell_lefs(args.cell_lef)
        nets, known_vias, components = read_def(args.def_file or run / "layout" / "final.def", technology)

        supplies = sorted(name for name, net in nets.items() if net["use"] in ("POWER", "GROUND"))
        if not supplies:
            raise CheckError("DEF has no power or ground special net")

        items = []
        for name in supplies:
            path = run / "ir" / f"{name}.current.csv"
            if not path.is_file():
                raise CheckError(f"no currents for {name}: {path} is missing")
            pins = pin_shapes(nets[name], components, masters)
            found = check_net(name, path, nets[name], known_vias, pins, technology, args)
            resistors = solver_resistors(run, name)
            if resistors is not None and len(found) != resistors:
                raise CheckError(f"{path}: {len(found)} segments of the {resistors} resistors that the solver's log "
                                 f"counts; the file is incomplete")
            items += found
    except CheckError as error:
        print(f"em_check: {error}", file=sys.stderr)
        return 2

    bar = args.share / args.scale
    print(f"em_check: {run}, nets {' '.join(supplies)}, {len(items)} segments and vias")
    print(f"Current x {args.scale} is held to {args.share:.0%} of the LEF limit, "
          f"so the reported current to {bar:.0%} (ratio 1.0).")
    print()
    print_worst(items, "wire", args.worst)
    print_worst(items, "via", args.worst)

    # Cell and macro pins are no special wiring, so the DEF gives neither
    # their width nor their cuts. A wire on a supply pin of a placed cell or
    # macro takes the pin shape's width from its LEF. The rest take the
    # layer's least width, or one cut, which can only overstate the density.
    counts = defaultdict(int)
    for item in items:
        if item["source"] != "wiring":
            counts[(item["source"], item["net"], item["layer"])] += 1
    for (source, name, layer), count in sorted(counts.items(), key=lambda entry: (entry[0][0] == "least", entry[0])):
        if source == "pin":
            what = "on a cell or macro supply pin, taken at the pin's width"
        elif technology["layers"][layer]["type"] == "CUT":
            what = "outside the DEF's special wiring, taken at one cut"
        else:
            what = "outside the DEF's special wiring and cell pins, taken at least width"
        print(f"{MARKS[source]} {name} {layer}: {count} items {what}")
    if counts:
        print()

    unknown = sorted({master for _, master, *_ in components if master not in masters})
    if masters and unknown:
        print(f"No LEF given for {len(unknown)} placed masters, so their pins count as outside: "
              f"{' '.join(unknown[:5])}{' ...' if len(unknown) > 5 else ''}")
        print()

    worst = max(items, key=lambda item: item["ratio"])
    over = [item for item in items if item["ratio"] > 1.0]
    if over:
        print(f"em_check: FAIL, {len(over)} items over {bar:.0%} of the LEF limit")
        return 1
    print(f"em_check: PASS, worst ratio {worst['ratio']:.3f} ({worst['net']} {worst['layer']} "
          f"at {worst['x']:.2f}, {worst['y']:.2f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
