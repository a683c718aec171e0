#!/usr/bin/env bash
# Integration checks of vce
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name="$1"
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED in $((SECONDS - start)) s"
    fi
}

# Bench, mutants and the lock
step function signoff run signoff/vce.toml --only lock,design,bench,coverage,mutants --out build/ci/so_function

# The request synchronizer's proof under the specified clocks and resets, and its bad inputs
step request-sync-proof make request-sync-proof
step request-sync-proof-bad-input make request-sync-proof-bad

# The slave with each hclk register sampling the core's falling reset state on its own, and its bad inputs
step core-reset-split-proof make core-reset-split-proof
step core-reset-split-proof-bad-input make core-reset-split-proof-bad

# The ECO revision's configuration against the same locked limits
step eco-lock signoff run signoff/vce_eco.toml --only lock,design --out build/ci/so_eco_lock

# Synthesis and the flow through global placement
step flow make place

# Equivalence of the placed netlist with the RTL
step equivalence make equiv-place

# Constraints and taps on the placed design
step early signoff run signoff/vce.toml --early build/vce/place/vce.def --out build/ci/so_early

# Floorplan and scan targets, and the check's own bad input
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-bad

# Scan chains and unknowns on the placed netlist, and the checks' own bad inputs
step scan-shift make scan-shift
step scan-shift-bad-input make scan-shift-bad
step four-state make four-state
step four-state-bad-input make four-state-bad

# The 150 MHz grade: its bench at 6.667 ns, the flow through placement, equivalence and the early check
step grade-function signoff run signoff/vce_150.toml --only lock,design,bench --out build/ci/so_150_function
step grade-flow make GRADE=150 place
step grade-equivalence make GRADE=150 equiv-place
step grade-early signoff run signoff/vce_150.toml --early build/vce_150/place/vce.def --out build/ci/so_150_early
step grade-floorplan make GRADE=150 check-floorplan
step grade-lead make check-grade-lead
step grade-lead-bad-input make check-grade-lead-bad

# Revision B: the flow through placement with its spares, the early check and the floorplan check
step revision-b-flow make REVISION=B place
step revision-b-early signoff run signoff/vce_b.toml --early build/vce_b/place/vce.def --out build/ci/so_b_early
step revision-b-floorplan make REVISION=B check-floorplan

# The small-outline derivative: the flow through placement in its slot, the early check, the floorplan check
step derivative-flow make REVISION=S place
step derivative-early signoff run signoff/vce_s.toml --early build/vce_s/place/vce.def --out build/ci/so_s_early
step derivative-floorplan make REVISION=S check-floorplan

# Revision C: its clock-gated sources and their proof against the frozen RTL, its bench,
# coverage and mutants, the flow through placement, the early check and the floorplan check
step revision-c-sources make gating-sources
step revision-c-proof make REVISION=C gating-equiv
step revision-c-proof-bad-input make REVISION=C gating-equiv-bad
step revision-c-function signoff run signoff/vce_c.toml --only lock,design,bench,coverage,mutants --out build/ci/so_c_function
step revision-c-flow make REVISION=C place
step revision-c-early signoff run signoff/vce_c.toml --early build/vce_c/place/vce.def --out build/ci/so_c_early
step revision-c-floorplan make REVISION=C check-floorplan

# The wide-window derivative: its patched sources, its 64-tone bench, the flow through placement,
# equivalence of the placed netlist, the early check and the floorplan check
step window-sources make window-sources
step window-function signoff run signoff/vce_w.toml --only lock,design,bench --out build/ci/so_w_function
step window-flow make REVISION=W place
step window-equivalence make REVISION=W equiv-place
step window-early signoff run signoff/vce_w.toml --early build/vce_w/place/vce.def --out build/ci/so_w_early
step window-floorplan make REVISION=W check-floorplan
step window-floorplan-bad-input make REVISION=W check-floorplan-bad

# The metal-only change: its patched sources, bench, coverage and mutants, and the quarter turns
step change-sources make qmap-sources
step change-function signoff run signoff/vce_b_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/so_b_eco_function
step change-turns make qmap-turns
step change-turns-bad-input make qmap-turns-bad

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
