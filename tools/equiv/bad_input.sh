#!/usr/bin/env bash
# Equivalence job on a broken netlist
set -uo pipefail
cd "$(dirname "$0")/../.." || exit 1

if [ $# -ne 3 ]; then
    echo "usage: tools/equiv/bad_input.sh NET.v STAGES OUT" >&2
    exit 1
fi
netlist=$1
stages=$2
out=$3

# Turn the first two-input AND of the netlist into an OR
mkdir -p "$out" || exit 1
broken=$out/broken.v
sed '0,/sg13g2_and2_1 /s//sg13g2_or2_1 /' "$netlist" > "$broken" || exit 1
if cmp -s "$netlist" "$broken"; then
    echo "equiv-bad: FAIL, $netlist has no sg13g2_and2_1 to break"
    exit 1
fi
echo "equiv-bad: changed one sg13g2_and2_1 of $netlist into sg13g2_or2_1"

# Expect the job to find the difference, not to stop for another reason
status=0
tools/equiv/equiv.sh --netlist "$broken" --stages "$stages" --out "$out/job" --budget 1800 || status=$?
if [ "$status" -eq 1 ] && grep -q 'NOT-EQUIVALENT' "$out/job/eqcheck.out"; then
    echo "equiv-bad: PASS, the broken netlist was found not equivalent"
    exit 0
fi
echo "equiv-bad: FAIL, the job ended with $status instead of finding the difference"
exit 1
