#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# em_solve.py    Supply currents for the EM check, rails-only cell pins
# -----------------------------------------------------------------------------

import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SOLVE_TCL = Path(__file__).resolve().parent.parent / "flow" / "common" / "em_solve.tcl"

# Currents that differ by less than this from sign-off's count as equal
COMPARE_RELATIVE = 1e-3
COMPARE_FLOOR_A = 1e-9


class SolveError(Exception):
    pass


# -----------------------------------------------------------------------------
# Cell pins
# -----------------------------------------------------------------------------

def rails_only(text):
    """Keep of each cell's supply pin only the shapes that span the cell."""
    dropped = 0

    def macro(match):
        nonlocal dropped
        body = match.group(0)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", body, re.M)
        if size is None:
            return body
        width = float(size.group(1))

        def pin(found):
            nonlocal dropped
            kept, spans = [], 0
            for line in found.group(0).split("\n"):
                rect = re.match(r"\s*RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", line)
                if rect:
                    left, _, right, _ = map(float, rect.groups())
                    if left > 0.001 or right < width - 0.001:
                        dropped += 1
                        continue
                    spans += 1
                kept.append(line)
            if spans == 0:
                raise SolveError(f"cell {match.group(1)}: no shape of {found.group(1)} spans the cell")
            return "\n".join(kept)

        return re.sub(r"^\s*PIN\s+(VDD|VSS)\s*\n.*?^\s*END\s+\1\b", pin, body, flags=re.M | re.S)

    text = re.sub(r"^MACRO\s+(\S+)\s*\n.*?^END\s+\1\b", macro, text, flags=re.M | re.S)
    return text, dropped


# -----------------------------------------------------------------------------
# Solver inputs
# -----------------------------------------------------------------------------

def instance_watts(run, blocks):
    """Each instance's power from the sign-off run, and each block's from its own run."""
    path = Path(run) / "power" / "instances.tsv"
    if not path.is_file():
        raise SolveError(f"{path} is missing: run sign-off's power check first")
    watts = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                watts[row["instance"]] = max(0.0, float(row["total_w"]))
            except (KeyError, TypeError, ValueError):
                raise SolveError(f"{path}: unreadable row {row}")
    for name, report in blocks.items():
        if name not in watts:
            raise SolveError(f"{path} has no instance {name}")
        watts[name] = figure(report, "power_mw") / 1000.0

    total = figure(Path(run) / "report.json", "power_mw") / 1000.0
    if not math.isclose(sum(watts.values()), total, rel_tol=1e-4):
        raise SolveError(f"instances add up to {sum(watts.values()) * 1e3:.4f} mW, "
                         f"and the run's power is {total * 1e3:.4f} mW")
    return watts


def supply_volts(run, net):
    """The voltage at which sign-off's IR analysis solved the power net."""
    path = Path(run) / "ir" / f"{net}.log"
    try:
        match = re.search(r"^Supply voltage\s*:\s*([\d.eE+-]+)\s*V", path.read_text(), re.M)
    except OSError:
        match = None
    if match is None:
        raise SolveError(f"{path} gives no supply voltage")
    return float(match.group(1))


def figure(report, name):
    try:
        value = json.loads(Path(report).read_text())["figures"][name]
    except (OSError, ValueError, KeyError, TypeError):
        raise SolveError(f"{report} gives no figure {name}")
    return float(value)


