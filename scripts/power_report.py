#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_report.py    Supply drop, tap current and EM reports
# -----------------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import em_check  # noqa: E402
import ir_total  # noqa: E402

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# A tap's current may differ from the solver's total by the rounding of its
# log, which prints three digits.
TOTAL_TOLERANCE = 0.01

ESTIMATE = "~"
ESTIMATE_NOTE = (f"{ESTIMATE} estimate: the figure lies at a macro or block, whose supply pins and current come\n"
                 "  from its abstract LEF and its own power model, not from its layout.")


class ReportError(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ReportError(f"{what}: {error}")


def read_solver_log(run, net):
    path = Path(run) / "ir" / f"{net}.log"
    text = read_text(path, f"solver log of {net}")
    # Sign-off's solver runs and the current check's own end with these lines
    if "SCRIPT FINISHED" not in text and "EM_SOLVE DONE" not in text:
        raise ReportError(f"{path}: the solver's run did not finish")
    patterns = {
        "volts": r"^Supply voltage\s*:\s*(\S+) V",
        "watts": r"^Total power\s*:\s*(\S+) W",
        "resistors": r"^Number of resistors\s*:\s*(\d+)",
    }
    figures = {}
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if match is None:
            raise ReportError(f"{path}: no line matches {pattern!r}")
        try:
            figures[key] = float(match.group(1))
        except ValueError:
            raise ReportError(f"{path}: {match.group(0)!r} holds no number")
    return figures


def read_layout(path):
    text = read_text(path, "layout")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if units is None or die is None or count is None:
        raise ReportError(f"{path}: UNITS, DIEAREA or COMPONENTS missing")
    if not re.search(r"^END DESIGN", text, re.M):
        raise ReportError(f"{path}: ends before END DESIGN")
    scale = float(units.group(1))
    try:
        components = em_check.read_components(text, scale)
    except em_check.CheckError as error:
        raise ReportError(f"{path}: {error}")
    if len(components) != int(count.group(1)):
        raise ReportError(f"{path}: {len(components)} placed components of the {count.group(1)} declared")

    # Each supply net's kind stands on the first line of its entry.
    kinds = {}
    section = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.M | re.S)
    if section:
        for name, kind in re.findall(r"^\s*-\s+(\S+)\s[^\n]*?\+ USE (POWER|GROUND)", section.group(0), re.M):
            kinds[name] = kind
    return {
        "path": str(path), "scale": scale, "die": tuple(int(value) / scale for value in die.groups()),
        "components": components, "kinds": kinds,
    }


def read_voltages(path, layout):
    rows = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or [column.strip() for column in header] != VOLTAGE_COLUMNS:
                raise ReportError(f"{path}: columns are {header}, expected {VOLTAGE_COLUMNS}")
            for line, row in enumerate(reader, start=2):
                if len(row) != len(VOLTAGE_COLUMNS):
                    raise ReportError(f"{path}:{line}: {len(row)} fields")
                try:
                    rows.append((row[0], row[1], row[2], float(row[3]), float(row[4]), float(row[5])))
                except ValueError:
                    raise ReportError(f"{path}:{line}: not a number in {row}")
        with open(path, "rb") as handle:
            handle.seek(0, 2)
            if handle.tell() > 0:
                handle.seek(-1, 2)
                if handle.read(1) != b"\n":
                    raise ReportError(f"{path}:{len(rows) + 1}: no newline at the end, so its fields may be cut short")
    except OSError as error:
        raise ReportError(str(error))

    # The solver writes one row for each placed instance, so a file cut short
    # at a line's end still shows.
    instances = {row[0] for row in rows}
    if len(instances) != len(layout["components"]):
        raise ReportError(f"{path}: {len(instances)} instances of the {len(layout['components'])} "
                          f"that {layout['path']} places; the file is incomplete")
    return rows


