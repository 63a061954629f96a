#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_breakdown.py    Power of a level by group and by unit
# ---------------------------------------------------------------------------
"""Split the sign-off command's per-instance power of one level into units.

Inputs are the power check's instances.tsv, the activity that it used and
the final gate-level netlist of the same run. Registers, clock gates and
SRAMs carry their unit in their name. Combinational cells have flat names
and are given to the units of the registers and macros that their outputs
reach, split evenly where they reach several. Clock tree cells are those on
the clock network from the clock port, found through the netlist, and the
remaining buffers and inverters with names that a repair step gives
(repeaters) are listed by themselves. The table is printed in milliwatts.

Usage: power_breakdown.py INSTANCES.tsv NETLIST.v [--units JSON] [--total MW]

--total is the power check's figure; the script fails when its sum of
instances differs from it by more than 0.5% (the macro figure of a hardened
block is added from --macro NAME=MW).
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "A_DOUT", "B_DOUT", "Z", "LO", "HI"}
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dfr|dllr|dlh|sdf|df|slgcp|lgcp)")
REPEATER = re.compile(r"^(rebuffer|load_slew|split|hold|input|output|wire|max_cap|max_length|"
                      r"fanout|place|repair|buffer)\d*")


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected header in {path}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: line {number} of {path} does not parse")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    return rows


def read_netlist(path):
    """Instances with their pin-to-net connections, from a flat netlist."""
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        cells[name.lstrip("\\").replace("\\", "")] = (cell, pins)
    if not cells:
        sys.exit(f"power_breakdown: no instance found in {path}")
    return cells


def unit_of(name, depth):
    """Unit name from an instance name with '.' as hierarchy separator."""
    parts = name.split(".")
    if len(parts) == 1:
        return None
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels in a unit name")
    parser.add_argument("--clock", default="clk", help="clock port whose network is the clock tree")
    parser.add_argument("--total", type=float, help="power_mw of the check, for a consistency test")
    parser.add_argument("--macro", action="append", default=[],
                        help="NAME=MW of a hardened block instance, added as its own unit")
    args = parser.parse_args()

    power = read_instances(args.instances)
    cells = read_netlist(args.netlist)

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # Clock network: buffers and inverters reached from the clock port through
    # clock pins, stopping at clock gates, registers and macros.
    clock_tree = set()
    frontier = [args.clock]
    seen_nets = set()
    while frontier:
        net = frontier.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for name, pin in loads[net]:
            cell = cells[name][0]
            if re.match(r"sg13g2_(buf|inv)_", cell):
                clock_tree.add(name)
                frontier.extend(n for p, n in cells[name][1].items() if p in OUTPUT_PINS)
            elif "slgcp" in cell and pin == "CLK":
                frontier.extend(n for p, n in cells[name][1].items() if p == "GCLK")

    def kind(name):
        cell = power[name][0] if name in power else cells[name][0]
        if cell.startswith("RM_IHPSG13"):
            return "macro"
        if "slgcp" in cell:
            return "clock gate"
        if SEQUENTIAL.match(cell):
            return "register"
        if name in clock_tree:
            return "clock tree"
        if re.match(r"sg13g2_(fill|decap|antenna|tie)", cell):
            return "fill, tie, antenna"
        if re.match(r"sg13g2_(buf|inv|dlygate)", cell) and REPEATER.match(name):
            return "repeater"
        return "logic"

    # Owner of each cell: its own unit for named cells, else the units of
    # the registers and macros that its outputs reach.
    owners = {}

    def reach(name, stack=()):
        if name in owners:
            return owners[name]
        own = unit_of(name, args.depth)
        if own is not None and kind(name) != "logic":
            owners[name] = {own: 1.0}
            return owners[name]
        if kind(name) in ("register", "macro", "clock gate"):
            owners[name] = {own or "(own registers of the level)": 1.0}
            return owners[name]
        if name in stack or len(stack) > 400:
            return {}
        found = collections.Counter()
        for pin, net in cells[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for load, _ in loads.get(net, []):
                for unit, share in reach(load, stack + (name,)).items():
                    found[unit] += share
            if not loads.get(net):
                found["(outputs of the level)"] += 1.0
        total = sum(found.values())
        owners[name] = {u: s / total for u, s in found.items()} if total else {"(unreached)": 1.0}
        return owners[name]

    sys.setrecursionlimit(100000)
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    groups = collections.defaultdict(float)
    missing = 0
    for name, (cell, internal, switching, leakage, total) in power.items():
        if name not in cells and not re.match(r"sg13g2_(fill|decap)", cell):
            missing += 1
        what = kind(name)
        groups[what] += total
        groups["internal"] += internal
        groups["switching"] += switching
        groups["leakage"] += leakage
        if what in ("clock tree", "repeater", "fill, tie, antenna"):
            table[f"({what})"][what] += total
            continue
        shares = reach(name) if name in cells else {unit_of(name, args.depth) or "(unknown)": 1.0}
        for unit, share in shares.items():
            table[unit][what] += total * share
    if missing > len(power) // 100:
        sys.exit(f"power_breakdown: {missing} instances of the power table are not in the netlist")

    for item in args.macro:
        name, value = item.split("=")
        table[name]["hardened block"] += float(value) / 1e3

    whole = sum(sum(v.values()) for v in table.values())
    columns = ["register", "clock gate", "logic", "macro", "clock tree", "repeater",
               "fill, tie, antenna", "hardened block"]
    print("%-34s %9s" % ("unit", "total") + "".join(" %10s" % c[:10] for c in columns))
    for unit, values in sorted(table.items(), key=lambda item: -sum(item[1].values())):
        print("%-34s %9.3f" % (unit, sum(values.values()) * 1e3)
              + "".join(" %10.3f" % (values.get(c, 0.0) * 1e3) for c in columns))
    print("%-34s %9.3f" % ("sum", whole * 1e3))
    print()
    for group in ("internal", "switching", "leakage", "register", "clock gate", "clock tree",
                  "repeater", "logic", "macro", "fill, tie, antenna"):
        print("%-20s %9.3f mW" % (group, groups[group] * 1e3))
    if args.total is not None:
        error = abs(whole * 1e3 - args.total) / args.total
        print("power check %.3f mW, sum of table %.3f mW, difference %.2f%%"
              % (args.total, whole * 1e3, 100 * error))
        if error > 0.005:
            sys.exit("power_breakdown: the table does not add up to the check's figure")


if __name__ == "__main__":
    main()
