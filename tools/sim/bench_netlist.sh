#!/usr/bin/env bash
# Testbench runs on a netlist
set -uo pipefail
cd "$(dirname "$0")/../.." || exit 1

usage() {
    echo "usage: tools/sim/bench_netlist.sh --netlist NET.v --out DIR [--design JSON] [--skip RUN]... [--only RUN]..." >&2
    echo "       RUN is a plusargs entry of the design file's bench, such as '+test=ahb'" >&2
    exit 1
}

netlist=""
out=""
design=design.json
skip=()
only=()
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist="$2"; shift 2 ;;
        --out) out="$2"; shift 2 ;;
        --design) design="$2"; shift 2 ;;
        --skip) skip+=("$2"); shift 2 ;;
        --only) only+=("$2"); shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$netlist" ] && [ -n "$out" ] || usage
for file in "$netlist" "$design"; do
    if [ ! -f "$file" ]; then
        echo "bench-netlist: FAIL, $file is missing"
        exit 1
    fi
done
start=$SECONDS
mkdir -p "$out" || exit 1
rm -f "$out"/*.log "$out"/*.messages
echo "bench-netlist: netlist $netlist"

# Take the bench's files, runs and clock period from the design file
settings=$(python3 - "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(bench["top"])
print(design["clocks"][0]["period_ns"])
print(" ".join(bench["files"]))
for run in bench["plusargs"]:
    print(run)
EOF
) || { echo "bench-netlist: FAIL, $design has no readable bench"; exit 1; }
top=$(sed -n 1p <<< "$settings")
period=$(sed -n 2p <<< "$settings")
read -r -a files <<< "$(sed -n 3p <<< "$settings")"
mapfile -t runs < <(sed -n '4,$p' <<< "$settings")

# Choose the runs
chosen=()
for run in "${runs[@]}"; do
    take=1
    for name in "${skip[@]}"; do
        [ "$run" = "$name" ] && take=0
    done
    if [ ${#only[@]} -gt 0 ]; then
        take=0
        for name in "${only[@]}"; do
            [ "$run" = "$name" ] && take=1
        done
    fi
    [ "$take" -eq 1 ] && chosen+=("$run")
done
for name in "${skip[@]}" "${only[@]}"; do
    found=0
    for run in "${runs[@]}"; do
        [ "$run" = "$name" ] && found=1
    done
    if [ "$found" -eq 0 ]; then
        echo "bench-netlist: FAIL, $design has no run '$name'"
        exit 1
    fi
done
if [ ${#chosen[@]} -eq 0 ]; then
    echo "bench-netlist: FAIL, no run left to simulate"
    exit 1
fi
echo "bench-netlist: ${#chosen[@]} runs at a clock period of $period ns: ${chosen[*]}"

# Run each from the project's root, from X, on one compiled image kept in the cache
tools/sim/models.sh "$out/models" || { echo "bench-netlist: FAIL, no cell models"; exit 1; }
failed=()
for run in "${chosen[@]}"; do
    read -r -a plusargs <<< "$run"
    name=$(tr -d '+' <<< "$run" | tr ' ' ',')
    log="$out/$name.log"
    run_start=$SECONDS

    # Keep the simulator's own messages apart, so that the bench's verdict stays its last line
    timeout 1800 poppy sim --threads 4 --build-threads 4 -nospecify --timescale 1ns/1ps --cache "$out/cache" \
        -f "$out/models/models.f" "${files[@]}" "$netlist" --top "$top" "${plusargs[@]}" +period_ns="$period" \
        > "$log" 2> "$out/$name.messages"
    status=$?
    last=$(grep -v '^\s*$' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        echo "bench-netlist: $name PASS in $((SECONDS - run_start)) s"
    else
        echo "bench-netlist: $name FAIL in $((SECONDS - run_start)) s (simulator exit $status, log $log)"
        grep -m 3 'BENCH FAIL' "$log"
        grep -m 3 -i 'error' "$out/$name.messages"
        failed+=("$name")
    fi
done

elapsed=$((SECONDS - start))
if [ ${#failed[@]} -eq 0 ]; then
    echo "bench-netlist: PASS, ${#chosen[@]} runs in $elapsed s"
    exit 0
fi
echo "bench-netlist: FAIL, ${#failed[@]} of ${#chosen[@]} runs failed in $elapsed s: ${failed[*]}"
exit 1
