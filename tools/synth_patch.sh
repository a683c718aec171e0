#!/usr/bin/env bash
# Synthesis of a metal-only patch onto the spare kinds
set -euo pipefail

usage="synth_patch.sh --lib LIB --kinds 'CELL ..' --in patch.v --out mapped.v"
while [ $# -gt 0 ]; do
    case "$1" in
        --lib) lib="$2"; shift 2 ;;
        --kinds) kinds="$2"; shift 2 ;;
        --in) input="$2"; shift 2 ;;
        --out) output="$2"; shift 2 ;;
        *) echo "$usage"; exit 2 ;;
    esac
done
[ -n "${lib:-}" ] && [ -n "${kinds:-}" ] && [ -n "${input:-}" ] && [ -n "${output:-}" ] || { echo "$usage"; exit 2; }

# Bar every cell but the spare kinds
dont_use=()
for cell in $(grep -oE '^\s*cell\s*\(\s*"?[A-Za-z0-9_]+' "$lib" | sed -E 's/.*\(\s*"?//'); do
    if ! grep -qw "$cell" <<< "$kinds"; then
        dont_use+=(--dont-use "$cell")
    fi
done
echo "patch synthesis: ${#dont_use[@]} cell options barring all but: $kinds"

gatesyn --top eco_patch --lib "$lib" "${dont_use[@]}" --threads 1 -o "$output" "$input"
echo "patch synthesis: wrote $output"
