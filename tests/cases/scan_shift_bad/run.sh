#!/usr/bin/env bash
# Bad-input case of the scan shift check
set -u
cd "$(dirname "$0")/../../.." || exit 1

if [ $# -ne 3 ]; then
    echo "usage: tests/cases/scan_shift_bad/run.sh NET.v CHAIN_REPORT OUT" >&2
    exit 1
fi
netlist=$1
report=$2
folder=$3
case_dir=tests/cases/scan_shift_bad
mkdir -p "$folder" || exit 1

# Each fault and the failure that the check must report for it, as an extended regular expression
faults=(
    "cut|chain 2 \\(clk_core\\) FAIL, scan_out\\[2\\] never returns"
    "swap|chain 4 \\(clk_core\\) FAIL, scan_out\\[4\\] never returns"
    "skip|chain 6 \\(clk_core\\) FAIL, ([0-9]+) flops measured against ([0-9]+)"
)
missed=0
for entry in "${faults[@]}"; do
    fault=${entry%%|*}
    expected=${entry#*|}
    echo "scan-shift-bad: planting fault '$fault' in a copy of $netlist"
    if ! python3 "$case_dir/break_chain.py" "$netlist" "$folder/$fault.v" --fault "$fault"; then
        echo "scan-shift-bad: could not plant fault '$fault'"
        missed=1
        continue
    fi

    # Run the check and expect it to fail for the planted reason
    tools/sim/scan_shift.sh --netlist "$folder/$fault.v" --out "$folder/$fault" --chain-report "$report" \
        > "$folder/$fault.log" 2>&1
    status=$?
    grep -E 'FAIL' "$folder/$fault.log"
    if [ "$status" -eq 0 ]; then
        echo "scan-shift-bad: the check passed fault '$fault'"
        missed=1
    elif ! grep -qE "scan-shift: $expected" "$folder/$fault.log"; then
        echo "scan-shift-bad: the check failed on fault '$fault' without reporting: $expected"
        missed=1
    else
        echo "scan-shift-bad: fault '$fault' found (exit $status)"
    fi
done

if [ "$missed" -ne 0 ]; then
    echo "scan-shift-bad: FAIL"
    exit 1
fi
echo "scan-shift-bad: PASS, the check failed on every planted fault"
