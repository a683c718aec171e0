#!/bin/bash
# Bad-input case of the TopMetal2 spacing check
set -u
good_gds=$1
folder=$2
case_dir=$(dirname "$0")
mkdir -p "$folder"

echo "check-tm2-bad: planting straps in a copy of $good_gds"
python3 "$case_dir/plant.py" "$good_gds" "$folder/bad.gds" || exit 1

echo "check-tm2-bad: running the check on the faulty layout"
python3 scripts/check_tm2.py "$folder/bad.gds" > "$folder/check.log" 2>&1
status=$?
cat "$folder/check.log"
if [ $status -eq 0 ]; then
    echo "check-tm2-bad: the check passed a faulty layout"
    exit 1
fi

# Expect exactly the one planted fault, between x = 110 and 113 um
count=$(grep -c '^check_tm2: FAIL TM2.bR' "$folder/check.log")
if [ "$count" -ne 1 ] || ! grep -q '^check_tm2: FAIL TM2.bR gap of 3.00 um at (110.00, ' "$folder/check.log"; then
    echo "check-tm2-bad: expected one gap of 3.00 um at x = 110 um, found $count"
    exit 1
fi
echo "check-tm2-bad: the check failed as expected (exit $status)"
