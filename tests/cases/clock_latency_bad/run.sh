#!/bin/bash
# Bad-input case of the clock insertion delay check
set -u
def=$1
spef=$2
sdc=$3
folder=$4
mkdir -p "$folder"

# Lower the limit below the slow corner's clk_core insertion delay but above hclk's
echo "check-clock-latency-bad: checking the slow corner against a limit of 1.5 ns"
CLOCK_LATENCY_LIMIT=1.5 LATENCY_CORNER=slow LATENCY_DEF=$def LATENCY_SPEF=$spef LATENCY_SDC="$sdc" \
    openroad -exit -no_splash -no_init scripts/clock_latency.tcl > "$folder/check.log" 2>&1
status=$?
grep '^clock_latency:' "$folder/check.log"
if [ $status -eq 0 ]; then
    echo "check-clock-latency-bad: the check passed a limit that the tree misses"
    exit 1
fi
if ! grep -q '^clock_latency: FAIL slow clk_core insertion:' "$folder/check.log" \
    || ! grep -q '^clock_latency: pass slow hclk insertion:' "$folder/check.log"; then
    echo "check-clock-latency-bad: expected clk_core alone to miss the limit"
    exit 1
fi
echo "check-clock-latency-bad: the check failed as expected (exit $status)"
