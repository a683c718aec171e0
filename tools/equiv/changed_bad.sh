#!/usr/bin/env bash
# Register comparison on a netlist with one more register changed
set -uo pipefail
cd "$(dirname "$0")/../.." || exit 1

usage() {
    echo "usage: tools/equiv/changed_bad.sh --base BASE.v --netlist NET.v --out DIR [--register NAME] [changed.py options]" >&2
    exit 1
}

base=""
netlist=""
out=""
register="u_regs.reports[0]"
expected=()
while [ $# -gt 0 ]; do
    case "$1" in
        --base) base="$2"; shift 2 ;;
        --netlist) netlist="$2"; shift 2 ;;
        --out) out="$2"; shift 2 ;;
        --register) register="$2"; shift 2 ;;
        --changed|--new) expected+=("$1" "$2"); shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$base" ] && [ -n "$netlist" ] && [ -n "$out" ] || usage

# Feed the register's output back to its data pin, so that it holds its value
mkdir -p "$out" || exit 1
broken=$out/broken.v
python3 - "$netlist" "$broken" "$register" <<'EOF' || exit 1
import re
import sys

source, target, register = sys.argv[1:]
text = open(source).read()
instance = re.compile(r"(\\" + re.escape(register) + r"\$_\w+_\s*\((.*?)\);)", re.DOTALL)
match = instance.search(text)
if not match:
    sys.exit(f"changed-bad: no register {register} in {source}")
body = match.group(2)
output = re.search(r"\.Q\(([^()]*)\)", body).group(1)
broken = re.sub(r"\.D\([^()]*\)", f".D({output})", body, count=1)
text = text[:match.start(2)] + broken + text[match.end(2):]
open(target, "w").write(text)
print(f"changed-bad: {register} now holds its value in {target}")
EOF

# Expect the comparison to name the register, not to stop for another reason
status=0
tools/equiv/changed.py --base "$base" --netlist "$broken" --out "$out/job" "${expected[@]}" | tee "$out/changed.log" || status=$?
if [ "$status" -eq 1 ] && grep -qF "changed: $register differs, not expected" "$out/changed.log"; then
    echo "changed-bad: PASS, the comparison named $register"
    exit 0
fi
echo "changed-bad: FAIL, the comparison ended with $status and did not name $register"
exit 1
