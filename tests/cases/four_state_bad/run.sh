#!/usr/bin/env bash
# Bad-input case of the four-state check
set -u
cd "$(dirname "$0")/../../.." || exit 1

if [ $# -ne 2 ]; then
    echo "usage: tests/cases/four_state_bad/run.sh NET.v OUT" >&2
    exit 1
fi
netlist=$1
folder=$2
mkdir -p "$folder" || exit 1

# Leave the ingress open flag without a reset, so that err_ready stays unknown
echo "four-state-bad: planting a reset fault in a copy of $netlist"
python3 tests/cases/four_state_bad/tie_reset.py "$netlist" "$folder/broken.v" --register u_ingress.open || {
    echo "four-state-bad: FAIL, could not plant the fault"
    exit 1
}

# Run the check and expect it to fail for the planted reason
tools/sim/four_state.sh --netlist "$folder/broken.v" --out "$folder/check" > "$folder/check.log" 2>&1
status=$?
grep -E 'unknown in|FAIL' "$folder/check.log"
if [ "$status" -eq 0 ]; then
    echo "four-state-bad: FAIL, the check passed a netlist with an unreset control flop"
    exit 1
fi
if ! grep -q '^four-state: err_ready unknown in [0-9]* samples' "$folder/check.log"; then
    echo "four-state-bad: FAIL, the check failed without naming err_ready"
    exit 1
fi
echo "four-state-bad: PASS, the check failed on the unreset flop (exit $status)"
