#!/bin/sh
set -u
cd "$(dirname "$0")/.."
failures=0

if ! scripts/check_no_256x128.sh tests/cases/flow_netlist_clear.v; then
    echo "FAIL: a clear netlist was refused"
    failures=$((failures + 1))
fi

if scripts/check_no_256x128.sh tests/cases/flow_netlist_256x128.v 2>/dev/null; then
    echo "FAIL: a netlist with fakeram_256x128 passed"
    failures=$((failures + 1))
fi

if scripts/check_no_256x128.sh tests/cases/does_not_exist.v 2>/dev/null; then
    echo "FAIL: a missing netlist passed"
    failures=$((failures + 1))
fi

# The platform that the flow reads must not hold the shape either.
if [ -d build/platform ]; then
    if find build/platform -name '*256x128*' | grep -q . || grep -rl fakeram_256x128 build/platform/*.list >/dev/null 2>&1; then
        echo "FAIL: build/platform holds a fakeram_256x128 view"
        failures=$((failures + 1))
    fi
fi

if [ "$failures" -ne 0 ]; then
    echo "test_no_256x128: $failures failures"
    exit 1
fi
echo "test_no_256x128: pass"
