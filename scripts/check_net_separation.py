#!/usr/bin/env python3
# Net separation in a layout

import argparse
import re
import sys

import klayout.db as db

# Routing layers and cuts of IHP SG13G2, bottom up, as GDS layer and datatype
STACK = [
    ("Metal1", (8, 0)),
    ("Via1", (19, 0)),
    ("Metal2", (10, 0)),
    ("Via2", (29, 0)),
    ("Metal3", (30, 0)),
    ("Via3", (49, 0)),
    ("Metal4", (50, 0)),
    ("Via4", (66, 0)),
    ("Metal5", (67, 0)),
]

# Room around the nets' wires in which their shapes are read
MARGIN_UM = 5.0


def fail(message):
    print(f"net-separation: FAIL, {message}")
    sys.exit(1)


# Read the routed points of each net from the DEF, in um, with their layers
def read_nets(def_path, names):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{def_path} has no UNITS line")
    scale = float(units.group(1))
    section = text[text.find("\nNETS "):text.find("\nEND NETS")]
    points = {}
    for name in names:
        start = section.find(f"\n    - {name} ")
        if start < 0:
            fail(f"net {name} is not in {def_path}")
        body = section[start:section.find(";\n", start)]
        found = []
        # Patches (RECT) lie beside their point, so only wires and vias give seeds
        wires = "\n".join(line for line in body.split("\n") if "RECT" not in line)
        for layer, x, y, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (Metal\d) \( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?", wires):
            x1 = int(x) / scale
            y1 = int(y) / scale
            x2 = x1 if x2 in ("", "*") else int(x2) / scale
            y2 = y1 if y2 in ("", "*") else int(y2) / scale
            found.append((layer, (x1 + x2) / 2, (y1 + y2) / 2, x1, y1, x2, y2))
        if not found:
            fail(f"net {name} has no routed wire in {def_path}")
        points[name] = found
    return points


def main():
    parser = argparse.ArgumentParser(description="Check that nets share no shape in a layout's routing layers.")
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("nets", nargs="+", help="nets that must stay apart")
    args = parser.parse_args()
    if len(args.nets) < 2:
        fail("name at least two nets")

    points = read_nets(args.def_file, args.nets)
    xs = [v for net in points.values() for p in net for v in (p[3], p[5])]
    ys = [v for net in points.values() for p in net for v in (p[4], p[6])]
    window = db.DBox(min(xs) - MARGIN_UM, min(ys) - MARGIN_UM, max(xs) + MARGIN_UM, max(ys) + MARGIN_UM)

    # Read every shape of the stack in the window, flat, and merge touching ones
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    box = window.to_itype(layout.dbu)
    regions = {}
    for name, (layer, datatype) in STACK:
        index = layout.find_layer(layer, datatype)
        region = db.Region()
        if index is not None:
            region = db.Region(top.begin_shapes_rec_touching(index, box))
        region.merge()
        regions[name] = region
    print(f"net-separation: {args.gds}, window {window}")

    # Grow each net from its wires through the metals and the cuts between them
    order = [name for name, _ in STACK]
    grown = {}
    for net, seeds in points.items():
        current = {name: db.Region() for name in order}
        for layer, x, y, *_ in seeds:
            point = db.DPoint(x, y).to_itype(layout.dbu)
            probe = db.Region(db.Box(point, point).enlarged(1))
            hit = regions[layer].interacting(probe)
            if hit.is_empty():
                fail(f"net {net} has no {layer} shape at ({x:.3f}, {y:.3f})")
            current[layer] += hit
        changed = True
        while changed:
            changed = False
            for position, name in enumerate(order):
                for other in (position - 1, position + 1):
                    if 0 <= other < len(order):
                        neighbour = order[other]
                        added = regions[neighbour].interacting(current[name]) - current[neighbour]
                        if not added.is_empty():
                            current[neighbour] = (current[neighbour] + added).merged()
                            changed = True
        grown[net] = current
        counts = ", ".join(f"{name} {current[name].count()}" for name in order if not current[name].is_empty())
        print(f"net-separation: {net}: {counts}")

    # Compare every pair of nets
    failures = 0
    for first_index, first in enumerate(args.nets):
        for second in args.nets[first_index + 1:]:
            closest = None
            for name in order:
                shared = grown[first][name] & grown[second][name]
                if not shared.is_empty():
                    box = shared.bbox().to_dtype(layout.dbu)
                    print(f"net-separation: FAIL, {first} and {second} share {name} at {box}")
                    failures += 1
                gaps = grown[first][name].separation_check(grown[second][name], int(1.0 / layout.dbu))
                for pair in gaps.each():
                    distance = pair.distance() * layout.dbu
                    if closest is None or distance < closest[0]:
                        closest = (distance, name)
            if closest:
                print(f"net-separation: {first} and {second} come closest on {closest[1]}, {closest[0]:.3f} um apart")
    if failures:
        print(f"net-separation: FAIL, {failures} shared shapes")
        sys.exit(1)
    print(f"net-separation: PASS, {len(args.nets)} nets share no shape from Metal1 to Metal5")


if __name__ == "__main__":
    main()
