#!/usr/bin/env python3
# TopMetal2 spacing check of vce

import argparse
import sys

import klayout.db as db

TOPMETAL2 = 134
DATATYPES = (0, 2, 22)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="vce")
    args = parser.parse_args()

    # Read every TopMetal2 shape of the layout, drawn, pin and fill, through the hierarchy
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"check_tm2: FAIL no cell {args.top} in {args.gds}")
    metal = db.Region()
    shapes = 0
    for datatype in DATATYPES:
        index = layout.find_layer(TOPMETAL2, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        shapes += region.count()
        metal += region
    metal.merge()
    dbu = layout.dbu
    print(f"check_tm2: read {shapes} TopMetal2 shapes ({metal.count()} after merging) in {args.top} of {args.gds}")

    # Find the gaps under 5 um that run side by side for over 50 um
    space = round(SPACE_UM / dbu)
    run = round(RUN_UM / dbu) + 1
    pairs = metal.space_check(space, False, db.Metrics.Projection, None, run, None)

    # Keep the gaps that a line wider than 5 um bounds
    # Sizing down by half the width and back up leaves only the parts wider than 5 um.
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    failures = []
    for pair in pairs.each():
        sides = db.Edges([pair.first, pair.second])
        if sides.interacting(wide).count():
            failures.append(pair)
    print(f"check_tm2: {wide.count()} parts wider than {WIDE_UM} um, {pairs.count()} gaps under {SPACE_UM} um "
          f"over {RUN_UM} um of run")

    for pair in failures[:20]:
        box = pair.bbox()
        print(f"check_tm2: FAIL TM2.bR gap of {pair.distance() * dbu:.2f} um at "
              f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if failures:
        print(f"check_tm2: {len(failures)} gaps break TM2.bR")
        sys.exit(1)
    print("check_tm2: pass TM2.bR")


if __name__ == "__main__":
    main()
