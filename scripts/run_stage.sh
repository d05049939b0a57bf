#!/bin/sh
set -eu

stamp=$1
shift
inputs=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
if [ "$#" -eq 0 ]; then
    echo "run_stage: no command for $stamp" >&2
    exit 2
fi
shift

for input in $inputs; do
    if [ ! -f "$input" ]; then
        echo "run_stage: $stamp needs $input, which does not exist" >&2
        exit 1
    fi
done

hash=$( { printf '%s\n' "$*"; for input in $inputs; do printf '%s ' "$input"; sha256sum < "$input"; done; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp.hash" ] && [ "$(cat "$stamp.hash")" = "$hash" ]; then
    echo "run_stage: $stamp is up to date"
    exit 0
fi

mkdir -p "$(dirname "$stamp")/logs"
log="$(dirname "$stamp")/logs/$(basename "$stamp").log"
rm -f "$stamp.hash"
echo "run_stage: $stamp"
if "$@" > "$log" 2>&1; then
    echo "$hash" > "$stamp.hash"
else
    status=$?
    tail -n 30 "$log" >&2
    echo "run_stage: $stamp failed, see $log" >&2
    exit $status
fi
