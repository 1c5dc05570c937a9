#!/usr/bin/env python3
"""The kit's rule TM2.bR on a whole GDS: TopMetal2 lines must stand at least 5.0 um apart where one of
them is wider than 5.0 um and they run side by side for more than 50.0 um (the kit's layout rules,
section TopMetal2).

The kit's KLayout deck declares the rule, but as installed it reports no marker for two 10 um lines
3 um apart over 200 um (tests/cases/tm2_wide_space), so this script stands in for it:

    scripts/tm2_wide_space.py GDS [--top CELL]

It reads TopMetal2 drawing (134/0), merged; takes the lines wider than 5.0 um (sized in and out by
2.5 um, as the kit's deck does); finds every space under 5.0 um with a projection of more than 50.0 um,
and keeps those with one edge on a wide line. Exit 0 with no marker, 1 with one or more (listed), 2
when the GDS cannot be read or has no TopMetal2.
"""
import argparse
import sys

import klayout.db as db

SPACE, WIDTH, RUN = 5.0, 5.0, 50.0


def fail(message):
    print(f"tm2_wide_space: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--top")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as problem:  # an unreadable GDS is no pass
        fail(f"{args.gds} could not be read: {problem}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"{args.gds} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    layer = layout.find_layer(134, 0)
    if layer is None:
        fail(f"{args.gds} has no TopMetal2 drawing (134/0)")
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layer)).merged()
    if metal.is_empty():
        fail(f"{args.gds} has no TopMetal2 shape under {top.name}")
    half = round(WIDTH / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    pairs = metal.space_check(round(SPACE / dbu), False, db.Region.Projection, None, round(RUN / dbu) + 1, None)
    touch = wide.sized(1)
    found = []
    for pair in pairs.each():
        sides = [edge for edge in (pair.first, pair.second) if not touch.interacting(db.Edges([edge])).is_empty()]
        if sides:
            box = pair.bbox()
            found.append((pair.distance() * dbu, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    print(f"tm2_wide_space: {args.gds} ({top.name}): {metal.count()} TopMetal2 shapes, {wide.count()} wider than "
          f"{WIDTH} um")
    for space, x0, y0, x1, y1 in sorted(found, key=lambda item: (item[2], item[1])):
        print(f"  MARKER: TM2.bR {space:.3f} um at ({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f}) um, "
              f"box {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}")
    print(f"tm2_wide_space: {len(found)} markers")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
