#!/usr/bin/env python3
"""Routed metal density by layer in tiles around the L's inner corner, from the final GDS.

Run with the Python that has the klayout module ($PYTHON_EXE). A tile's figure is the
drawn area of the layer inside it (signal wires, vias' pads, power straps and rails)
over the tile's area. Tiles in the notch are left out. The whole L's figure of each
layer is printed for comparison. The script fails on a missing file, a layer with no
shapes or a window that leaves the die.
"""

import argparse
import sys

import klayout.db as kdb

# ASAP7 drawing layers (GDS layer, datatype 0)
LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}


def fail(message):
    print(f"corner_density: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--die", type=float, default=210.60, help="side of the die's box (um)")
    parser.add_argument("--tile", type=float, default=10.0, help="side of a tile (um)")
    parser.add_argument("--reach", type=int, default=3, help="tiles on each side of the corner")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # klayout raises its own RuntimeError
        fail(f"cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()
    if abs(die.width() - args.die) > 0.5 or abs(die.height() - args.die) > 0.5:
        fail(f"die box {die.width():.2f} x {die.height():.2f} um, expected {args.die:.2f}")
    corner = args.die / 2
    span = args.reach * args.tile
    if corner - span < 0:
        fail("window leaves the die")

    def density(region, box):
        clipped = region & kdb.Region(box.to_itype(layout.dbu))
        return 100.0 * clipped.area() * layout.dbu ** 2 / (box.width() * box.height())

    print(f"corner_density: {args.gds}, inner corner at ({corner:.2f}, {corner:.2f}) um, "
          f"tiles of {args.tile:.0f} um, drawn metal over tile area in %")
    whole_l = kdb.Region(kdb.DBox(0, 0, args.die, corner).to_itype(layout.dbu))
    whole_l += kdb.Region(kdb.DBox(0, corner, corner, args.die).to_itype(layout.dbu))
    l_area = whole_l.area() * layout.dbu ** 2
    for name, number in LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            fail(f"no layer {name} ({number}/0)")
        region = kdb.Region(top.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            fail(f"layer {name} has no shapes")
        overall = 100.0 * (region & whole_l).area() * layout.dbu ** 2 / l_area
        print(f"\n{name}: whole L {overall:.1f}%")
        header = "  y \\ x  " + "".join(f"{corner + (i - args.reach) * args.tile:>8.0f}" for i in range(2 * args.reach))
        print(header)
        near = []
        for j in reversed(range(2 * args.reach)):
            y0 = corner + (j - args.reach) * args.tile
            cells = []
            for i in range(2 * args.reach):
                x0 = corner + (i - args.reach) * args.tile
                if x0 >= corner and y0 >= corner:
                    cells.append(f"{'notch':>8}")
                    continue
                value = density(region, kdb.DBox(x0, y0, x0 + args.tile, y0 + args.tile))
                near.append(value)
                cells.append(f"{value:>8.1f}")
            print(f"{y0:>8.0f} " + "".join(cells))
        print(f"{name}: mean of the {len(near)} tiles {sum(near) / len(near):.1f}%, "
              f"highest {max(near):.1f}%, whole L {overall:.1f}%")


if __name__ == "__main__":
    main()