def read_currents(run, net, log):
    path = Path(run) / "ir" / f"{net}.current.csv"
    try:
        rows = em_check.read_currents(path)
    except em_check.CheckError as error:
        raise ReportError(str(error))
    if len(rows) != int(log["resistors"]):
        raise ReportError(f"{path}: {len(rows)} segments of the {int(log['resistors'])} resistors "
                          f"that the solver's log counts; the file is incomplete")
    return rows


def read_sources(run, net, scale):
    path = Path(run) / "ir" / f"{net}.tcl"
    text = read_text(path, f"solver script of {net}")
    line = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if line is None:
        raise ReportError(f"{path}: names no sources")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1))
    if not boxes:
        raise ReportError(f"{path}: its sources could not be read")
    return [(layer, *(int(value) / scale for value in box)) for layer, *box in boxes]


def report_figure(run, name):
    path = Path(run) / "report.json"
    try:
        value = json.loads(read_text(path, "report"))["figures"][name]
    except (json.JSONDecodeError, KeyError, TypeError):
        raise ReportError(f"{path}: no figure {name}")
    if not isinstance(value, (int, float)):
        raise ReportError(f"{path}: figure {name} is {value!r}")
    return float(value)


# Power that the run counts for every macro instance, less that of the
# instances of the masters given, which power/instances.tsv lists
def macro_power(run, masters):
    path = Path(run) / "power" / "instances.tsv"
    listed = 0.0
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            for line, row in enumerate(reader, start=2):
                if row.get("total_w") is None:
                    raise ReportError(f"{path}:{line}: no total_w")
                if row["cell"] in masters:
                    listed += float(row["total_w"])
    except OSError as error:
        raise ReportError(str(error))
    except ValueError:
        raise ReportError(f"{path}: not a number in total_w")
    return report_figure(run, "macro_power_mw") - 1000.0 * listed


def read_settings(path):
    settings = {}
    for line in read_text(path, "settings").splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_run(label, run, root):
    try:
        return ir_total.read_level(label, str(Path(run) / "report.json"), root)
    except ir_total.CheckError as error:
        raise ReportError(str(error))


def add_run(report, label, run, level):
    report.add(f"{label}: {run}, verdict {level['verdict']}")
    report.add(f"  layout {' '.join(level['layouts'])}, unchanged since the run")
    report.add(f"  {level['power']}")
    for note in level["notes"]:
        report.add(f"  {note}")


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def inside(box, x, y, margin=1e-6):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

