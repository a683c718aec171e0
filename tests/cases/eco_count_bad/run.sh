#!/bin/bash
# Bad-input case of the ECO instance count check
set -u
base_def=$1
folder=$2
case_dir=$(dirname "$0")
mkdir -p "$folder"

# Change the base and check the result against it
plant_and_check() {
    name=$1
    GOOD_DEF=$base_def BAD_DEF=$folder/$name.def ADDED=$2 RESIZED=$3 MOVED=$4 FILLERS=$5 \
        openroad -exit -no_splash -no_init "$case_dir/plant.tcl" > "$folder/plant_$name.log" 2>&1 \
        || { echo "check-eco-count-bad: could not plant the $name changes"; tail "$folder/plant_$name.log"; exit 1; }
    grep '^plant:' "$folder/plant_$name.log"
    ECO_BASE_DEF=$base_def ECO_DEF=$folder/$name.def openroad -exit -no_splash -no_init scripts/check_eco_count.tcl \
        > "$folder/$name.log" 2>&1
    status=$?
    grep -E '^check_eco_count: (logic cells |antenna diodes |filler cells |pass|FAIL)' "$folder/$name.log"
}

echo "check-eco-count-bad: 1500 changes are at the limit"
plant_and_check limit 500 400 400 200
if [ $status -ne 0 ] || ! grep -q '^check_eco_count: pass changed_instances: 1500 added' "$folder/limit.log"; then
    echo "check-eco-count-bad: the check failed 1500 changes (exit $status)"
    exit 1
fi

echo "check-eco-count-bad: 1501 changes are one over it"
plant_and_check over 500 400 401 200
if [ $status -eq 0 ] || ! grep -q '^check_eco_count: FAIL changed_instances: 1501 added' "$folder/over.log"; then
    echo "check-eco-count-bad: the check passed 1501 changes (exit $status)"
    exit 1
fi
echo "check-eco-count-bad: the check failed as expected (exit $status)"
