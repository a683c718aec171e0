#!/bin/bash
# Bad-input case of the ECO freeze check
set -u
base_def=$1
folder=$2
case_dir=$(dirname "$0")
expected="clock_buffers flip_flops "
mkdir -p "$folder"

# Run the check on one layout and list the items that failed
run_check() {
    ECO_BASE_DEF=$base_def ECO_DEF=$1 openroad -exit -no_splash -no_init scripts/check_eco_freeze.tcl > "$2" 2>&1
    status=$?
    failed=$(sed -n 's/^check_eco_freeze: FAIL \([^:]*\):.*/\1/p' "$2" | sort | tr '\n' ' ')
}

echo "check-eco-freeze-bad: checking $base_def against itself"
run_check "$base_def" "$folder/good.log"
if [ $status -ne 0 ] || [ -n "$failed" ]; then
    grep '^check_eco_freeze:' "$folder/good.log"
    echo "check-eco-freeze-bad: the check failed the unchanged layout (exit $status)"
    exit 1
fi
tail -n 1 "$folder/good.log"

echo "check-eco-freeze-bad: moving a flip-flop and resizing a clock buffer"
GOOD_DEF=$base_def BAD_DEF=$folder/bad.def openroad -exit -no_splash -no_init "$case_dir/plant.tcl" \
    > "$folder/plant.log" 2>&1 || { echo "check-eco-freeze-bad: could not plant the faults"; tail "$folder/plant.log"; exit 1; }
grep '^plant:' "$folder/plant.log"

echo "check-eco-freeze-bad: checking the faulty layout"
run_check "$folder/bad.def" "$folder/bad.log"
grep '^check_eco_freeze: FAIL' "$folder/bad.log"
if [ $status -eq 0 ] || [ "$failed" != "$expected" ]; then
    echo "check-eco-freeze-bad: expected ${expected}alone to fail, got '${failed}' (exit $status)"
    exit 1
fi
echo "check-eco-freeze-bad: the check failed as expected (exit $status)"