class Report:
    def __init__(self, title):
        self.lines = [title, "=" * len(title), ""]

    def add(self, text=""):
        self.lines.append(text)

    def table(self, header, rows, formats):
        cells = [header] + [[format_cell(value, form) for value, form in zip(row, formats)] for row in rows]
        widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
        for number, row in enumerate(cells):
            self.add("  " + "  ".join(cell.ljust(width) if formats[column].startswith("<") else cell.rjust(width)
                                      for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
            if number == 0:
                self.add("  " + "  ".join("-" * width for width in widths))
        self.add()

    def write(self, path):
        target = Path(path)
        target.parent.mkdir(parents=True, exist_ok=True)
        temporary = target.with_name(target.name + ".new")
        temporary.write_text("\n".join(self.lines).rstrip() + "\n")
        temporary.replace(target)


def format_cell(value, form):
    if isinstance(value, str):
        return value
    return format(value, form.lstrip("<"))


def verdict(value, limit):
    return "met" if value <= limit + 1e-12 else "OVER"


# -----------------------------------------------------------------------------
# IR drop
# -----------------------------------------------------------------------------

def level_drops(label, run, root, macros):
    level = read_run(label, run, root)
    layout = read_layout(Path(run) / "layout" / "final.def")
    masters = {name: master for name, master, *_ in layout["components"]}

    # A ground net's log gives 0 V, so every drop counts against the supply.
    logs = {rail: read_solver_log(run, rail) for rail in level["drops"]}
    volts = max(log["volts"] for log in logs.values())
    if volts <= 0.0:
        raise ReportError(f"{label}: no solver log gives a supply voltage")

    rails = {}
    for rail, reported in sorted(level["drops"].items()):
        kind = layout["kinds"].get(rail)
        if kind is None:
            raise ReportError(f"{layout['path']}: {rail} is no power or ground special net")
        path = Path(run) / "ir" / f"{rail}.voltage.csv"
        rows = read_voltages(path, layout)

        # Drop of each instance, the worst of its terminals
        drops = {}
        for instance, terminal, layer, x, y, voltage in rows:
            drop = volts - voltage if kind == "POWER" else voltage
            if instance not in drops or drop > drops[instance][0]:
                drops[instance] = (drop, layer, x, y)
        worst = max(drops, key=lambda name: drops[name][0])
        percent = 100.0 * drops[worst][0] / volts
        if abs(percent - reported) > 0.01 * reported + 1e-4:
            raise ReportError(f"{label} {rail}: {path} gives {percent:.5f} %, report.json {reported:.5f} %; "
                              f"they are of different runs")
        rails[rail] = {"volts": volts, "drops": drops, "worst": worst, "percent": percent}
    return {"label": label, "run": run, "level": level, "layout": layout, "masters": masters,
            "macros": macros, "rails": rails}


def located(level, rail, instance):
    drop, layer, x, y = level["rails"][rail]["drops"][instance]
    mark = ESTIMATE if level["masters"].get(instance) in level["macros"] else ""
    return f"{instance}{mark}, {layer} ({x:.3f}, {y:.3f})"


def report_ir(args):
    macros = set(args.macros)
    lane = level_drops(args.lane_name, args.lane, args.root, macros)
    top = level_drops(args.top_name, args.top, args.root, macros)
    rails = sorted(lane["rails"])
    if sorted(top["rails"]) != rails:
        raise ReportError(f"rails differ: {args.lane_name} {rails}, {args.top_name} {sorted(top['rails'])}")

    blocks = [(name, master, x, y, orientation) for name, master, x, y, orientation in top["layout"]["components"]
              if master == args.lane_name]
    if not blocks:
        raise ReportError(f"{top['layout']['path']} places no {args.lane_name}")

    # The top's run must count each lane at the power of the lane's run that
    # is added to it here. Its macro power less its SRAMs' is the lanes'.
    counted = macro_power(args.top, macros - {args.lane_name}) / len(blocks)
    own = report_figure(args.lane, "power_mw")
    if abs(counted - own) > 0.01 * own:
        raise ReportError(f"the run in {args.top} counts each {args.lane_name} at {counted:.3f} mW, and the run in "
                          f"{args.lane} gives {own:.3f} mW; the two runs do not belong together")
    lane_die = lane["layout"]["die"]
    lane_size = (lane_die[2] - lane_die[0], lane_die[3] - lane_die[1])

    report = Report(f"Static IR drop of {args.lane_name} and {args.top_name}")
    report.add(f"Drop is static and scales with current, so each figure at {args.scale} times the workload's power is")
    report.add(f"{args.scale} times the one at the workload. The limit is {args.limit}% a rail over both levels,")
    report.add(f"of which {args.lane_share}% falls to {args.lane_name} and {args.top_share}% to {args.top_name}.")
    report.add()
    for level in (lane, top):
        add_run(report, level["label"], level["run"], level["level"])
    report.add()

    report.add("1 Each level")
    report.add()
    rows = []
    failed = False
    for level, share in ((lane, args.lane_share), (top, args.top_share)):
        for rail in rails:
            figures = level["rails"][rail]
            scaled = figures["percent"] * args.scale
            failed |= scaled > share
            rows.append([level["label"], rail, figures["volts"], 1000.0 * figures["drops"][figures["worst"]][0],
                         figures["percent"], scaled, share, verdict(scaled, share),
                         located(level, rail, figures["worst"])])
    report.table(["level", "rail", "supply V", "drop mV", "drop %", f"x{args.scale} %", "share %", "", "worst at"],
                 rows, ["<s", "<s", ".3f", ".3f", ".4f", ".4f", ".2f", "<s", "<s"])

    report.add("2 Both levels")
    report.add()
    report.add(f"The drop inside {args.lane_name} adds to the drop of {args.top_name} at each lane. The worst")
    report.add(f"point of {args.lane_name} is placed in each instance, and the worst sum is given in die coordinates.")
    report.add()
    rows = []
    for rail in rails:
        inner = lane["rails"][rail]
        inner_drop, _, inner_x, inner_y = inner["drops"][inner["worst"]]
        candidates = []
        for name, master, x, y, orientation in blocks:
            if name not in top["rails"][rail]["drops"]:
                raise ReportError(f"{args.top_name} {rail}: no voltage at {name}")
            outer = top["rails"][rail]["drops"][name][0]
            dx, dy = em_check.ORIENTATIONS[orientation](inner_x - lane_die[0], inner_y - lane_die[1], *lane_size)
            candidates.append((outer + inner_drop, outer, inner_drop, f"{inner['worst']} in {name}{ESTIMATE}",
                               (x + dx, y + dy)))
        own = top["rails"][rail]
        others = [name for name in own["drops"] if name not in {block[0] for block in blocks}]
        if others:
            name = max(others, key=lambda other: own["drops"][other][0])
            drop, layer, x, y = own["drops"][name]
            mark = ESTIMATE if top["masters"].get(name) in macros else ""
            candidates.append((drop, drop, 0.0, f"{name}{mark}", (x, y)))
        total, outer, inner_part, where, (x, y) = max(candidates, key=lambda candidate: candidate[0])
        volts = top["rails"][rail]["volts"]
        percent = 100.0 * total / volts
        scaled = percent * args.scale
        bound = (inner["percent"] + own["percent"]) * args.scale
        failed |= bound > args.limit
        rows.append([rail, 100.0 * outer / volts, 100.0 * inner_part / volts, percent, scaled, bound, args.limit,
                     verdict(bound, args.limit), f"{where} ({x:.3f}, {y:.3f})"])
    report.table(["rail", "top %", "lane %", "sum %", f"x{args.scale} %", "bound %", "limit %", "", "worst at"],
                 rows, ["<s", ".4f", ".4f", ".4f", ".4f", ".4f", ".2f", "<s", "<s"])
    report.add("top % and lane %: the two parts of the worst sum. bound %: the worst drop of each level added,")
    report.add(f"at {args.scale} times the power, wherever the two lie. The bound is judged against the limit.")
    report.add()
    report.add(ESTIMATE_NOTE)
    report.add(f"The top's run counts each {args.lane_name} as a block at {counted:.3f} mW, the power of the lane's run.")
    report.add("The SRAMs' power comes from the kit's typical Liberty, which the kit also ships at the slow and")
    report.add("fast corners.")

    report.write(args.out)
    return failed


# -----------------------------------------------------------------------------
# Supply taps
# -----------------------------------------------------------------------------

def tap_current(rows, box):
    layer, x0, y0, x1, y1 = box
    region = (x0, y0, x1, y1)

    # Every node of a tap is held at the supply, so no current flows inside
    # it and all of its current crosses its edge, one way. The file gives
    # magnitudes only.
    total = 0.0
    crossings = 0
    for layer0, ax, ay, layer1, bx, by, amperes in rows:
        first = layer0 == layer and inside(region, ax, ay)
        second = layer1 == layer and inside(region, bx, by)
        if first != second:
            total += abs(amperes)
            crossings += 1
    return total, crossings


def configured_sources(path, net):
    try:
        config = tomllib.loads(read_text(path, "configuration"))
    except tomllib.TOMLDecodeError as error:
        raise ReportError(f"{path}: {error}")
    points = config.get("power", {}).get("sources", {}).get(net)
    if not points:
        raise ReportError(f"{path}: no power.sources.{net}")
    return points


def report_taps(args):
    level = read_run(args.name, args.run, args.root)
    layout = read_layout(Path(args.run) / "layout" / "final.def")
    report = Report(f"Supply taps of {args.name}")
    report.add(f"Current through each tap, at the workload and at {args.scale} times its current. The taps are")
    report.add("the solver's own sources, read from its script.")
    report.add()
    add_run(report, args.name, args.run, level)
    report.add()

    logs = {net: read_solver_log(args.run, net) for net in args.nets}
    volts = max(log["volts"] for log in logs.values())
    if volts <= 0.0:
        raise ReportError(f"{args.run}: no solver log gives a supply voltage")

    rows = []
    totals = []
    number = 0
    for net in args.nets:
        log = logs[net]
        currents = read_currents(args.run, net, log)
        sources = read_sources(args.run, net, layout["scale"])

        if args.config:
            points = configured_sources(args.config, net)
            found = sorted((layer, round((x0 + x1) / 2, 2), round((y0 + y1) / 2, 2))
                           for layer, x0, y0, x1, y1 in sources)
            wanted = sorted((layer, round(x, 2), round(y, 2)) for layer, x, y in points)
            if found != wanted:
                raise ReportError(f"{net}: the run was fed at {found}, {args.config} names {wanted}; run ir again")

        expected = log["watts"] / volts
        currents_of_taps = []
        for box in sources:
            current, crossings = tap_current(currents, box)
            if crossings == 0:
                raise ReportError(f"{net}: no segment leaves the tap at {box[1:]}; the current file is incomplete")
            currents_of_taps.append((box, current))
        carried = sum(current for _, current in currents_of_taps)
        if abs(carried - expected) > TOTAL_TOLERANCE * expected:
            raise ReportError(f"{net}: the taps carry {1000.0 * carried:.3f} mA, and the solver's {log['watts']:.3g} W "
                              f"at {volts:.3g} V make {1000.0 * expected:.3f} mA; the current file is "
                              f"incomplete or of another run")
        totals.append((net, carried, expected))

        for (layer, x0, y0, x1, y1), current in currents_of_taps:
            number += 1
            rows.append([number, net, layer, (x0 + x1) / 2, (y0 + y1) / 2, 1000.0 * current,
                         1000.0 * current * args.scale, 100.0 * current / carried])
        rows.append(["", net, "all", "", "", 1000.0 * carried, 1000.0 * carried * args.scale, 100.0])

    report.table(["tap", "rail", "layer", "x um", "y um", "I mA", f"x{args.scale} mA", "of rail %"], rows,
                 ["<", "<s", "<s", ".2f", ".2f", ".3f", ".3f", ".1f"])
    report.add("A tap's current is the sum over the segments that leave it. Each rail's taps together must")
    report.add(f"carry the solver's total current within {TOTAL_TOLERANCE:.0%}:")
    for net, carried, expected in totals:
        report.add(f"  {net}: {1000.0 * carried:.3f} mA through the taps, {1000.0 * expected:.3f} mA from the "
                   f"solver's total power")
    report.add("The split among the taps rests on each hardened block's abstract and the power of its own run.")
    report.write(args.out)
    return False


# -----------------------------------------------------------------------------
# Current density
# -----------------------------------------------------------------------------

def em_items(args):
    try:
        technology = em_check.read_tech_lef(args.tech_lef)
        masters = em_check.read_cell_lefs(args.cell_lef)
        nets, known_vias, components = em_check.read_def(Path(args.run) / "layout" / "final.def", technology)
    except em_check.CheckError as error:
        raise ReportError(str(error))
    supplies = sorted(name for name, net in nets.items() if net["use"] in ("POWER", "GROUND"))
    if not supplies:
        raise ReportError("the layout has no power or ground special net")

    macros = set(args.macros)
    macro_components = [component for component in components if component[1] in macros]
    items = []
    currents = args.currents or args.run
    for name in supplies:
        log = read_solver_log(currents, name)
        read_currents(currents, name, log)
        path = Path(currents) / "ir" / f"{name}.current.csv"
        pins = em_check.pin_shapes(nets[name], components, masters)
        macro_pins = em_check.pin_shapes(nets[name], macro_components, masters)
        try:
            found = em_check.check_net(name, path, nets[name], known_vias, pins, technology, args)
        except em_check.CheckError as error:
            raise ReportError(str(error))
        for item in found:
            item["estimate"] = (item["source"] == "pin"
                                and em_check.wire_width(macro_pins, item["layer"], item["x"], item["y"],
                                                        item["x"], item["y"]) is not None)
        items += found
    return technology, supplies, items


def item_header(scale):
    return ["net", "layer", "x um", "y um", "I mA", f"x{scale} mA", "width or cuts", "LEF mA", "of LEF %", "ratio"]


def item_row(item, scale):
    size = f"{item['size']:.2f}" if item["kind"] == "wire" else f"{item['size']}"
    size += em_check.MARKS[item["source"]] + (ESTIMATE if item["estimate"] else "")
    return [item["net"], item["layer"], item["x"], item["y"], item["current"], item["current"] * scale, size,
            item["limit"], 100.0 * item["current"] * scale / item["limit"], item["ratio"]]


ITEM_FORMATS = ["<s", "<s", ".2f", ".2f", ".4f", ".4f", "s", ".3f", ".1f", ".3f"]


def worst_by_layer(report, items, order, count, scale):
    for layer in order:
        chosen = sorted((item for item in items if item["layer"] == layer), key=lambda item: -item["ratio"])
        if not chosen:
            continue
        report.add(f"{layer}, {len(chosen)} items")
        report.table(item_header(scale), [item_row(item, scale) for item in chosen[:count]], ITEM_FORMATS)


def report_em(args):
    level = read_run(args.name, args.run, args.root)
    technology, supplies, items = em_items(args)
    order = [layer for layer in technology["order"] if any(item["layer"] == layer for item in items)]
    bar = args.share / args.scale

    report = Report(f"Current density of {args.name}")
    report.add(f"Supply wires and vias of {' '.join(supplies)}, against the DC current limits of the technology LEF")
    report.add(f"{args.tech_lef}.")
    report.add(f"At {args.scale} times the workload's current each item may carry {args.share:.0%} of its limit, which is")
    report.add(f"{bar:.0%} at the current that sign-off reports (ratio 1.0).")
    report.add()
    add_run(report, args.name, args.run, level)
    if args.currents:
        report.add(f"  currents from {args.currents}, the same grid solved with each cell's supply pins cut to their rails")
    report.add()

    report.add("1 Each layer")
    report.add()
    rows = []
    failed = False
    for layer in order:
        chosen = [item for item in items if item["layer"] == layer]
        worst = max(chosen, key=lambda item: item["ratio"])
        failed |= worst["ratio"] > 1.0
        rows.append([layer, len(chosen), worst["net"], worst["x"], worst["y"], worst["current"],
                     100.0 * worst["current"] * args.scale / worst["limit"], worst["ratio"],
                     verdict(worst["ratio"], 1.0)])
    report.table(["layer", "items", "net", "x um", "y um", "I mA", "of LEF %", "ratio", ""], rows,
                 ["<s", "d", "<s", ".2f", ".2f", ".4f", ".1f", ".3f", "<s"])

    report.add(f"2 Worst items of each layer")
    report.add()
    worst_by_layer(report, items, order, args.worst, args.scale)

    if args.settings:
        settings = read_settings(args.settings)
        if "keepout_size" not in settings:
            raise ReportError(f"{args.settings}: no keepout_size")
        size = float(settings["keepout_size"])
        beside = args.beside if args.beside is not None else size
        layout = read_layout(Path(args.run) / "layout" / "final.def")
        x0, y0, x1, y1 = layout["die"]
        keepout = (x1 - size, y1 - size, x1, y1)
        region = (x1 - size - beside, y1 - size - beside, x1, y1)
        within = [item for item in items if inside(keepout, item["x"], item["y"], 0.0)]
        near = [item for item in items if inside(region, item["x"], item["y"]) and item not in within]

        report.add("3 Beside the keep-out")
        report.add()
        report.add(f"The keep-out spans ({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f}) um.")
        report.add(f"{len(within)} items lie inside it. The items below lie within {beside:.0f} um of its west and")
        report.add(f"south edges, from ({region[0]:.2f}, {region[1]:.2f}) um to the die's corner.")
        report.add()
        worst_by_layer(report, near + within, order, args.worst, args.scale)

    report.add("Width or cuts: plain from the DEF's special wiring; + from a cell or macro supply pin;")
    report.add("* outside both, taken at the layer's least width or at one cut, which can only overstate.")
    report.add(ESTIMATE_NOTE)
    if any(item["estimate"] for item in items):
        count = sum(1 for item in items if item["estimate"])
        report.add(f"{count} items here are such estimates.")
    report.write(args.out)
    return failed


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write reports of supply drop, tap current and current density "
                                                 "from sign-off's output folders.")
    parser.add_argument("--scale", type=float, default=1.25, help="power and current multiplier over the workload")
    commands = parser.add_subparsers(dest="command", required=True)

    ir = commands.add_parser("ir", help="static drop of each level and of both together")
    ir.add_argument("--lane", required=True, help="sign-off folder of the block")
    ir.add_argument("--top", required=True, help="sign-off folder of the top")
    ir.add_argument("--lane-name", default="pfb_lane")
    ir.add_argument("--top-name", default="pfb_top")
    ir.add_argument("--lane-share", type=float, required=True, help="percent of the supply")
    ir.add_argument("--top-share", type=float, required=True, help="percent of the supply")
    ir.add_argument("--limit", type=float, required=True, help="percent of the supply over both levels")
    ir.add_argument("--macros", nargs="*", default=[], help="masters whose figures rest on an abstract")
    ir.add_argument("--root", default=".", help="the project's root, where the runs' inputs lie")
    ir.add_argument("--out", required=True)

    taps = commands.add_parser("taps", help="current through each supply tap")
    taps.add_argument("--run", required=True)
    taps.add_argument("--name", default="pfb_top")
    taps.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    taps.add_argument("--config", help="sign-off configuration whose power.sources the run must match")
    taps.add_argument("--root", default=".", help="the project's root, where the run's inputs lie")
    taps.add_argument("--out", required=True)

    em = commands.add_parser("em", help="current density of each supply layer")
    em.add_argument("--run", required=True)
    em.add_argument("--name", required=True)
    em.add_argument("--tech-lef", required=True)
    em.add_argument("--cell-lef", nargs="+", action="extend", default=[])
    em.add_argument("--macros", nargs="*", default=[], help="masters whose pins rest on an abstract")
    em.add_argument("--currents", help="folder holding ir/NET.current.csv and its log; default the run's")
    em.add_argument("--share", type=float, default=0.5, help="share of the LEF limit allowed")
    em.add_argument("--worst", type=int, default=5, help="items listed for each layer")
    em.add_argument("--settings", help="layout settings holding keepout_size, for the section beside the keep-out")
    em.add_argument("--beside", type=float, help="width of that section in um; default the keep-out's size")
    em.add_argument("--root", default=".", help="the project's root, where the run's inputs lie")
    em.add_argument("--out", required=True)

    args = parser.parse_args()
    writers = {"ir": report_ir, "taps": report_taps, "em": report_em}
    try:
        failed = writers[args.command](args)
    except ReportError as error:
        print(f"power_report: {args.command}: {error}", file=sys.stderr)
        return 2

    if failed:
        print(f"power_report: {args.command}: FAIL, a figure is over its limit; see {args.out}")
        return 1
    print(f"power_report: {args.command}: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
