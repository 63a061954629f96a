#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_cones.py    Changed fan-in cones between two synthesized netlists
# -----------------------------------------------------------------------------
"""Finds the endpoints whose logic differs between two netlists of one design
and writes the new logic that a routed database must take.

Each net of both netlists gets a signature: its value over random words given
to every leaf (register and clock gate outputs, macro and block outputs, input
ports), where a leaf of one name has the same words in both netlists.
Synthesis of a changed RTL restructures far more logic than the change, so
the cones are matched by these signatures, not by their gates. An endpoint (a
register's data pin, a clock gate's enable, a macro or block input, an output
port) whose signature differs has changed. Its cone of the new netlist is
copied down to the first nets whose signature a net of the old netlist has,
where that net exists in the routed database. Buffers are not copied.

Output is a Tcl file of three lists for the layout's ECO stage:
eco_cells {name master}, eco_pins {cell pin net} and eco_roots
{instance pin net}. A net is either new (named after its cell), or an
existing net of the database given as db:NAME. The signoff equivalence check
proves the result.
"""

import argparse
import hashlib
import random
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dll|dlh|slgcp|lgcp|sdf|dfrbp|einv|ebuf)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

def lef_directions(paths):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def liberty_functions(paths):
    """Output functions of every combinational cell, as Python expressions."""
    functions = {}
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.strip()
            found = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', words)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', words)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'function\s*:\s*"([^"]*)"', words)
            if found and cell and pin:
                text = found.group(1)
                if text in ("0", "1"):
                    expression = "ZERO" if text == "0" else "ONES"
                else:
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = expression
    return functions


def split_nets(text):
    """Nets of one connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for part in re.findall(r"\\\S+\s|[^,\s]+", text + " "):
        part = part.strip()
        if part and part != ",":
            nets.append(part.rstrip(","))
    return [net.lstrip("\\") for net in nets]


def read_netlist(path, directions):
    """Instances, drivers and ports of a flat netlist."""
    text = Path(path).read_text()
    module = re.search(r"module\s+\w+\s*\(.*?\);(.*)endmodule", text, re.S)
    if not module:
        raise SystemExit(f"eco_cones: no module in {path}")
    body = module.group(1)
    inputs, outputs = set(), set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(x) for x in width[1:-1].split(":"))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).update(bits)
    instances = {}
    drivers = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        name = name.lstrip("\\")
        if master not in directions:
            raise SystemExit(f"eco_cones: no LEF for {master} ({name})")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            nets = split_nets(nets)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = directions[master].get(pin, directions[master].get(base))
            if direction is None:
                raise SystemExit(f"eco_cones: {master} has no pin {pin}")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
        instances[name] = (master, pins)
    return {"instances": instances, "drivers": drivers, "inputs": inputs, "outputs": outputs,
            "directions": directions}


def register_name(instance):
    """A register's name without the suffix that synthesis appends."""
    return instance.split("$")[0]


def is_leaf(netlist, instance):
    master = netlist["instances"][instance][0]
    return not master.startswith("sg13g2_") or bool(SEQUENTIAL.match(master))


# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

WORDS = 65536
MASK = (1 << WORDS) - 1


def leaf_word(name):
    """The random word of a leaf, the same in both netlists."""
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest(), "little")
    return random.Random(seed).getrandbits(WORDS)


def signature(netlist, net, memo, functions):
    """The value of a net over the leaves' words."""
    stack = [(net, False)]
    open_nets = set()
    while stack:
        current, expanded = stack.pop()
        if current in memo:
            continue
        if current in netlist["inputs"]:
            memo[current] = leaf_word(f"port:{current}")
            continue
        if current not in netlist["drivers"]:
            memo[current] = 0
            continue
        instance, pin = netlist["drivers"][current]
        master, pins = netlist["instances"][instance]
        if is_leaf(netlist, instance):
            memo[current] = leaf_word(f"leaf:{register_name(instance)}/{pin}")
            continue
        inputs = [name for name in pins if name != pin]
        if not expanded:
            if current in open_nets:
                raise SystemExit(f"eco_cones: combinational loop through {current}")
            open_nets.add(current)
            stack.append((current, True))
            stack.extend((pins[name], False) for name in inputs if pins[name] not in memo)
            continue
        open_nets.discard(current)
        expression = functions.get(master, {}).get(pin)
        if expression is None:
            raise SystemExit(f"eco_cones: no function for {master}/{pin}")
        values = {name: memo[pins[name]] for name in inputs}
        values.update(ZERO=0, ONES=MASK)
        memo[current] = eval(expression, {"__builtins__": {}}, values) & MASK
    return memo[net]


