#!/usr/bin/env bash
# Clock gating proof on a netlist with one gate held open
set -uo pipefail
cd "$(dirname "$0")/../.." || exit 1

usage() {
    echo "usage: tools/equiv/gating_equiv_bad.sh --netlist NET.v --stages DIR --gate INSTANCE --out DIR" >&2
    exit 1
}

netlist=""
stages=""
gate=""
out=""
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist="$2"; shift 2 ;;
        --stages) stages="$2"; shift 2 ;;
        --gate) gate="$2"; shift 2 ;;
        --out) out="$2"; shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$netlist" ] && [ -n "$stages" ] && [ -n "$gate" ] && [ -n "$out" ] || usage
if [ ! -f "$netlist" ]; then
    echo "gating-equiv-bad: FAIL, $netlist is missing"
    exit 1
fi

# Tie the GATE pin of the named clock gate high in a copy of the netlist
mkdir -p "$out" || exit 1
broken=$out/broken.v
awk -v name="\\\\$gate" '
    $1 == "sg13g2_slgcp_1" && $2 == name { inside = 1 }
    inside && /\.GATE\(/ { sub(/\.GATE\([^)]*\)/, ".GATE(1'"'"'b1)"); tied++ }
    inside && /\);/ { inside = 0 }
    { print }
    END { exit tied == 1 ? 0 : 1 }
' "$netlist" > "$broken"
if [ $? -ne 0 ] || cmp -s "$netlist" "$broken"; then
    echo "gating-equiv-bad: FAIL, $netlist has no clock gate $gate to tie"
    exit 1
fi
echo "gating-equiv-bad: tied GATE of $gate high in a copy of $netlist"

# Expect the proof to find the difference, not to stop for another reason
status=0
tools/equiv/gating_equiv.sh --netlist "$broken" --stages "$stages" --out "$out/job" --budget 1800 || status=$?
if [ "$status" -eq 1 ] && grep -q 'NOT-EQUIVALENT' "$out/job/eqcheck.out"; then
    echo "gating-equiv-bad: PASS, the netlist with the open gate was found not equivalent"
    exit 0
fi
echo "gating-equiv-bad: FAIL, the proof ended with $status instead of finding the difference"
exit 1
