#!/usr/bin/env python3
# Bridge two nets in a copy of a layout

import re
import sys

import klayout.db as db

gds, def_file, out, first, second = sys.argv[1:6]
text = open(def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# Take each net's first Metal2 wire point from the DEF
corners = []
for net in (first, second):
    start = text.find(f"\n    - {net} ")
    body = text[start:text.find(";\n", start)]
    match = re.search(r"(?:ROUTED|NEW) Metal2 \( (-?\d+) (-?\d+) \)", body)
    if not match:
        sys.exit(f"net-separation-bad: net {net} has no Metal2 wire")
    corners.append((int(match.group(1)) / scale, int(match.group(2)) / scale))

# Draw a Metal2 bar from the one point to the other
layout = db.Layout()
layout.read(gds)
metal2 = layout.layer(10, 0)
(x1, y1), (x2, y2) = corners
bar = db.DBox(min(x1, x2) - 0.1, min(y1, y2) - 0.1, max(x1, x2) + 0.1, max(y1, y2) + 0.1)
layout.top_cell().shapes(metal2).insert(bar)
layout.write(out)
print(f"net-separation-bad: Metal2 bar {bar} joins {first} and {second}")
