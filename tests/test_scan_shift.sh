#!/bin/sh
set -u
cd "$(dirname "$0")/.."
failures=0
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

lane=build/zdec_lane
top=build/zdec
for input in build/sim/cells.v $lane/zdec_lane.v $top/zdec.v $lane/scan_chains.tsv $top/scan_chains.tsv; do
    if [ ! -f "$input" ]; then
        echo "FAIL: $input is missing, run make route-lane route-top and the cell models first"
        exit 1
    fi
done
if [ -z "${SIMULATE_NETLIST:-}" ]; then
    echo "FAIL: SIMULATE_NETLIST is not set, run the test through make test-scan-shift"
    exit 1
fi

tables="--lane-table $lane/scan_chains.tsv --top-table $top/scan_chains.tsv"

# Shifts through the given top netlist and judges the result.
shift_through() {
    folder=$work/$1
    python3 scripts/scan_shift.py prepare $tables --work "$folder" --source build/sim/cells.v \
        --source tb/models/fakeram_256x64.v --source tb/models/fakeram7_256x32.v \
        --source $lane/zdec_lane.v --source "$2" > /dev/null &&
    $SIMULATE_NETLIST -f "$folder/files.f" --top scan_shift_tb --seed 1 > "$folder/simulation.log" 2>&1 &&
    python3 scripts/scan_shift.py check $tables --work "$folder" > "$folder/check.log" 2>&1
}

# Two scan inputs of the first lane in the netlist trade places in a swapped
# copy, and one of them is tied low in a broken one.
first=$(grep -n '\.scan_in({' $top/zdec.v | head -1 | cut -d: -f1)
sed -n "${first},$((first + 1))p" $top/zdec.v > "$work/pair.txt"
one=$(sed -n 1p "$work/pair.txt" | sed 's/.*{\([^,]*\),.*/\1/')
two=$(sed -n 2p "$work/pair.txt" | sed 's/^ *\([^,]*\),.*/\1/')
sed -e "${first}s/{$one,/{$two,/" -e "$((first + 1))s/^\( *\)$two,/\1$one,/" $top/zdec.v > "$work/swapped.v"
sed -e "${first}s/{$one,/{1'b0,/" $top/zdec.v > "$work/broken.v"
if cmp -s $top/zdec.v "$work/swapped.v" || cmp -s $top/zdec.v "$work/broken.v"; then
    echo "FAIL: the bad copies of the netlist could not be made"
    exit 1
fi

if ! shift_through good $top/zdec.v; then
    echo "FAIL: the final netlists were refused"
    tail -5 "$work/good/check.log" "$work/good/simulation.log"
    failures=$((failures + 1))
fi

if shift_through swapped "$work/swapped.v"; then
    echo "FAIL: two swapped chains passed"
    failures=$((failures + 1))
elif ! grep -q "carries the stream" "$work/swapped/check.log"; then
    echo "FAIL: the swapped chains failed for another reason"
    cat "$work/swapped/check.log"
    failures=$((failures + 1))
fi

if shift_through broken "$work/broken.v"; then
    echo "FAIL: a chain tied low passed"
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    echo "test_scan_shift: $failures failures"
    exit 1
fi
echo "test_scan_shift: pass"
