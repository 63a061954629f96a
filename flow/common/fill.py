# -----------------------------------------------------------------------------
# fill.py    Dummy fill of a merged GDS for the kit's density rules
# -----------------------------------------------------------------------------

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# Sizes in um. Shapes are tried largest first, each pass in what the earlier
# passes left. Fill goes on datatype 22 of its layer, in the top cell only,
# on the kit's 5 nm grid.
#
# space     between fill shapes
# signal    to signal wires, cell metal other than supply, and macro outlines
# supply    to supply rails, straps and the cell metal joined to them
# pins      to the level's own signal pins, on every layer
# edge      to the die edge and to the outline of a block that fills itself

FILL = {
    # AFil.a1 and AFil.a (1 to 5 um wide), AFil.b (1 um apart). Activ fill
    # stays off every cell and keeps the spacings of FRONT_END to what the
    # kit's cells draw. Macros and blocks are kept at the edge distance,
    # which covers the largest of those spacings.
    "Activ":     {"layer": 1,   "space": 1.0, "edge": 1.5,
                  "shapes": [(5.0, 5.0), (5.0, 3.0), (3.0, 5.0), (3.0, 3.0), (5.0, 1.5), (1.5, 5.0), (1.5, 1.5)]},

    # MFil.a1 and MFil.a2 (2 to 5 um wide), MFil.b (0.6 um apart), MFil.c
    # (0.42 um to any metal). Signal wires get the kit's 1.0 um to non-fill,
    # which bounds the coupling of fill to them. Metal2 and Metal5 take 0.6 um
    # instead: with no fill over the SRAMs they stayed within 1.5% of Mn.j at
    # 1.0 um.
    "Metal1":    {"layer": 8,   "space": 0.6, "signal": 1.0, "supply": 0.42, "pins": 2.0, "edge": 1.0,
                  "shapes": [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0)]},
    "Metal2":    {"layer": 10,  "space": 0.6, "signal": 0.6, "supply": 0.42, "pins": 2.0, "edge": 1.0,
                  "shapes": [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0)]},
    "Metal3":    {"layer": 30,  "space": 0.6, "signal": 1.0, "supply": 0.42, "pins": 2.0, "edge": 1.0,
                  "shapes": [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0)]},
    "Metal4":    {"layer": 50,  "space": 0.6, "signal": 1.0, "supply": 0.42, "pins": 2.0, "edge": 1.0,
                  "shapes": [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0)]},
    "Metal5":    {"layer": 67,  "space": 0.6, "signal": 0.6, "supply": 0.42, "pins": 2.0, "edge": 1.0,
                  "shapes": [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (2.0, 2.0)]},

    # TM1Fil.a and TM1Fil.a1 (5 to 10 um wide), TM1Fil.b (3 um apart),
    # TM1Fil.c (3 um to TopMetal1) and the kit's 4.9 um to non-fill for
    # signal wires, pins and edges.
    "TopMetal1": {"layer": 126, "space": 3.0, "signal": 4.9, "supply": 3.0, "pins": 4.9, "edge": 4.9,
                  "shapes": [(10.0, 10.0), (10.0, 5.0), (5.0, 10.0), (5.0, 5.0)]},
}

# Front-end layers that Activ fill keeps away from: AFil.c1 (Activ), AFil.c
# (Cont, GatPoly), AFil.d (NWell, nBuLay), AFil.e (TRANS), AFil.i (PWell:block)
FRONT_END = {(1, 0): 0.42, (5, 0): 1.1, (6, 0): 1.1, (31, 0): 1.0, (32, 0): 1.0, (26, 0): 1.0, (46, 21): 1.5}

# TopMetal2 is not filled. Over the lanes it belongs to the top's grid, whose
# straps cover half the die, and the top alone is well inside TM2.c and TM2.d.
# GatPoly is not filled either: cells and SRAMs alone give over 20%, against
# the 15% of GFil.g.

