#!/bin/bash
# Bad-input case of the ECO pin check
set -u
base_def=$1
folder=$2
case_dir=$(dirname "$0")
mkdir -p "$folder"

# Run the check on one layout and list the items that failed
run_check() {
    PORT_LIST=${PORT_LIST:-flow/neighbors/precoder.txt} ECO_BASE_DEF=$base_def ECO_DEF=$1 openroad -exit -no_splash -no_init scripts/check_eco_pins.tcl > "$2" 2>&1
    status=$?
    failed=$(sed -n 's/^check_eco_pins: FAIL \([^:]*\):.*/\1/p' "$2" | sort | tr '\n' ' ')
}

echo "check-eco-pins-bad: moving the estimate bus of $base_def to the east end"
BASE_DEF=$base_def STANDIN_DEF=$folder/good.def openroad -exit -no_splash -no_init "$case_dir/move_bus.tcl" \
    > "$folder/move_bus.log" 2>&1 || { echo "check-eco-pins-bad: could not move the bus"; tail "$folder/move_bus.log"; exit 1; }
grep '^move_bus:' "$folder/move_bus.log"

echo "check-eco-pins-bad: checking the good layout"
run_check "$folder/good.def" "$folder/good.log"
if [ $status -ne 0 ] || [ -n "$failed" ]; then
    grep '^check_eco_pins:' "$folder/good.log"
    echo "check-eco-pins-bad: the check failed the good layout (exit $status)"
    exit 1
fi
tail -n 1 "$folder/good.log"

# Plant each fault alone and expect exactly its item to fail
result=0
while read -r fault expected; do
    GOOD_DEF=$folder/good.def BAD_DEF=$folder/$fault.def FAULT=$fault openroad -exit -no_splash -no_init \
        "$case_dir/plant.tcl" > "$folder/plant_$fault.log" 2>&1 \
        || { echo "check-eco-pins-bad: could not plant $fault"; tail "$folder/plant_$fault.log"; exit 1; }
    grep '^plant:' "$folder/plant_$fault.log"
    run_check "$folder/$fault.def" "$folder/$fault.log"
    grep '^check_eco_pins: FAIL' "$folder/$fault.log"
    if [ $status -eq 0 ] || [ "$failed" != "$expected " ]; then
        echo "check-eco-pins-bad: $fault: expected $expected alone to fail, got '${failed}' (exit $status)"
        result=1
    else
        echo "check-eco-pins-bad: $fault: failed $expected as expected (exit $status)"
    fi
done < "$case_dir/expected.txt"

# Edit the port list and expect both order items to fail on the good layout
awk 'NR == 1 {first = $0; next} NR == 2 {print; print first; next} {print}' flow/neighbors/precoder.txt \
    > "$folder/edited_precoder.txt"
PORT_LIST=$folder/edited_precoder.txt run_check "$folder/good.def" "$folder/edited_list.log"
grep '^check_eco_pins: FAIL' "$folder/edited_list.log"
if [ $status -eq 0 ] || [ "$failed" != "base_order bus_order " ]; then
    echo "check-eco-pins-bad: edited_list: expected base_order and bus_order to fail, got '${failed}' (exit $status)"
    result=1
else
    echo "check-eco-pins-bad: edited_list: failed base_order and bus_order as expected (exit $status)"
fi
exit $result
