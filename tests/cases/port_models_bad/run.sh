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

# Run the check on one broken copy and expect it to fail with the given line
expect_failure() {
    local name=$1
    local pattern=$2
    echo "check-port-models-bad: running the check on $name"
    scripts/check_port_models.sh "$folder/$name" "$folder/$name/check" "$func_sdc" "$shift_sdc" > "$folder/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        echo "check-port-models-bad: the check passed $name"
        failures=$((failures + 1))
    elif ! grep -q -- "$pattern" "$folder/$name.log"; then
        echo "check-port-models-bad: $name failed without the line '$pattern'"
        tail -5 "$folder/$name.log"
        failures=$((failures + 1))
    else
        echo "check-port-models-bad: $name failed as expected: $(grep -m1 -- "$pattern" "$folder/$name.log")"
    fi
}

# Write the fast model with the slow corner's parasitics
case_dir=$(link_views slow_spef_in_fast_model)
rm "$case_dir/vce_fast.lib"
echo "check-port-models-bad: writing the fast model with vce_slow.spef"
FINAL_DB=$final.odb MODEL_SPEF=${final}_slow.spef HANDOFF_CORNER=fast HANDOFF_LIB=$case_dir/vce_fast.lib \
    HANDOFF_WORK=$case_dir/work SDC_FUNC=$func_sdc session "$case_dir/work" model_fast flow/handoff_model.tcl \
    > "$case_dir/work/model_fast.out" 2>&1 || echo "check-port-models-bad: the fast model was not written"
expect_failure slow_spef_in_fast_model 'FAIL fast estimate egress: clock to output, max at est_data'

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
expect_failure slower_est_valid 'FAIL typical estimate egress: clock to output, max at est_valid'

if [ $failures -ne 0 ]; then
    echo "check-port-models-bad: $failures broken copies were not caught"
    exit 1
fi
echo "check-port-models-bad: the check failed on every broken copy, as expected"
