#!/bin/bash
# Read-back check of the hand-off views
set -u
views=$1
work=$2
mkdir -p "$work"

# Run one reader on the views and show its findings
run() {
    local label=$1
    shift
    echo "check_handoff: reading the $label views of $views"
    HANDOFF_DIR=$views CHECK_OUT=$work "$@" > "$work/check_$label.log" 2>&1
    local status=$?
    grep '^check_handoff:' "$work/check_$label.log"
    if [ $status -ne 0 ]; then
        echo "check_handoff: FAIL $label: the reader stopped with exit $status, see $work/check_$label.log"
        grep -m3 -i 'error' "$work/check_$label.log"
        return 1
    fi
}

# Check the abstract and the netlist first, since they list the ports for the models
run layout openroad -exit -no_splash -no_init scripts/check_handoff_layout.tcl || exit 1
run timing sta -no_splash -exit scripts/check_handoff_timing.tcl || exit 1
echo "check_handoff: all views passed"
