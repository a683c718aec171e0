#!/usr/bin/env python3
# GDS merge of vce

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="layer map of the DEF reader")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map and the LEF files named here
    # The technology file's own LEF paths count from the DEF's folder, so they are replaced.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = args.map
    config.read_lef_with_def = False
    config.lef_files = args.lef
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    config.produce_obstructions = False
    layout = db.Layout()
    print(f"merge_gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Empty the cells that the DEF placed, keeping the via cells
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        cell.clear()
        placed.add(cell.name)
    print(f"merge_gds: {len(placed)} cells to take from the cell layouts")

    # Fill them from the cell layouts and drop what the design does not use
    for path in args.gds:
        print(f"merge_gds: reading {path}")
        layout.read(path)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # Stop on a placed cell that no layout filled
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

    layers = sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos())
    print(f"merge_gds: layers {' '.join(layers)}")
    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
