#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_sdc.py    Hand-off SDC of one grade, mode and corner
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

ARRIVAL_SCRIPT = "/opt/signoff/sdc.tcl"
ARRIVAL_SOURCE = re.compile(r"^\s*source\s+" + re.escape(ARRIVAL_SCRIPT) + r"\s*$")
ARRIVAL_SET = re.compile(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
BANNER_NAME = re.compile(r"^#\s+(\S+\.sdc)(\s+)(\S.*)$")
RULE = re.compile(r"^# [-=]{20,}$")
# The arrivals are those of the clock's rising edge, so -clock_fall is refused.
DELAY_FLAGS = {"-rise", "-fall", "-max", "-min", "-add_delay",
               "-network_latency_included", "-source_latency_included"}
NUMBER = re.compile(r"^-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")

# Left in the output, any of these would still need the flow or sign-off's sdc.tcl.
FORBIDDEN = re.compile(r"::env|at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff|"
                       r"^\s*(source|read_sdc|include)\b", re.MULTILINE)


class SdcError(Exception):
    pass


def words(line):
    """Spans of the Tcl words of one command line."""
    spans = []
    depth = 0
    quoted = False
    start = None
    index = 0
    while index < len(line):
        char = line[index]
        if char == "\\":
            if start is None:
                start = index
            index += 2
            continue
        if start is None:
            if char.isspace():
                index += 1
                continue
            if char == "#" and not spans:
                break
            start = index
        if quoted:
            quoted = char != '"'
        elif char == '"' and depth == 0:
            quoted = True
        elif char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
            if depth < 0:
                raise SdcError("unbalanced brackets")
        elif char == ";" and depth == 0:
            raise SdcError("more than one command on the line")
        elif char.isspace() and depth == 0:
            spans.append((start, index))
            start = None
        index += 1
    if start is not None:
        spans.append((start, len(line)))
    return spans, depth, quoted


def rewrite_delay(line, variables):
    """A port delay against an arrival variable, with the arrival written in."""
    if not any(re.search(rf"\${{?{variable}\b", line) for variable in variables):
        return [line]
    spans, depth, quoted = words(line)
    text = [line[start:end] for start, end in spans]
    uses = [word for word in text if any(re.search(rf"\${{?{variable}\b", word) for variable in variables)]
    if depth or quoted or line.rstrip().endswith("\\"):
        raise SdcError("an arrival variable in a command that spans lines")
    if text[0] not in ("set_input_delay", "set_output_delay"):
        raise SdcError(f"an arrival variable outside a port delay ({text[0]})")
    if len(uses) != 1 or not uses[0].startswith("{*}$") or uses[0][4:] not in variables:
        raise SdcError(f"expected one expanded arrival variable, found {' '.join(uses)}")

    positional = []
    for position, word in enumerate(text[1:], start=1):
        if word == uses[0] or word in DELAY_FLAGS:
            continue
        if word.startswith("-") and not NUMBER.match(word):
            raise SdcError(f"option {word} beside an arrival variable")
        positional.append(position)
    if len(positional) != 2:
        raise SdcError("expected a delay and the ports")

    start, end = spans[positional[0]]
    sign = "+" if text[0] == "set_input_delay" else "-"
    clock = variables[uses[0][4:]]
    # A delay for both sides becomes two commands, each with its own arrival.
    sides = [side for side in ("max", "min") if f"-{side}" in text]
    both = len(sides) != 1
    if both:
        sides = ["max", "min"]
    rewritten = []
    for side in sides:
        arrival = f"${clock}_arrival_{'late' if side == 'max' else 'early'}"
        delay = f"[expr {{{line[start:end]} {sign} {arrival}}}]"
        rewritten.append(f"{line[:start]}{f'-{side} ' if both else ''}{delay}{line[end:]}")
    return rewritten


def read_arrivals(path):
    """Clock, late and early arrival at the reference register, mean arrival, register pin."""
    found = {}
    with open(path) as listing:
        for number, line in enumerate(listing, start=1):
            fields = line.split()
            if len(fields) != 5 or not all(NUMBER.match(field) for field in fields[1:4]):
                raise SdcError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            found[fields[0]] = (float(fields[1]), float(fields[2]), float(fields[3]), fields[4])
    if not found:
        raise SdcError(f"{path}: no arrivals")
    return found


def handoff(source, period, arrivals, name, notes):
    text = source.replace("$::env(CLK_PERIOD)", period) if period else source
    lines = text.split("\n")

    if len(lines) < 3 or not RULE.match(lines[0]) or not RULE.match(lines[2]) or not BANNER_NAME.match(lines[1]):
        raise SdcError("no banner with the file's name")
    banner = BANNER_NAME.match(lines[1])
    gap = max(4, len(banner.group(1)) + len(banner.group(2)) - len(name))
    written = [lines[0], f"# {name}{' ' * gap}{banner.group(3)}", lines[2]]
    written += [f"# {note}" for note in notes]

    variables = {}
    for line in lines:
        match = ARRIVAL_SET.match(line)
        if match:
            variables[match.group(2)] = match.group(3)
    for clock in set(variables.values()):
        if clock not in arrivals:
            raise SdcError(f"no arrival measured for clock {clock}")
        if re.search(rf"\b{clock}_arrival_(late|early)\b", text):
            raise SdcError(f"{clock}_arrival_late or _early is in use already")

    for number, line in enumerate(lines[3:], start=4):
        try:
            if ARRIVAL_SOURCE.match(line):
                continue
            match = ARRIVAL_SET.match(line)
            if match:
                indent, variable, clock = match.groups()
                late, early, mean, pin = arrivals[clock]
                written += [f"{indent}# Arrival of {clock} at the register nearest its mean arrival ({mean:.6f} ns),",
                            f"{indent}# {pin}: late for maximum, early for minimum delays",
                            f"{indent}set {clock}_arrival_late  {late:.6f}",
                            f"{indent}set {clock}_arrival_early {early:.6f}",
                            f"{indent}set {variable} [list -clock {clock}]"]
                continue
            written += rewrite_delay(line, variables)
        except SdcError as error:
            raise SdcError(f"line {number}: {error}") from None

    # Propagated clocks and on-chip variation, as the final layout is timed
    rule = "# " + "=" * 77 if any(line.startswith("# =====") for line in lines) else "# " + "-" * 77
    while written and written[-1] == "":
        written.pop()
    written += ["", rule, "# Final layout", rule, "",
                "set_propagated_clock [all_clocks]",
                "set_operating_conditions -analysis_type on_chip_variation", ""]

    result = "\n".join(written)
    left = FORBIDDEN.search(result)
    if left:
        line = result[:left.start()].count("\n") + 1
        raise SdcError(f"line {line} of the output still holds '{left.group(0).strip()}'")
    return result


def main():
    parser = argparse.ArgumentParser(description="Writes a hand-off SDC that sources no file.")
    parser.add_argument("--sdc", required=True, help="constraints of the flow")
    parser.add_argument("--period", help="grade's clk period in ns, for $::env(CLK_PERIOD)")
    parser.add_argument("--arrivals", required=True, help="arrivals of each clock, one a line")
    parser.add_argument("--note", action="append", default=[], help="comment line under the banner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.sdc) as sdc:
            source = sdc.read()
        result = handoff(source, args.period, read_arrivals(args.arrivals), os.path.basename(args.out), args.note)
        with open(args.out + ".new", "w") as out:
            out.write(result)
        os.replace(args.out + ".new", args.out)
    except (OSError, SdcError) as error:
        sys.exit(f"handoff_sdc: {args.sdc}: {error}")
    print(f"handoff_sdc: {args.out}")


if __name__ == "__main__":
    main()