def endpoints(netlist):
    """Every pin that ends a cone, with the net on it."""
    found = {}
    for instance, (master, pins) in netlist["instances"].items():
        if not is_leaf(netlist, instance):
            continue
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = netlist["directions"][master].get(pin, netlist["directions"][master].get(base))
            if direction == "INPUT":
                found[(register_name(instance), pin)] = (instance, net)
    for port in netlist["outputs"]:
        found[("port", port)] = ("port", port)
    return found


# -----------------------------------------------------------------------------
# Copy
# -----------------------------------------------------------------------------

def database_nets(def_path):
    """Net names of a DEF, unescaped."""
    names = set()
    inside = False
    for line in Path(def_path).read_text().splitlines():
        if line.startswith("NETS") or line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
            inside = False
        elif inside and line.lstrip().startswith("- "):
            names.add(line.split()[1].replace("\\", ""))
    return names


def copy_cone(new, functions, old_by_signature, new_memo, root_net, prefix):
    cells, pins, nets = [], [], {}

    def resolve(net):
        if net in nets:
            return nets[net]
        old_net = old_by_signature.get(signature(new, net, new_memo, functions))
        if old_net is not None:
            nets[net] = f"db:{old_net}"
            return nets[net]
        if net in new["inputs"]:
            nets[net] = f"db:{net}"
            return nets[net]
        instance, pin = new["drivers"][net]
        master, connections = new["instances"][instance]
        if BUFFER.match(master):
            nets[net] = resolve(connections["A"])
            return nets[net]
        if is_leaf(new, instance):
            raise SystemExit(f"eco_cones: leaf {instance}/{pin} has no net of its value in the database")
        mapped = f"{prefix}n{len(cells)}"
        nets[net] = mapped
        cell = f"{prefix}{len(cells)}"
        cells.append((cell, master))
        for input_pin, input_net in sorted(connections.items()):
            if input_pin == pin:
                pins.append((cell, input_pin, mapped))
            else:
                pins.append((cell, input_pin, resolve(input_net)))
        return mapped

    return resolve(root_net), cells, pins


def tcl_list(rows):
    return "\n".join("    {" + " ".join("{" + str(field) + "}" for field in row) + "}" for row in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist that the database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed database")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and block")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the standard cells")
    parser.add_argument("--prefix", default="eco_", help="name stem of the new cells")
    parser.add_argument("--expect", nargs="*", default=None,
                        help="endpoints (instance/pin, register name without suffix) that must differ")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    old = read_netlist(args.old, directions)
    new = read_netlist(args.new, directions)
    functions = liberty_functions(args.lib)
    old_memo, new_memo = {}, {}

    old_ends, new_ends = endpoints(old), endpoints(new)
    if set(old_ends) != set(new_ends):
        missing = sorted(set(old_ends) ^ set(new_ends))[:10]
        raise SystemExit(f"eco_cones: the netlists end their cones at different pins: {missing}")

    changed = []
    for key in sorted(new_ends):
        old_instance, old_net = old_ends[key]
        new_instance, new_net = new_ends[key]
        if signature(old, old_net, old_memo, functions) != signature(new, new_net, new_memo, functions):
            changed.append((key, old_instance, new_instance, new_net))

    names = [f"{key[0]}/{key[1]}" for key, *_ in changed]
    for name in names:
        print(f"changed endpoint {name}")
    if not names:
        raise SystemExit("eco_cones: no endpoint differs")
    if args.expect is not None and sorted(names) != sorted(args.expect):
        raise SystemExit(f"eco_cones: changed endpoints {names}, expected {args.expect}")

    # Old nets by value, where the routed database still has them
    known_nets = database_nets(args.def_path)
    for net in list(old["drivers"]) + sorted(old["inputs"]):
        signature(old, net, old_memo, functions)
    old_by_signature = {}
    for net in sorted(old_memo):
        if net in known_nets:
            old_by_signature.setdefault(old_memo[net], net)

    cells, pins, roots = [], [], []
    for key, old_instance, new_instance, new_net in changed:
        if key[0] == "port":
            raise SystemExit(f"eco_cones: output port {key[1]} changed, which this stage does not handle")
        root, added, connections = copy_cone(new, functions, old_by_signature, new_memo, new_net,
                                             f"{args.prefix}{len(roots)}_")
        cells += added
        pins += connections
        roots.append((old_instance, key[1], root))

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the two netlists; do not edit\n")
        out.write(f"set eco_cells {{\n{tcl_list(cells)}\n}}\n")
        out.write(f"set eco_pins {{\n{tcl_list(pins)}\n}}\n")
        out.write(f"set eco_roots {{\n{tcl_list(roots)}\n}}\n")
    print(f"eco_cones: {len(changed)} endpoints changed, {len(cells)} cells to add, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