# Global density limits of the kit (AFil.g and g1, GFil.g, M1.j and k, Mn.j
# and k, TM1.c and d, TM2.c and d), for the report only: the kit's deck judges.
LIMITS = {
    "Activ": (35, 55), "GatPoly": (15, None), "Metal1": (35, 60), "Metal2": (35, 60), "Metal3": (35, 60),
    "Metal4": (35, 60), "Metal5": (35, 60), "TopMetal1": (25, 70), "TopMetal2": (25, 70),
}
DRAWN = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
         "TopMetal1": 126, "TopMetal2": 134}
FILL_DATATYPE = 22


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def die_box(def_path):
    units = None
    with open(def_path) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found and units:
                return db.Box(*(um(int(value) / units) for value in found.groups()))
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{def_path} gives no units or no DIEAREA ahead of its components")


def supply_and_pins(def_path, lefs):
    """Special wires and pin shapes of the DEF, by layer name."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 0
    for flag in ("routing", "via_geometry", "lef_pins", "obstructions", "blockages", "cell_outlines",
                 "labels", "pin_names", "regions", "fills"):
        setattr(config, f"produce_{flag}", False)
    config.produce_special_routing = True
    config.produce_pins = True
    config.special_routing_suffix = ".supply"
    config.pins_suffix = ".pin"
    options.lefdef_config = config

    # Each purpose left out warns once
    options.warn_level = 0
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    shapes = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if "." in name:
            region = db.Region(top.begin_shapes_rec(index))
            region.transform(db.ICplxTrans(layout.dbu / DBU))
            shapes[name] = region
    return shapes


# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

DBU = 0.001
GRID = 5


def um(value):
    return round(value / DBU)


def flat_region(top, layer_indexes, avoided, depth=0):
    region = db.Region()
    for index in layer_indexes:
        shapes = top.begin_shapes_rec(index)
        shapes.min_depth = depth
        for name in avoided:
            shapes.unselect_cells(name)
        region.insert(shapes)
    return region.merged()


def fill_passes(layout, holder, area, name, settings, patterns):
    layer = layout.layer(settings["layer"], FILL_DATATYPE)
    space = um(settings["space"])
    margin = db.Vector(space + GRID, space + GRID)
    area = area.sized(-GRID)
    for width, height in settings["shapes"]:
        shape = db.Box(0, 0, um(width), um(height))
        cell = layout.create_cell(f"fill_{name}_{width:g}x{height:g}")
        cell.shapes(layer).insert(shape)
        patterns.append(cell.cell_index())
        left = db.Region()
        holder.fill_region_multi(area, cell.cell_index(), shape, db.Vector(shape.width() + space, 0),
                                 db.Vector(0, shape.height() + space), margin, left)
        area = left


def main():
    parser = argparse.ArgumentParser(description="Adds dummy fill to the top cell of a merged GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--avoid", nargs="*", default=[], help="masters that take no fill over them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None or abs(layout.dbu - DBU) > 1e-9:
        print(f"fill: {args.gds} has no cell {args.top} at a 1 nm grid")
        return 1
    die = db.Region(die_box(args.def_path))
    die_area = die.area()
    settings = read_settings(args.settings)
    wires = supply_and_pins(args.def_path, args.lef)

    # Places that take no fill
    avoided = db.Region()
    found = set()
    for instance in top.each_inst():
        if instance.cell.name in args.avoid:
            avoided.insert(instance.bbox())
            found.add(instance.cell.name)
    if set(args.avoid) - found:
        print(f"fill: {args.gds} places no {' '.join(sorted(set(args.avoid) - found))}")
        return 1
    keepout = db.Region()
    if "keepout_size" in settings:
        size, halo = float(settings["keepout_size"]), float(settings["keepout_halo"])
        corner = die.bbox()
        keepout.insert(db.Box(corner.right - um(size + halo), corner.top - um(size + halo), corner.right, corner.top))

    # Cell outlines for the front end: the kit's cells draw their boundary on
    # 189/4, the macros and blocks are taken by their extent. The top cell's
    # own box on that layer is the die.
    outline_layer = layout.find_layer(189, 4)
    outlines = avoided.dup()
    if outline_layer is not None:
        outlines += flat_region(top, [outline_layer], args.avoid, depth=1)
    outlines.merge()

    # Global density before fill, fill of blocks below included, as the
    # kit's deck reckons it. The hierarchical store keeps each block's and
    # SRAM's shapes to one copy.
    store = db.DeepShapeStore()
    before = {}
    for name, number in DRAWN.items():
        present = db.Region()
        for datatype in (0, 20, FILL_DATATYPE) if name == "Activ" else (0, FILL_DATATYPE):
            index = layout.find_layer(number, datatype)
            if index is not None:
                present += db.Region(top.begin_shapes_rec(index), store)
        before[name] = present.area() / die_area

    # Supply wires and the level's signal pins. A pin shape that touches a
    # supply wire of its own layer is a supply pin.
    supply_wires = db.Region()
    pins = db.Region()
    for key, region in wires.items():
        layer_name, purpose = key.rsplit(".", 1)
        if purpose == "supply":
            supply_wires += region
        else:
            pins += region.not_interacting(wires.get(f"{layer_name}.supply", db.Region()))
    if supply_wires.is_empty() or pins.is_empty():
        print(f"fill: {args.def_path} gives no supply wires or no signal pins")
        return 1
    print(f"fill: {pins.count()} signal pin shapes")

    holder = layout.create_cell("fill_holder")
    patterns = []
    report, dropped = {}, {}
    for name, rule in FILL.items():
        began = time.time()
        edge = um(rule["edge"])
        area = die.sized(-edge) - keepout
        if name == "Activ":
            area -= outlines
            for (number, datatype), space in FRONT_END.items():
                index = layout.find_layer(number, datatype)
                if index is not None:
                    area -= flat_region(top, [index], args.avoid).sized(um(space))
            area -= avoided.sized(edge)
        else:
            drawn = [layout.find_layer(rule["layer"], datatype) for datatype in (0, 2)]
            metal = flat_region(top, [index for index in drawn if index is not None], args.avoid)
            seeds = wires.get(f"{name}.supply", db.Region())
            supply = metal.interacting(seeds) + seeds
            signal = metal.not_interacting(seeds)
            area -= supply.sized(um(rule["supply"]))
            area -= signal.sized(um(rule["signal"]))
            area -= pins.sized(um(rule["pins"]))
            area -= avoided.sized(max(um(rule["signal"]), edge))
        fill_passes(layout, holder, area, name, rule, patterns)
        report[name] = time.time() - began

    # The fill patterns start where each piece of area allows. Moving every
    # pattern onto the grid shifts it by 2 nm at most, which the area's 5 nm
    # guard and the wider pattern gap absorb.
    for instance in holder.each_inst():
        array = instance.cell_inst
        shift = array.trans.disp
        array.trans = db.Trans(db.Vector(round(shift.x / GRID) * GRID, round(shift.y / GRID) * GRID))
        instance.cell_inst = array

    # Fill shapes into the top cell, with no cells of their own. Pieces of
    # area that meet only at a corner are filled with patterns of their own,
    # which can come closer than the gap: one shape of each such pair goes.
    holder.flatten(True)
    for name, rule in FILL.items():
        index = layout.find_layer(rule["layer"], FILL_DATATYPE)
        shapes = db.Region(holder.shapes(index))
        close = shapes.space_check(um(rule["space"])).second_edges()
        top.shapes(index).insert(shapes.not_interacting(close))
        dropped[name] = shapes.interacting(close).count()
    layout.delete_cell(holder.cell_index())
    for index in patterns:
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"fill: the filled layout has top cells {' '.join(tops)}, not {args.top} alone")
        return 1

    print(f"fill: {args.top}, die {die.bbox().width() * DBU:.2f} x {die.bbox().height() * DBU:.2f} um")
    print(f"{'Layer':<10} {'Shapes':>8} {'Dropped':>8} {'Before':>8} {'After':>8}  {'Limits':<12} Time")
    for name, number in DRAWN.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        added = db.Region(top.shapes(index)) if index is not None else db.Region()
        after = before[name] + added.area() / die_area
        low, high = LIMITS[name]
        limits = f"{low}..{high}%" if high else f"{low}% or more"
        print(f"{name:<10} {added.count():>8} {dropped.get(name, 0):>8} {100 * before[name]:>7.2f}% "
              f"{100 * after:>7.2f}%  {limits:<12} {report.get(name, 0.0):.0f} s")

    layout.write(args.out)
    print(f"fill: {args.out} written in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
