#!/bin/bash
# Bad-input case of the net separation check
set -u
gds=$1
def_file=$2
folder=$3
shift 3
case_dir=$(dirname "$0")
mkdir -p "$folder"

echo "net-separation-bad: bridging $1 and $2 in a copy of $gds"
python3 "$case_dir/plant.py" "$gds" "$def_file" "$folder/bad.gds" "$1" "$2" || exit 1

echo "net-separation-bad: running the check on the faulty layout"
python3 scripts/check_net_separation.py "$folder/bad.gds" "$def_file" "$@" > "$folder/check.log" 2>&1
status=$?
cat "$folder/check.log"
if [ $status -eq 0 ] || ! grep -q "^net-separation: FAIL, $1 and $2 share Metal2" "$folder/check.log"; then
    echo "net-separation-bad: the check did not find the planted bar"
    exit 1
fi
echo "net-separation-bad: the check failed as expected (exit $status)"
