#!/usr/bin/env bash
# Equivalence of a clock-gated netlist with the frozen RTL
set -uo pipefail
cd "$(dirname "$0")/../.." || exit 5

# Exit codes are the checker's (0 equivalent, 1 not, 2 no answer, 3 and 4 refused), or 5 when it could not run
usage() {
    echo "usage: tools/equiv/gating_equiv.sh --netlist NET.v --stages DIR --out DIR [--budget SECONDS]" >&2
    exit 5
}

netlist=""
stages=""
out=""
budget=3600
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist="$2"; shift 2 ;;
        --stages) stages="$2"; shift 2 ;;
        --out) out="$2"; shift 2 ;;
        --budget) budget="$2"; shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$netlist" ] && [ -n "$stages" ] && [ -n "$out" ] || usage
for input in "$netlist" "$stages/hints.lec" tools/equiv/gating_job.yaml; do
    if [ ! -f "$input" ]; then
        echo "gating-equiv: FAIL, $input is missing" >&2
        exit 5
    fi
done

# Kit views
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Take the frozen RTL from design.json, never a patched copy
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || exit 5
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ "${#sources[@]}" -eq 0 ]; then
    echo "gating-equiv: FAIL, no RTL files in design.json" >&2
    exit 5
fi
parameters=()
if [ -n "${LANES:-}" ]; then
    parameters=(-G "LANES=$LANES")
fi

# Prepare a real folder with the inputs one level below it
# The checker refuses paths through links and inputs in its own folder, and build/ is a link.
mkdir -p "$out" || exit 5
work=$(cd "$out" && pwd -P) || exit 5
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in" || exit 5
cp -r "$stages" "$work/in/stages" || exit 5
cp "$netlist" "$work/in/net.v" || exit 5
gates=$(grep -c '^\s*sg13g2_slgcp_1 ' "$netlist")
echo "gating-equiv: $netlist holds $gates clock gates"

# Write the reference of the frozen RTL
echo "gating-equiv: writing the reference of $top from ${#sources[@]} frozen RTL files"
gatesyn ref --top "$top" "${parameters[@]}" --lib "$cells" --lib "$sram" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 || {
    tail -n 20 "$work/ref.log" >&2
    echo "gating-equiv: FAIL, the reference could not be written" >&2
    exit 5
}
if grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/in/ref.findings"; then
    echo "gating-equiv: the findings above hold unknown values; the job keeps golden_x free, so they must match exactly"
fi

# Fill in the job
# Each library clock gate stands for the enable of the registers behind it. scan_en is held at 0,
# since every gate opens in scan shift while the frozen RTL's enables do not. The gates of
# registers with a reset are also open while the core reset is asserted, so the job takes a clock
# edge at which the reset ends as one at which it still holds (race: hold). The core reset is
# released by its synchronizer on a clk_core edge, and its recovery and removal are timed.
sed -e "s|@TOP@|$top|" -e "s|@CELLS@|$cells|" -e "s|@SRAM@|$sram|" -e "s|@BUDGET@|$budget|" \
    tools/equiv/gating_job.yaml > "$work/job.yaml" || exit 5

# Prove it
echo "gating-equiv: proving $netlist against the frozen RTL in $work"
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
grep -E 'Verdict|error|refused' "$work/eqcheck.out" || tail -n 20 "$work/eqcheck.out"
if [ "$status" -ne 0 ]; then
    echo "gating-equiv: FAIL, exit $status (1 not equivalent, 2 no answer, 3 to 5 refused or not run)"
    exit "$status"
fi
echo "gating-equiv: PASS, $netlist is equivalent to the frozen RTL"
