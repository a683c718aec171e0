#!/bin/bash
# Bad-input cases of the port model check
set -u
good=$1
final=$2
folder=$3
func_sdc=$4
shift_sdc=$5
mkdir -p "$folder"
failures=0

# Run one timing session with the router's command line from make
session() {
    eval "$TIMING_SESSION"
}

# Link the good views into a case folder
link_views() {
    local case_dir=$folder/$1
    rm -rf "$case_dir"
    mkdir -p "$case_dir/work"
    ln -s "$(realpath "$good")"/vce.* "$(realpath "$good")"/vce_* "$case_dir"
    echo "$case_dir"
}

# Run the check on one broken copy with a DEF and expect it to fail with every line given
expect_failure() {
    local name=$1
    local def=$2
    shift 2
    echo "check-port-models-bad: running the check on $name"
    scripts/check_port_models.sh "$folder/$name" "$def" "$folder/$name/check" "$func_sdc" "$shift_sdc" \
        > "$folder/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        echo "check-port-models-bad: the check passed $name"
        failures=$((failures + 1))
        return
    fi
    local pattern
    for pattern in "$@"; do
        if ! grep -q -- "$pattern" "$folder/$name.log"; then
            echo "check-port-models-bad: $name failed without the line '$pattern'"
            tail -5 "$folder/$name.log"
            failures=$((failures + 1))
        else
            echo "check-port-models-bad: $name failed as expected: $(grep -m1 -- "$pattern" "$folder/$name.log")"
        fi
    done
}

# Write the fast model with the slow corner's parasitics
case_dir=$(link_views slow_spef_in_fast_model)
rm "$case_dir/vce_fast.lib"
echo "check-port-models-bad: writing the fast model with vce_slow.spef"
FINAL_DB=$final.odb MODEL_SPEF=${final}_slow.spef HANDOFF_CORNER=fast HANDOFF_LIB=$case_dir/vce_fast.lib \
    HANDOFF_WORK=$case_dir/work SDC_FUNC=$func_sdc session "$case_dir/work" model_fast flow/handoff_model.tcl \
    > "$case_dir/work/model_fast.out" 2>&1 || echo "check-port-models-bad: the fast model was not written"
expect_failure slow_spef_in_fast_model "$final.def" 'FAIL fast estimate egress: clock to output, max at est_data'

# Make the clock to est_valid 50 ps slower in a copy of the typical model
case_dir=$(link_views slower_est_valid)
rm "$case_dir/vce_typical.lib"
${PYTHON:-python3} - "$good/vce_typical.lib" "$case_dir/vce_typical.lib" <<'PYTHON'
import re
import sys

inside_pin = False
inside_delay = False
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as sink:
    for line in source:
        if re.match(r'\s*pin\("?', line):
            inside_pin = 'pin("est_valid")' in line
        if inside_pin and re.match(r"\s*cell_(rise|fall)\(", line):
            inside_delay = True
        elif inside_delay and line.strip() == "}":
            inside_delay = False
        elif inside_delay:
            line = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + 0.05:.5f}", line)
        sink.write(line)
PYTHON
expect_failure slower_est_valid "$final.def" 'FAIL typical estimate egress: clock to output, max at est_valid'

# Write all three models on an extraction with the platform's via resistance
# These are the views as they were before the flow's extraction took the technology LEF's via
# values, about a tenth of them. The check times the layout on its own extraction of the DEF,
# so these models must miss it at every corner.
case_dir=$(link_views platform_vias)
rm "$case_dir"/vce_*.lib
echo "check-port-models-bad: extracting $final.odb with the platform's via resistance"
STAGE_DB=$final.odb SPEF_STEM=$case_dir/work/platform VIA_RESISTANCE=platform \
    session "$case_dir/work" extract flow/extract.tcl > "$case_dir/work/extract.out" 2>&1 ||
    echo "check-port-models-bad: the extraction with the platform's via resistance stopped"
if cmp -s "$case_dir/work/platform_slow.spef" "${final}_slow.spef"; then
    echo "check-port-models-bad: the platform's via resistance left the extraction unchanged, so the case plants nothing"
    failures=$((failures + 1))
fi
for corner in slow typical fast; do
    echo "check-port-models-bad: writing the $corner model with platform_$corner.spef"
    FINAL_DB=$final.odb MODEL_SPEF=$case_dir/work/platform_$corner.spef HANDOFF_CORNER=$corner \
        HANDOFF_LIB=$case_dir/vce_$corner.lib HANDOFF_WORK=$case_dir/work SDC_FUNC=$func_sdc \
        session "$case_dir/work" "model_$corner" flow/handoff_model.tcl > "$case_dir/work/model_$corner.out" 2>&1 ||
        echo "check-port-models-bad: the $corner model was not written"
done
expect_failure platform_vias "$final.def" 'FAIL slow estimate egress: clock to output, max at est_data' \
    'FAIL typical estimate egress: clock to output, max at est_data' \
    'FAIL fast estimate egress: clock to output, max at est_data'

# Give the good views a DEF that does not exist
link_views missing_def > /dev/null
expect_failure missing_def "$folder/missing_def/vce.def" 'FAIL no final DEF'

# Break the tables of a finished run: one line cut short and the fast corner's model tables gone
tables=$folder/broken_tables
rm -rf "$tables"
mkdir -p "$tables"
cp "$folder"/slower_est_valid/check/*_layout.tsv "$folder"/slower_est_valid/check/*_model.tsv "$tables"
sed -i '10s/\t[^\t]*$//' "$tables/typical_func_layout.tsv"
rm "$tables/fast_func_model.tsv" "$tables/fast_shift_model.tsv"
echo "check-port-models-bad: comparing the broken tables"
${PYTHON:-python3} scripts/check_port_models.py "$tables" > "$tables.log" 2>&1
if [ $? -eq 0 ]; then
    echo "check-port-models-bad: the comparison passed the broken tables"
    failures=$((failures + 1))
fi
for pattern in 'FAIL typical func: .*typical_func_layout.tsv:10: unparsed line' \
    'FAIL fast func: .*fast_func_model.tsv' 'FAIL fast clock to output, max: no path compared'; do
    if grep -q -- "$pattern" "$tables.log"; then
        echo "check-port-models-bad: the broken tables failed as expected: $(grep -m1 -- "$pattern" "$tables.log")"
    else
        echo "check-port-models-bad: the broken tables failed without the line '$pattern'"
        failures=$((failures + 1))
    fi
done

if [ $failures -ne 0 ]; then
    echo "check-port-models-bad: $failures broken copies were not caught"
    exit 1
fi
echo "check-port-models-bad: the check failed on every broken copy, as expected"
