#!/bin/bash
# Bad-input case of the grade pin check
set -u
base_def=$1
grade_def=$2
folder=$3
case_dir=$(dirname "$0")
mkdir -p "$folder"

# Run the check on one layout and list the items that failed
run_check() {
    BASE_DEF=$base_def GRADE_DEF=$1 openroad -exit -no_splash -no_init scripts/check_grade_pins.tcl > "$2" 2>&1
    status=$?
    failed=$(sed -n 's/^check_grade_pins: FAIL \([^:]*\):.*/\1/p' "$2" | sort | tr '\n' ' ')
}

echo "check-grade-pins-bad: moving err_valid of $grade_def by one slot"
GOOD_DEF=$grade_def BAD_DEF=$folder/moved.def PIN=err_valid openroad -exit -no_splash -no_init \
    "$case_dir/move_pin.tcl" > "$folder/move_pin.log" 2>&1 \
    || { echo "check-grade-pins-bad: could not move the pin"; tail "$folder/move_pin.log"; exit 1; }
grep '^move_pin:' "$folder/move_pin.log"

run_check "$folder/moved.def" "$folder/moved.log"
grep '^check_grade_pins: FAIL' "$folder/moved.log"
if [ $status -eq 0 ] || [ "$failed" != "pin_places " ]; then
    echo "check-grade-pins-bad: expected pin_places alone to fail, got '${failed}' (exit $status)"
    exit 1
fi
echo "check-grade-pins-bad: pin_places failed as expected (exit $status)"
