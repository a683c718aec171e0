#!/bin/bash
# Bad-input cases of the hand-off read-back check
set -u
good=$1
folder=$2
mkdir -p "$folder"
failures=0

# Copy the good views into a case folder, and link the large ones
copy_views() {
    local case_dir=$folder/$1
    rm -rf "$case_dir"
    mkdir -p "$case_dir"
    cp "$good"/vce.lef "$good"/vce.v "$good"/vce_*.lib "$good"/vce_*.sdc "$case_dir"
    ln -s "$(realpath "$good")"/vce.gds "$(realpath "$good")"/vce_*.spef "$case_dir"
    echo "$case_dir"
}

# Run the check on one broken copy and expect it to fail with the given line
expect_failure() {
    local name=$1
    local pattern=$2
    echo "check-handoff-bad: running the check on $name"
    scripts/check_handoff.sh "$folder/$name" "$folder/$name/check" > "$folder/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        echo "check-handoff-bad: the check passed $name"
        failures=$((failures + 1))
    elif ! grep -q -- "$pattern" "$folder/$name.log"; then
        echo "check-handoff-bad: $name failed without the line '$pattern'"
        tail -5 "$folder/$name.log"
        failures=$((failures + 1))
    else
        echo "check-handoff-bad: $name failed as expected: $(grep -m1 -- "$pattern" "$folder/$name.log")"
    fi
}

# Drop the est_valid pin from the abstract
case_dir=$(copy_views missing_pin)
sed -i '/^  PIN est_valid$/,/^  END est_valid$/d' "$case_dir/vce.lef"
expect_failure missing_pin 'FAIL pins: .*est_valid has no pin'

# Hand the slow model over as the fast one
case_dir=$(copy_views slow_as_fast)
sed 's/library (vce_slow)/library (vce_fast)/' "$good/vce_slow.lib" > "$case_dir/vce_fast.lib"
expect_failure slow_as_fast 'FAIL clock to est_data\[0\]'

# Hand the slow parasitics over as the fast ones
case_dir=$(copy_views slow_spef_as_fast)
ln -sf "$(realpath "$good")/vce_slow.spef" "$case_dir/vce_fast.spef"
expect_failure slow_spef_as_fast 'FAIL parasitics fast scale'

# Drop the label of est_valid from the GDS
case_dir=$(copy_views missing_label)
rm "$case_dir/vce.gds"
${PYTHON:-python3} - "$good/vce.gds" "$case_dir/vce.gds" <<'PYTHON'
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("vce")
for index in layout.layer_indexes():
    for shape in list(top.shapes(index).each(db.Shapes.STexts)):
        if shape.text_string == "est_valid":
            top.shapes(index).erase(shape)
layout.write(sys.argv[2])
PYTHON
expect_failure missing_label 'FAIL gds labels: .*unlabelled est_valid'

# Name a cell that the kit does not have in the netlist
case_dir=$(copy_views unknown_cell)
sed -i '0,/^ *sg13g2_buf_4 /s//  sg13g2_buf_5 /' "$case_dir/vce.v"
expect_failure unknown_cell 'FAIL layout: the reader stopped'

if [ $failures -ne 0 ]; then
    echo "check-handoff-bad: $failures cases were not caught"
    exit 1
fi
echo "check-handoff-bad: the check failed on every broken copy, as expected"
