#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_lane_helpers.py    Writes the proof top with register invariants
# ---------------------------------------------------------------------------
#
# usage: make_lane_helpers.py MITER MUTANT OUT
#
# MITER is built by lane_miter.sh with every register of both copies exposed.
# The top written to OUT keeps the assumptions of lane_proof.sv and asserts,
# in every step, that each output and each register of the two copies are
# equal. Registers that the mutation may leave different are asserted equal
# only while the lane reads them. Clock gate latches that the mutation drives
# differently are left free. The outputs then follow from the invariants,
# which the engine must prove as well.

import re
import sys
from pathlib import Path

PIPE = "g_pipe[0]."

# Pipe 0 registers that an extra pipe clock may load, and the condition
# under which the lane reads them. {p:NAME} is a gold signal of pipe 0,
# {t:NAME} one of the lane.
PIPE_DATA = {
    PIPE + "u_line.captured": "{p:u_slot.stage_valid}[2]",
    PIPE + "u_line.sample": "{p:u_slot.stage_valid}[3]",
    PIPE + "u_mac.coefficient_high": "{p:u_slot.stage_valid}[3]",
    PIPE + "u_mac.product_i": "{p:u_mac.product_valid}",
    PIPE + "u_mac.product_q": "{p:u_mac.product_valid}",
    PIPE + "u_mac.product_first": "{p:u_mac.product_valid}",
    PIPE + "u_mac.product_last": "{p:u_mac.product_valid}",
    PIPE + "u_mac.accumulator_i": "{p:u_mac.product_valid} && !{p:u_mac.product_first}",
    PIPE + "u_mac.accumulator_q": "{p:u_mac.product_valid} && !{p:u_mac.product_first}",
}

# The read tracker of the delay line moves with the slot control's stages,
# and the taps of a slot follow each other through the stages: a tap other
# than 0 in a stage has the tap before it one stage further on
PIPE_ORDER = [
    "{p:u_line.read_issued} == {p:u_slot.stage_valid}[0]",
    "{p:u_line.read_done} == {p:u_slot.stage_valid}[1]",
    "{p:u_line.read_captured} == {p:u_slot.stage_valid}[2]",
    "!({p:u_slot.busy} && {p:u_slot.next_tap} != 3'd0) || {p:u_slot.stage_valid}[0]",
    "!({p:u_slot.stage_valid}[0] && {p:u_slot.stage_tap}[2:0] != 3'd0) || {p:u_slot.stage_valid}[1]",
    "!({p:u_slot.stage_valid}[1] && {p:u_slot.stage_tap}[5:3] != 3'd0) || {p:u_slot.stage_valid}[2]",
    "!({p:u_slot.stage_valid}[2] && {p:u_slot.stage_tap}[8:6] != 3'd0) || {p:u_slot.stage_valid}[3]",
    "!({p:u_slot.stage_valid}[3] && {p:u_slot.stage_tap}[11:9] != 3'd0) || {p:u_mac.product_valid}",
]

RULES = {
    "pipe_gate": {
        "read": PIPE_DATA,
        "free": [PIPE + "u_gate.u_cell.open"],
        "order": PIPE_ORDER,
    },
    "product_valid": {
        "read": {
            **PIPE_DATA,
            PIPE + "u_mac.product_valid": "{t:u_reset.retimed}",
            PIPE + "u_mac.result": "{p:u_mac.result_valid} || {t:res_valid}[0]",
            "u_check.chk_data": None,
        },
        "free": [PIPE + "u_gate.u_cell.open", PIPE + "u_mac.u_result_gate.u_cell.open"],
        "order": PIPE_ORDER,
    },
}

ENVIRONMENT = '\n  `include "lane_environment.svh"\n'


def ports(miter):
    found = []
    inside = False
    for line in Path(miter).read_text().splitlines():
        if line.startswith("module "):
            inside = line.strip() == "module \\miter"
        if not inside:
            continue
        match = re.match(r"\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)$", line)
        if match:
            found.append((match.group(3), match.group(2), int(match.group(1) or 1)))
    return found


def main():
    if len(sys.argv) != 4 or sys.argv[2] not in RULES:
        sys.exit(f"usage: make_lane_helpers.py MITER {{{','.join(RULES)}}} OUT")
    miter, mutant, out = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    rules = RULES[mutant]
    found = ports(miter)
    names = {name for name, _, _ in found}
    prefix = "u_lane." if any(name.startswith("gold_u_lane.") for name in names) else ""
    wires = {}
    lines = []

    def wire(name):
        if name not in wires:
            wires[name] = f"w{len(wires)}"
        return wires[name]

    def gold(text):
        def replace(match):
            scope = PIPE if match.group(1) == "p" else ""
            name = f"gold_{prefix}{scope}{match.group(2)}"
            if name not in names:
                sys.exit(f"make_lane_helpers: {name} is not a port of {miter}")
            return wire(name)
        return re.sub(r"\{(p|t):([^}]+)\}", replace, text)

    conditions = {}
    for register, condition in rules["read"].items():
        conditions[prefix + register] = None if condition is None else gold(condition)
    order = [gold(rule) for rule in rules["order"]]
    free = {prefix + name for name in rules["free"]}
    for register in list(conditions) + sorted(free):
        if "gold_" + register not in names:
            sys.exit(f"make_lane_helpers: {register} is not exposed in {miter}")

    inputs = [(name, width) for name, direction, width in found if direction == "input"]
    compared = sorted(name[5:] for name, direction, _ in found
                      if direction == "output" and name.startswith("gold_"))
    widths = {name: width for name, _, width in found}

    for name in compared:
        wire("gold_" + name)
        wire("gate_" + name)

    port_list = ",\n".join(f"  input [{width - 1}:0] {name[3:]}" for name, width in inputs
                           if "." not in name)
    lines.append(f"module lane_helped_proof (\n{port_list}\n);")
    for name, label in wires.items():
        lines.append(f"  wire [{widths[name] - 1}:0] {label};")
    lines.append("")
    connections = [f"    .{name} ({name[3:]})" for name, _ in inputs if "." not in name]
    connections += [f"    .\\{name} ({label})" for name, label in wires.items()]
    lines.append("  miter u_miter (\n" + ",\n".join(connections) + "\n  );")
    lines.append(ENVIRONMENT)
    lines.append("  always @* begin")
    for rule in order:
        lines.append(f"    assert ({rule});")
    for name in compared:
        if name in free:
            continue
        same = f"{wires['gold_' + name]} == {wires['gate_' + name]}"
        if name in conditions:
            if conditions[name] is None:
                continue
            lines.append(f"    if ({conditions[name]})\n      assert ({same});")
        else:
            lines.append(f"    assert ({same});")
    lines.append("  end\n")
    lines.append("endmodule")
    header = ["// generated by tests/formal/make_lane_helpers.py, do not edit", ""]
    out.write_text("\n".join(header + lines) + "\n")
    print(f"make_lane_helpers: {len(compared)} signals, {len(conditions)} read-only, "
          f"{len(free)} free, {len(order)} order rules, written to {out}")


if __name__ == "__main__":
    main()
