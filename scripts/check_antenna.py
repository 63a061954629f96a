#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_antenna.py    Antenna ratios of a GDS by a strict deck
# -----------------------------------------------------------------------------

import argparse
import hashlib
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

KIT_DECK = Path("ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SHARES = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIA_SHARES = ["v1", "v2", "v3", "v4", "tv1", "tv2"]

# The deck's name of each step's cumulative ratio
RATIO_OF = {}
for index, (layer, short) in enumerate(zip(METALS, METAL_SHARES)):
    RATIO_OF[layer] = "m1_ratio" if index == 0 else f"sum_m1_{short}"
for index, (layer, short) in enumerate(zip(VIAS, VIA_SHARES)):
    RATIO_OF[layer] = "sum_v1" if index == 0 else f"sum_v1_{short}"

RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{rule}_{layer}" for layer in METALS for rule in "be"]
         + [f"Ant.{rule}_{layer}" for layer in VIAS for rule in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])
WATCH = {"Watch.metal": "TopMetal2", "Watch.via": "TopVia2"}


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Deck
# -----------------------------------------------------------------------------
# Each change names the kit's text it replaces, which must occur exactly once,
# so that a new release of the deck stops the check instead of running it
# unchanged.

def strict_changes(deck_dir, watch):
    return [
        ("diode flag held at 0, so every net is judged by Ant.b and Ant.d, "
         "the limits without a diode",
         "area(d) > 0.16 ? 1 : 0", "0"),
        ("a layer's own ratio counts as 0 only where a diode already joins the net "
         "at that layer or below, not where only a higher metal joins it",
         "{ var =>", '{ "d" => diode, var =>'),
        (None, "area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
        ("rule values read from the kit's rule deck folder, not from the copy's",
         re.compile(r"^ *script_dir = .*$", re.M), f"  script_dir = '{deck_dir}'"),
        (f"report only: nets at {watch:g} of the limit or more listed under "
         "Watch.metal and Watch.via, which are no violations",
         re.compile(r"^ar_all_layers\.forget$", re.M),
         f"ar_all_layers.selected_if(\"value('sum_m1_tm2') >= #{{ant_b_ratio * {watch}}}\")"
         f".output('Watch.metal', \"Cumulative metal ratio, listed from #{{ant_b_ratio * {watch}}}\")\n"
         f"ar_all_layers.selected_if(\"value('sum_v1_tv2') >= #{{ant_d_ratio * {watch}}}\")"
         f".output('Watch.via', \"Cumulative via ratio, listed from #{{ant_d_ratio * {watch}}}\")\n"
         "ar_all_layers.forget"),
    ]


def build_deck(kit_deck, out_path, watch):
    text = kit_deck.read_text()
    applied = []
    for label, old, new in strict_changes(kit_deck.parent, watch):
        if isinstance(old, str):
            count = text.count(old)
            text = text.replace(old, new)
        else:
            text, count = old.subn(new.replace("\\", "\\\\"), text)
        if count != 1:
            shown = old if isinstance(old, str) else old.pattern
            raise CheckError(f"{kit_deck} holds '{shown}' {count} times, not once")
        if label:
            applied.append(label)
    out_path.write_text(text)
    return applied


# -----------------------------------------------------------------------------
# KLayout run
# -----------------------------------------------------------------------------

def run_klayout(klayout, deck, gds, top, report, threads, timeout, log_path):
    command = [klayout, "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise CheckError(f"KLayout could not be started ({error})")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"KLayout did not finish within {timeout} s, see {log_path}")
    elapsed = time.monotonic() - start
    if code != 0:
        raise CheckError(f"KLayout ended with code {code}, see {log_path}")

    # An error in the deck's last step leaves the exit code at 0.
    errors = [line.strip() for line in open(log_path, errors="replace") if line.startswith("ERROR")]
    if errors:
        raise CheckError(f"KLayout reports '{errors[0]}', see {log_path}")
    return elapsed


# -----------------------------------------------------------------------------
# Report database
# -----------------------------------------------------------------------------

def parse_trans(text):
    words = text.split()
    code = words[0] if words and re.match(r"^[rm]-?[\d.]+$", words[0]) else "r0"
    magnification = 1.0
    for word in words:
        if word.startswith("*"):
            magnification = float(word[1:])
    shift = re.search(r"(-?[\d.eE+-]+),(-?[\d.eE+-]+)\s*$", text)
    if not shift:
        raise CheckError(f"reference '{text}' is no transformation")
    dx, dy = float(shift.group(1)), float(shift.group(2))
    angle = math.radians(float(code[1:]))

    def apply(point):
        x, y = point[0] * magnification, point[1] * magnification
        if code[0] == "m":
            x, y = (x * math.cos(2 * angle) + y * math.sin(2 * angle),
                    x * math.sin(2 * angle) - y * math.cos(2 * angle))
        else:
            x, y = (x * math.cos(angle) - y * math.sin(angle),
                    x * math.sin(angle) + y * math.cos(angle))
        return (x + dx, y + dy)
    return apply


def read_report(path, top):
    if not path.is_file():
        raise CheckError(f"KLayout wrote no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"report {path} is no XML ({error})")
    if root.tag != "report-database":
        raise CheckError(f"report {path} is no report database")
    reported_top = root.findtext("top-cell", "")
    if reported_top != top:
        raise CheckError(f"report {path} is of top cell '{reported_top}', not '{top}'")

    categories = {}
    for category in root.iterfind("categories/category"):
        name = category.findtext("name", "")
        categories[name] = {"description": category.findtext("description", ""), "items": []}
    if not categories:
        raise CheckError(f"report {path} holds no categories")

    references = {}
    for cell in root.iterfind("cells/cell"):
        name = cell.findtext("name", "")
        variant = cell.findtext("variant", "")
        key = f"{name}:{variant}" if variant else name
        references[key] = [(ref.findtext("parent", ""), parse_trans(ref.findtext("trans", "")))
                           for ref in cell.iterfind("references/ref")]

    for item in root.iterfind("items/item"):
        category = item.findtext("category", "").strip("'")
        if category not in categories:
            raise CheckError(f"report {path} has an item of the unknown category '{category}'")
        values, points = {}, []
        for value in item.iterfind("values/value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\]\s*float:\s*(\S+)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif re.match(r"(polygon|box|edge|edge-pair|path):", text):
                points += [(float(x), float(y))
                           for x, y in re.findall(r"(-?[\d.eE+-]+),(-?[\d.eE+-]+)", text)]
        cell = item.findtext("cell", top)
        categories[category]["items"].append({
            "values": values, "cell": cell,
            "location": top_location(cell, points, references, top),
        })
    return categories


# Centre of an item's shapes in the top cell. A result in a lower cell holds
# for every placement of it, and the report names one of them.
def top_location(cell, points, references, top):
    if not points:
        return None
    xs, ys = [x for x, _ in points], [y for _, y in points]
    point = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    placed = cell
    for _ in range(64):
        if placed == top or not references.get(placed):
            break
        placed, transform = references[placed][0]
        point = transform(point)
    return point


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def rule_value(description):
    found = re.search(r"[=:]\s*([\d.]+?)\.?\s*$", description)
    return float(found.group(1)) if found else None


def layer_of(category):
    return category.split("_", 1)[1] if "_" in category else ""


def largest_share(values, layer):
    shares = METAL_SHARES if layer in METALS else VIA_SHARES
    names = [(values.get(f"{short}_ratio", 0.0), short) for short in shares]
    ratio, short = max(names)
    if ratio <= 0:
        return "-"
    layers = METALS if layer in METALS else VIAS
    return f"{layers[shares.index(short)]} {ratio:.1f}"


def where(item):
    if item["location"] is None:
        return "-"
    x, y = item["location"]
    return f"({x:.2f}, {y:.2f})"


def summarize(categories, strict):
    missing = [name for name in RULES if name not in categories]
    if strict:
        missing += [name for name in WATCH if name not in categories]
    if missing:
        raise CheckError(f"report lacks the categories {' '.join(missing)}, so the deck did not run through")

    print(f"{'category':<18} {'rule':>8} {'items':>6} {'worst':>9}  {'at um in top':<22} largest share")
    worst = {}
    violations, gates = [], set()
    for name, category in categories.items():
        items = category["items"]
        limit = rule_value(category["description"])
        layer = WATCH[name] if name in WATCH else layer_of(name)
        ratio_name = RATIO_OF.get(layer)
        ratio, top_item = None, items[0] if items else None
        for item in items:
            value = item["values"].get(ratio_name) if ratio_name else None
            if value is not None and (ratio is None or value > ratio):
                ratio, top_item = value, item
        shown_ratio = f"{ratio:.1f}" if ratio is not None else "-"
        shown_limit = f"{limit:g}" if limit is not None else "-"
        share = largest_share(top_item["values"], layer) if top_item and ratio is not None else "-"
        at = where(top_item) if top_item else "-"
        print(f"{name:<18} {shown_limit:>8} {len(items):>6} {shown_ratio:>9}  {at:<22} {share}")

        if name not in WATCH and items:
            violations.append(len(items))
            gates.update((item["cell"], item["location"]) for item in items)
        if ratio is not None:
            kind = "metal" if layer in METALS else "via"
            if kind not in worst or ratio > worst[kind][0]:
                worst[kind] = (ratio, name, top_item, share)
    return violations, len(gates), worst


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def run(args, strict):
    if not args.gds or not args.out:
        raise CheckError("--gds and --out are needed unless --from-report is given")
    gds = Path(args.gds).resolve()
    out = Path(args.out).resolve()
    report = out / f"{args.top}.lyrdb"
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    kit_deck = Path(os.environ["PDK_ROOT"]) / KIT_DECK
    if not kit_deck.is_file():
        raise CheckError(f"the kit's deck {kit_deck} is missing")
    if not gds.is_file():
        raise CheckError(f"GDS {gds} is missing")
    out.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)

    if strict:
        deck = out / "antenna_strict.drc"
        applied = build_deck(kit_deck, deck, args.watch)
        print(f"check_antenna: strict copy of {kit_deck} in {deck}, changes applied:")
        for number, label in enumerate(applied, 1):
            print(f"  {number}. {label}")
    else:
        deck = kit_deck
        print(f"check_antenna: the kit's deck {kit_deck}, unchanged")

    # The flows may rewrite the GDS during a long run, so a copy is checked
    # and named by its hash.
    copy = out / f"{args.top}.gds"
    written = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(gds.stat().st_mtime))
    shutil.copyfile(gds, copy)
    digest = hashlib.sha256()
    with open(copy, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    print(f"check_antenna: {gds}, written {written} UTC, sha256 {digest.hexdigest()[:16]}")

    print(f"check_antenna: KLayout on a copy, top cell {args.top}, {args.threads} threads", flush=True)
    log_path = out / f"{args.top}.log"
    elapsed = run_klayout(args.klayout, deck, copy, args.top, report, args.threads, args.timeout, log_path)
    print(f"check_antenna: KLayout took {elapsed:.0f} s, report {report}")
    return report


def main():
    parser = argparse.ArgumentParser(description="Fails on any antenna ratio over the kit's limit")
    parser.add_argument("--gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", help="folder for the deck, the report and the log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--watch", type=float, default=0.5,
                        help="fraction of the limit from which nets are listed")
    parser.add_argument("--kit-deck", action="store_true", help="run the kit's deck unchanged")
    parser.add_argument("--klayout", default=os.environ.get("KLAYOUT", "klayout"))
    parser.add_argument("--from-report", metavar="LYRDB", help="read this report instead of running KLayout")
    args = parser.parse_args()

    strict = not args.kit_deck
    try:
        if args.from_report:
            report = Path(args.from_report)
            print(f"check_antenna: report {report} of an earlier run, KLayout not run")
        else:
            report = run(args, strict)
        categories = read_report(report, args.top)
        violations, gates, worst = summarize(categories, strict)
    except (OSError, CheckError) as error:
        print(f"check_antenna: FAIL, {error}")
        return 2

    for kind, limit_key in (("metal", "Ant.b"), ("via", "Ant.d")):
        if kind not in worst:
            print(f"worst {kind} ratio: under {args.watch:g} of the {limit_key} limit on every net"
                  if strict else f"worst {kind} ratio: none over the {limit_key} limit")
            continue
        ratio, name, item, share = worst[kind]
        copies = " (every placement, one shown)" if item["cell"] != args.top else ""
        print(f"worst {kind} ratio: {ratio:.1f} under {name} at {where(item)}, "
              f"cell {item['cell']}{copies}, largest share {share}")

    # A gate over the limit on one layer is listed again under every higher
    # layer's cumulative rule, so gates are counted once by their place.
    if violations:
        print(f"check_antenna: FAIL, {gates} gate shape{'s' if gates > 1 else ''} over the limit "
              f"({sum(violations)} items in {len(violations)} categories)")
        return 1
    print("check_antenna: PASS, no antenna violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
