#!/usr/bin/env python3
# Faulty TopMetal2 straps for the spacing check

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
metal = layout.layer(134, 0)
dbu = layout.dbu


# Draw one strap, x and y in um
def strap(x0, y0, x1, y1):
    top.shapes(metal).insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))


# Break the rule: 10 um and 6 um straps, 3 um apart for 200 um
strap(100.0, 100.0, 110.0, 300.0)
strap(113.0, 100.0, 119.0, 300.0)

# Keep to it: 4 um straps 3 um apart, and wide straps 3 um apart for only 40 um
strap(300.0, 100.0, 304.0, 300.0)
strap(307.0, 100.0, 311.0, 300.0)
strap(500.0, 100.0, 510.0, 140.0)
strap(513.0, 100.0, 523.0, 140.0)

# Keep to it: wide straps 5 um apart for 200 um
strap(700.0, 100.0, 710.0, 300.0)
strap(715.0, 100.0, 725.0, 300.0)

layout.write(target)
print(f"check-tm2-bad: planted 8 TopMetal2 straps in {target}")
