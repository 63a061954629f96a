#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_splice.py    Routes of the ECO's nets into the placed DEF
# -----------------------------------------------------------------------------
"""Replaces the entries of the listed nets in the NETS section of one DEF by
their entries in another, which holds their routes. Every listed net must be
routed in the second DEF and present in both, or the script fails."""

import argparse
import sys
from pathlib import Path


def net_entries(lines):
    """Index range of each net's entry in the NETS section."""
    entries = {}
    inside = False
    start = name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if name is None and text.startswith("- "):
            name = text.split()[1]
            start = index
        if name is not None and text.endswith(";"):
            entries[name] = (start, index + 1)
            name = None
    if not inside:
        raise SystemExit("eco_splice: no NETS section")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--placed", required=True, help="DEF of the whole design")
    parser.add_argument("--routes", required=True, help="DEF that holds the routes of the listed nets")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    placed = Path(args.placed).read_text().splitlines(keepends=True)
    routes = Path(args.routes).read_text().splitlines(keepends=True)
    names = [name for name in Path(args.nets).read_text().split() if name]
    if not names:
        raise SystemExit("eco_splice: no nets listed")

    placed_entries = net_entries(placed)
    route_entries = net_entries(routes)
    replacements = {}
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = escaped if escaped in placed_entries else name
        if key not in placed_entries or key not in route_entries:
            raise SystemExit(f"eco_splice: net {name} is missing from one of the DEFs")
        start, stop = route_entries[key]
        entry = routes[start:stop]
        if not any("+ ROUTED" in line for line in entry):
            raise SystemExit(f"eco_splice: net {name} has no route in {args.routes}")
        replacements[placed_entries[key][0]] = (placed_entries[key][1], entry)

    out = []
    index = 0
    while index < len(placed):
        if index in replacements:
            stop, entry = replacements[index]
            out.extend(entry)
            index = stop
        else:
            out.append(placed[index])
            index += 1
    Path(args.out).write_text("".join(out))
    print(f"eco_splice: {len(replacements)} routed nets taken into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
