#!/bin/sh
set -u
cd "$(dirname "$0")/.."
failures=0
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

lane=build/zdec_lane
top=build/zdec
for input in build/sim/cells.v $lane/zdec_lane.v $top/zdec.v; do
    if [ ! -f "$input" ]; then
        echo "FAIL: $input is missing, run make route-lane route-top and the cell models first"
        exit 1
    fi
done
if [ -z "${SIMULATE_NETLIST:-}" ]; then
    echo "FAIL: SIMULATE_NETLIST is not set, run the test through make test-reset-xcheck"
    exit 1
fi

# Runs the reset simulation on the given top netlist.
reset_with() {
    printf '%s\n' build/sim/cells.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v \
        $lane/zdec_lane.v "$2" scripts/sim/reset_xcheck_tb.sv > "$work/$1.f"
    $SIMULATE_NETLIST -f "$work/$1.f" --top reset_xcheck_tb --seed 1 > "$work/$1.log" 2>&1
}

# In the bad copy the cell that drives apb_pready drives another net, so the
# port floats.
sed 's/\.Y(apb_pready));/.Y(apb_pready_cut));/' $top/zdec.v > "$work/floating.v"
if cmp -s $top/zdec.v "$work/floating.v"; then
    echo "FAIL: the bad copy of the netlist could not be made"
    exit 1
fi

if ! reset_with good $top/zdec.v; then
    echo "FAIL: the final netlists were refused"
    tail -5 "$work/good.log"
    failures=$((failures + 1))
fi

if reset_with floating "$work/floating.v"; then
    echo "FAIL: a floating apb_pready passed"
    failures=$((failures + 1))
elif ! grep -q "apb_pready=z" "$work/floating.log"; then
    echo "FAIL: the floating apb_pready failed for another reason"
    tail -5 "$work/floating.log"
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    echo "test_reset_xcheck: $failures failures"
    exit 1
fi
echo "test_reset_xcheck: pass"
