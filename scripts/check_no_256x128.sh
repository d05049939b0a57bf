#!/bin/sh
set -eu

if [ "$#" -eq 0 ]; then
    echo "check_no_256x128: no netlist given" >&2
    exit 2
fi

status=0
for netlist in "$@"; do
    if [ ! -s "$netlist" ]; then
        echo "check_no_256x128: $netlist is missing or empty" >&2
        status=1
        continue
    fi
    if grep -n 'fakeram_256x128' "$netlist" >&2; then
        echo "check_no_256x128: $netlist names fakeram_256x128" >&2
        status=1
    else
        echo "check_no_256x128: $netlist is clear"
    fi
done
exit $status
