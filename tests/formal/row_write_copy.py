#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# row_write_copy.py    Row-write units with clock gates as enables
# ---------------------------------------------------------------------------
"""Rewrite copies of the row-write units in the current folder.

Every register on a gated clock is put on clk with the gate's enable as its
load condition. The gate's latch holds the enable over the rising edge, so
the register loads at the same edges, and each clk cycle is one proof step.
Named changes are made first. Each text to change must be found exactly once.
"""

import pathlib
import re
import sys

UNITS = ["pfb_register_file.sv", "pfb_scrubber.sv", "pfb_golden_store.sv"]

# name: (file, old text, new text)
CHANGES = {
    # release 1.3: a ROW_CTRL write keeps GO whenever it is set
    "go_kept": ("pfb_register_file.sv",
                "go_bit <= access_data[0] | (go_bit & !go_done);",
                "go_bit <= access_data[0] | go_bit;"),
    # release 1.3: the flag falls on the scrubber's clock once GO is low
    "flag_kept": ("pfb_scrubber.sv",
                  "end else if (go_done) begin\n        go_fetched <= 1'b0;",
                  "end else if (!go_request) begin\n        go_fetched <= 1'b0;"),
    # an uncorrectable row goes to the lanes
    "bad_written": ("pfb_scrubber.sv",
                    "if (bus_entry.bad | (bus_entry.go & (issue_lane != 2'(lane)))) begin",
                    "if (bus_entry.go & (issue_lane != 2'(lane))) begin"),
    # GO is kept through a core reset
    "go_unreset": ("pfb_register_file.sv",
                   "      go_bit <= 1'b0;\n      command_unfreeze <= 1'b0;\n",
                   "      command_unfreeze <= 1'b0;\n"),
}

GATE = re.compile(r"pfb_clock_gate\s+\w+\s*\(.*?\.enable\s*\(([^)]*)\).*?\.gated_clk\s*\(([^)]*)\)", re.S)
BLOCK = re.compile(r"always_ff @\(posedge ([\w\[\]]+)( or negedge rst_n)?\) begin\n")


def replace_once(text, old, new, where):
    found = text.count(old)
    if found != 1:
        sys.exit(f"row_write_copy: {where}: text to change found {found} times")
    return text.replace(old, new)


def cut_gates(name, text):
    enables = {clock.strip(): enable.strip() for enable, clock in GATE.findall(text)}
    position = 0
    while True:
        match = BLOCK.search(text, position)
        if not match:
            break
        clock, reset = match.group(1), match.group(2)
        if clock == "clk":
            position = match.end()
            continue
        if clock not in enables:
            sys.exit(f"row_write_copy: {name}: no gate drives {clock}")
        enable = enables[clock]
        head = f"always_ff @(posedge clk{reset or ''}) begin\n"
        rest = text[match.end():]
        if reset:
            # The reset branch holds assignments only, so its end is the first
            # else, which then takes the enable
            if not re.match(r"\s*if \(!rst_n\) begin\n", rest):
                sys.exit(f"row_write_copy: {name}: {clock} block does not open with its reset")
            split = rest.index("end else ")
            if "if (" in rest[rest.index("begin"):split]:
                sys.exit(f"row_write_copy: {name}: {clock} reset branch is not plain")
            split += len("end else ")
            rest = rest[:split] + f"if ({enable}) " + rest[split:]
        else:
            head = f"always_ff @(posedge clk) if ({enable}) begin\n"
        text = text[:match.start()] + head + rest
        position = match.start() + len(head)
    left = sorted(set(re.findall(r"posedge (?!clk\b)([\w\[\]]+)", text)))
    if left:
        sys.exit(f"row_write_copy: {name}: registers left on {' '.join(left)}")
    return text


def main():
    names = sys.argv[1:]
    unknown = [name for name in names if name not in CHANGES]
    if unknown:
        sys.exit(f"row_write_copy: unknown change {' '.join(unknown)}")
    texts = {unit: pathlib.Path(unit).read_text() for unit in UNITS}
    for name in names:
        unit, old, new = CHANGES[name]
        texts[unit] = replace_once(texts[unit], old, new, f"{name} in {unit}")
    for unit in UNITS:
        pathlib.Path(unit).write_text(cut_gates(unit, texts[unit]))


if __name__ == "__main__":
    main()
