#!/bin/bash
# Port path check of the timing models against the layout
set -u
views=$1
def=$2
out=$3
func_sdc=$4
shift_sdc=$5
mkdir -p "$out/extraction"
rm -f "$out"/*.tsv "$out"/extraction/*.spef

# Run one timing session
# TIMING_SESSION is the router's command line from make, with $1 to $3 standing for the log
# folder, the log name and the script.
session() {
    eval "$TIMING_SESSION"
}

# Extract the final DEF into this check's own folder
# The layout side never reads the SPEF files of the views, so a view written from a wrong
# extraction cannot agree with itself.
if [ ! -f "$def" ]; then
    echo "check_port_models: FAIL no final DEF at $def"
    exit 1
fi
stem=$out/extraction/$(basename "$def" .def)
echo "check_port_models: extracting $def into $out/extraction"
if ! PORT_ROLE=extraction PORT_DEF=$def PORT_SPEF_STEM=$stem \
    session "$out" extraction scripts/check_port_models.tcl > "$out/extraction.out" 2>&1; then
    echo "check_port_models: FAIL the extraction stopped, see $out/extraction.log"
    grep -m3 -i 'error' "$out/extraction.out"
    exit 1
fi
grep '^check_port_models:' "$out/extraction.out"

# Time the port paths flat and through the model at each corner, in each mode
failed=0
for corner in slow typical fast; do
    if [ ! -s "${stem}_$corner.spef" ]; then
        echo "check_port_models: FAIL the extraction wrote no ${stem}_$corner.spef"
        failed=1
        continue
    fi
    for mode in func shift; do
        sdc=$([ "$mode" = func ] && echo "$func_sdc" || echo "$shift_sdc")
        for role in layout model; do
            name=${corner}_${mode}_$role
            echo "check_port_models: timing the $role at the $corner corner in $mode mode"
            if ! PORT_VIEWS=$views PORT_DEF=$def PORT_SPEF=${stem}_$corner.spef PORT_CORNER=$corner PORT_ROLE=$role \
                PORT_SDC=$sdc PORT_WORK=$out PORT_TABLE=$out/$name.tsv \
                session "$out" "$name" scripts/check_port_models.tcl > "$out/$name.out" 2>&1; then
                echo "check_port_models: FAIL $name: the session stopped, see $out/$name.log"
                grep -m3 -i 'error' "$out/$name.out"
                failed=1
            fi
            grep '^check_port_models:' "$out/$name.out"
        done
    done
done

# Compare the two at every port
${PYTHON:-python3} scripts/check_port_models.py "$out" || failed=1
exit $failed
