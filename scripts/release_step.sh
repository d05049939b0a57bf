#!/usr/bin/env bash
set -u -o pipefail

dir=$1
name=$2
shift 2
start=$(date +%s)
echo "release: $name started at $(date -u +%T)"

"$@" 2>&1 | tee "$dir/logs/$name.log"
status=$?

seconds=$(( $(date +%s) - start ))
if [ "$status" -eq 0 ]; then
    result=passed
else
    result="FAILED (exit $status, logs/$name.log)"
fi
printf '%-22s %-21s %8d  %s\n' "$name" "$(date -u -d "@$start" +%FT%TZ)" "$seconds" "$result" >> "$dir/release.log"
echo "release: $name $result after $seconds s"
exit "$status"
