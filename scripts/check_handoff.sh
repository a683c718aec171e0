#!/bin/bash
# Read-back check of the hand-off views
set -u
views=$1
work=$2
mkdir -p "$work"

# Run one reader on the views and show its findings
run() {
    local label=$1
    shift
    echo "check_handoff: reading the $label views of $views"
    HANDOFF_DIR=$views CHECK_OUT=$work "$@" > "$work/check_$label.log" 2>&1
    local status=$?
    grep '^check_handoff:' "$work/check_$label.log"
    if [ $status -ne 0 ]; then
        echo "check_handoff: FAIL $label: the reader stopped with exit $status, see $work/check_$label.log"
        grep -m3 -i 'error' "$work/check_$label.log"
        return 1
    fi
}

# Check the abstract and the netlist first, since they list the ports for the models
run layout openroad -exit -no_splash -no_init scripts/check_handoff_layout.tcl || exit 1
run timing sta -no_splash -exit scripts/check_handoff_timing.tcl || exit 1

# Check the GDS against the abstract's outline and pins
# Every cell placed in the top cell must have a layout, and TopMetal2 must stay empty.
run gds "${PYTHON:-python3}" - <<'PYTHON' || exit 1
import os
import re
import sys

import klayout.db as db

views = os.environ["HANDOFF_DIR"]
failures = 0


def verdict(ok, item, detail):
    global failures
    print(f"check_handoff: {'pass' if ok else 'FAIL'} {item}: {detail}")
    failures += not ok


abstract = open(f"{views}/vce.lef").read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", abstract, re.M)
pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", abstract, re.M))
if not size or not pins:
    sys.exit(f"check_handoff: FAIL gds: no size or pins in {views}/vce.lef")
width, height = float(size.group(1)), float(size.group(2))

layout = db.Layout()
layout.read(f"{views}/vce.gds")
print(f"check_handoff: read {views}/vce.gds")
tops = [cell.name for cell in layout.top_cells()]
verdict(tops == ["vce"], "gds top cell", ", ".join(tops))
top = layout.cell("vce")
if top is None:
    sys.exit(1)

box = top.dbbox()
verdict(abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.width() - width) < 1e-3
        and abs(box.height() - height) < 1e-3, "gds outline",
        f"{box.width():.2f} x {box.height():.2f} um from ({box.left:.2f}, {box.bottom:.2f}), "
        f"abstract {width:.2f} x {height:.2f} um")

placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
empty = sorted(name for name in placed if layout.cell(name).is_empty())
verdict(not empty, "gds cells", f"{len(placed)} cells placed, without a layout: {' '.join(empty[:5]) or 'none'}")

topmetal2 = 0
labels = set()
for index in layout.layer_indexes():
    if layout.get_info(index).layer == 134:
        topmetal2 += sum(1 for _ in top.begin_shapes_rec(index))
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.add(shape.text_string)
verdict(topmetal2 == 0, "gds TopMetal2", f"{topmetal2} shapes")
missing = sorted(pins - labels)
extra = sorted(labels - pins)
verdict(not missing and not extra, "gds labels",
        f"{len(labels)} labels for {len(pins)} pins; unlabelled {' '.join(missing[:5]) or 'none'}; "
        f"no pin {' '.join(extra[:5]) or 'none'}")

if failures:
    print(f"check_handoff: {failures} GDS checks failed")
    sys.exit(1)
print("check_handoff: GDS passed")
PYTHON

echo "check_handoff: all views passed"