def sources(config, net):
    """The configuration's power.sources of the net as layer x y triples, or the net's pins."""
    try:
        settings = tomllib.loads(Path(config).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SolveError(f"{config}: {error}")
    points = settings.get("power", {}).get("sources", {}).get(net)
    if not points:
        return "pins"
    words = []
    for point in points:
        if len(point) != 3:
            raise SolveError(f"{config}: power.sources.{net} holds {point}")
        words += [str(point[0]), f"{float(point[1]):.4f}", f"{float(point[2]):.4f}"]
    return " ".join(words)


# -----------------------------------------------------------------------------
# Solve and compare
# -----------------------------------------------------------------------------

def solve(net, args, lefs, watts_file, out):
    environment = dict(os.environ, EM_LEFS=" ".join(str(lef) for lef in lefs), EM_DEF=str(args.def_file),
                       EM_NET=net, EM_VOLTS=str(args.volts), EM_WATTS=str(watts_file),
                       EM_SOURCES=sources(args.config, net), EM_OUT=str(out))
    log = out / f"{net}.log"
    with open(log, "w") as stream:
        status = subprocess.run([args.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", str(SOLVE_TCL)],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment).returncode
    text = log.read_text()
    if status != 0 or "EM_SOLVE DONE" not in text or re.search(r"^\[ERROR", text, re.M):
        raise SolveError(f"the solver failed on {net}; see {log}")
    if re.search(r"PSM-007[123]\]", text):
        raise SolveError(f"the solver found no node under the sources of {net}; see {log}")
    if not (out / f"{net}.current.csv").is_file():
        raise SolveError(f"the solver wrote no currents for {net}; see {log}")
    return net


def read_currents(path):
    segments = {}
    with open(path) as stream:
        rows = csv.reader(stream)
        next(rows, None)
        for row in rows:
            if len(row) != 7:
                raise SolveError(f"{path}: a row of {len(row)} fields")
            key = (row[0], row[1], row[2], row[3], row[4], row[5])
            segments[key] = segments.get(key, 0.0) + abs(float(row[6]))
    if not segments:
        raise SolveError(f"{path} holds no currents")
    return segments


def compare(net, own_path, given_path):
    own, given = read_currents(own_path), read_currents(given_path)
    if own.keys() != given.keys():
        raise SolveError(f"{net}: {len(own.keys() - given.keys())} segments only here and "
                         f"{len(given.keys() - own.keys())} only in {given_path}")
    worst = max(given, key=lambda key: abs(own[key] - given[key]) / (given[key] + COMPARE_FLOOR_A))
    difference = abs(own[worst] - given[worst])
    if difference > COMPARE_RELATIVE * given[worst] + COMPARE_FLOOR_A:
        raise SolveError(f"{net}: {worst[0]} ({worst[1]}, {worst[2]}) carries {own[worst]:.4e} A here "
                         f"and {given[worst]:.4e} A in {given_path}")
    return len(own), difference


def main():
    parser = argparse.ArgumentParser(description="Solve the supply grid for the EM check.")
    parser.add_argument("--run", required=True, help="sign-off output folder with power/instances.tsv and report.json")
    parser.add_argument("--config", required=True, help="sign-off configuration, for power.sources")
    parser.add_argument("--def", dest="def_file", help="default: RUN/layout/final.def")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True, help="standard cells, reduced to rails unless --drawn")
    parser.add_argument("--lef", nargs="*", default=[], help="macros and blocks")
    parser.add_argument("--block", nargs="*", default=[], help="INSTANCE=REPORT: a block's power from its own run")
    parser.add_argument("--power-net", default="VDD", help="net whose sign-off log gives the supply voltage")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--drawn", action="store_true", help="keep every shape of the cells' supply pins")
    parser.add_argument("--compare", action="store_true", help="compare each net's currents with RUN/ir")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run, out = Path(args.run), Path(args.out)
    args.def_file = Path(args.def_file or run / "layout" / "final.def")
    try:
        if not args.def_file.is_file():
            raise SolveError(f"{args.def_file} is missing")
        (out / "ir").mkdir(parents=True, exist_ok=True)
        for old in (out / "ir").glob("*"):
            old.unlink()

        cell_lef = Path(args.cell_lef)
        if not args.drawn:
            text, dropped = rails_only(cell_lef.read_text())
            if dropped == 0:
                raise SolveError(f"{cell_lef}: no supply pin shape left out")
            cell_lef = out / "cells_rails.lef"
            cell_lef.write_text(text)
            print(f"em_solve: {dropped} supply pin shapes inside the cells left out")

        blocks = {}
        for entry in args.block:
            name, _, report = entry.partition("=")
            if not report:
                raise SolveError(f"--block {entry}: INSTANCE=REPORT")
            blocks[name] = report
        watts = instance_watts(run, blocks)
        watts_file = out / "watts.tsv"
        watts_file.write_text("".join(f"{name}\t{value!r}\n" for name, value in sorted(watts.items())))
        print(f"em_solve: {len(watts)} instances, {sum(watts.values()) * 1e3:.3f} mW at {supply_volts(run, args.power_net):g} V")

        args.volts = supply_volts(run, args.power_net)
        lefs = [args.tech_lef, cell_lef, *args.lef]
        with ThreadPoolExecutor(len(args.nets)) as pool:
            for net in pool.map(lambda net: solve(net, args, lefs, watts_file, out / "ir"), args.nets):
                print(f"em_solve: {net} solved")

        if args.compare:
            for net in args.nets:
                count, difference = compare(net, out / "ir" / f"{net}.current.csv", run / "ir" / f"{net}.current.csv")
                print(f"em_solve: {net} equals sign-off's currents over {count} segments (largest difference {difference:.2e} A)")
    except (SolveError, OSError) as error:
        print(f"em_solve: {error}", file=sys.stderr)
        print("em_solve: FAIL")
        return 1
    print("em_solve: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
