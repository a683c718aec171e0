#!/bin/bash
# Bad-input case of the clock insertion delay check
set -u
def=$1
spef_stem=$2
sdc=$3
folder=$4
mkdir -p "$folder"

# Run the slow corner and list the items that failed
run_slow() {
    CLOCK_LATENCY_LIMIT=$1 LATENCY_CORNER=slow LATENCY_DEF=$def LATENCY_SPEF=$2 LATENCY_SDC="$sdc" \
        openroad -exit -no_splash -no_init scripts/clock_latency.tcl > "$3" 2>&1
    status=$?
    grep -E '^clock_latency: (slow corner|pass|FAIL)' "$3"
    failed=$(sed -n 's/^clock_latency: FAIL \([^:]*\):.*/\1/p' "$3" | sort | tr '\n' ',')
}

# Lower the limit below the slow corner's clk_core insertion delay but above hclk's
echo "check-clock-latency-bad: checking the slow corner against a limit of 1.5 ns"
run_slow 1.5 "${spef_stem}_slow.spef" "$folder/limit.log"
if [ $status -eq 0 ] || [ "$failed" != "slow clk_core insertion," ]; then
    echo "check-clock-latency-bad: expected clk_core alone to miss the limit, got '${failed}' (exit $status)"
    exit 1
fi
echo "check-clock-latency-bad: the check failed the lowered limit as expected (exit $status)"

# Give the slow corner the nominal wires
echo "check-clock-latency-bad: checking the slow corner on the nominal SPEF"
run_slow 2.7 "${spef_stem}_typical.spef" "$folder/nominal.log"
if [ $status -eq 0 ] || [ "$failed" != "slow parasitics," ]; then
    echo "check-clock-latency-bad: expected the parasitics alone to fail, got '${failed}' (exit $status)"
    exit 1
fi
echo "check-clock-latency-bad: the check failed the nominal SPEF at the slow corner as expected (exit $status)"
