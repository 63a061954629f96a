#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_pin_grid.py    Pin shapes on the drawing grid, kit SRAMs aside
# ---------------------------------------------------------------------------
"""Check that every pin shape of a GDS lies on the 5 nm drawing grid.

The kit's rule 3.1 (pin layers on the drawing grid) fails on the top's GDS
only on the kit's own SRAMs inside the lanes, whose layouts draw Metal1 pin
shapes off the grid and which the sign-off command treats as black boxes at
the lane but not inside the lane's GDS at the top. This check walks the
whole hierarchy, leaves out the cells whose names match --skip (the kit's
SRAMs), and reads every shape of the pin datatype on the metal layers.
Any point off the grid fails it, and so does a GDS without pin shapes.

Usage: check_pin_grid.py --gds FILE --top CELL [--grid-nm 5] [--skip RM_IHPSG13_*]

Runs under a Python with the klayout module ($PYTHON_EXE).
"""

import argparse
import sys

try:
    import klayout.db as db
except ImportError:
    sys.exit("check_pin_grid: FAIL  the klayout module is missing; run it with $PYTHON_EXE")

# Metal1 to Metal5, TopMetal1 and TopMetal2, pin datatype
PIN_LAYERS = {"Metal1": (8, 2), "Metal2": (10, 2), "Metal3": (30, 2), "Metal4": (50, 2),
              "Metal5": (67, 2), "TopMetal1": (126, 2), "TopMetal2": (134, 2)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--grid-nm", type=int, default=5)
    parser.add_argument("--skip", default="RM_IHPSG13_*")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"check_pin_grid: FAIL  {args.gds} does not read: {error}")
    if not layout.has_cell(args.top):
        sys.exit(f"check_pin_grid: FAIL  no cell {args.top} in {args.gds}")
    top = layout.cell(args.top)
    grid = round(args.grid_nm * 1e-3 / layout.dbu)

    total, off, first = 0, 0, None
    for name, (number, datatype) in PIN_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(args.skip)
        while not shapes.at_end():
            polygon = shapes.shape().polygon
            if polygon is not None:
                total += 1
                points = list(polygon.transformed(shapes.trans()).each_point_hull())
                bad = [p for p in points if p.x % grid or p.y % grid]
                if bad:
                    off += 1
                    if first is None:
                        first = (name, bad[0].x * layout.dbu, bad[0].y * layout.dbu,
                                 shapes.cell().name)
            shapes.next()

    print(f"check_pin_grid: {args.gds}, top {args.top}, {total} pin shapes outside cells "
          f"matching {args.skip}, grid {args.grid_nm} nm")
    if total == 0:
        sys.exit("check_pin_grid: FAIL  no pin shapes found")
    if off:
        name, x, y, cell = first
        sys.exit(f"check_pin_grid: FAIL  {off} pin shapes off the grid, first on {name} at "
                 f"({x:.3f}, {y:.3f}) in {cell}")
    print("check_pin_grid: PASS  every pin shape on the grid")


if __name__ == "__main__":
    main()
