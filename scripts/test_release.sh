#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
work=build/tests/release
rm -rf "$work"
mkdir -p "$work"
failures=0

expect_pass() {
    local what=$1
    shift
    if ! "$@" > "$work/last.log" 2>&1; then
        cat "$work/last.log"
        echo "FAIL: $what was refused"
        failures=$((failures + 1))
    fi
}

expect_fault() {
    local what=$1 message=$2
    shift 2
    if "$@" > "$work/last.log" 2>&1; then
        echo "FAIL: $what passed"
        failures=$((failures + 1))
    elif ! grep -qF "$message" "$work/last.log"; then
        cat "$work/last.log"
        echo "FAIL: $what failed without '$message'"
        failures=$((failures + 1))
    else
        echo "ok: $what fails with '$message'"
    fi
}

# SIGN-OFF REPORTS
# $1 file, $2 name, $3 verdict, $4 status of the goals check, $5 JSON list of checks not run
report() {
    cat > "$work/$1" <<JSON
{"name": "$2", "verdict": "$3", "not_run": $5,
 "checks": {"lock": {"status": "pass", "items": []},
            "goals": {"status": "$4", "items": [{"name": "core_area_um2", "status": "fail"}]}}}
JSON
}
report lane_pass.json zdec_lane PASS pass '[]'
report top_open.json zdec OPEN open '[]'
report top_partial.json zdec PARTIAL pass '["slack", "drc"]'
report top_fail.json zdec FAIL fail '[]'
echo '{"name": "zdec", "verdict": ' > "$work/top_cut.json"

expect_pass "a PASS and an OPEN report" scripts/release_verdicts.py "$work/lane_pass.json" "$work/top_open.json"
if ! grep -q '^SIGNOFF OPEN zdec: 1 passed, 1 open$' "$work/last.log"; then
    cat "$work/last.log"
    echo "FAIL: the OPEN report was not summed up as 1 passed, 1 open"
    failures=$((failures + 1))
fi
expect_fault "a PARTIAL report" "is not a whole run" \
    scripts/release_verdicts.py "$work/lane_pass.json" "$work/top_partial.json"
expect_fault "a FAIL report" "has the verdict FAIL" \
    scripts/release_verdicts.py "$work/lane_pass.json" "$work/top_fail.json"
expect_fault "a cut report" "cannot be read" \
    scripts/release_verdicts.py "$work/lane_pass.json" "$work/top_cut.json"
expect_fault "a missing report" "cannot be read" \
    scripts/release_verdicts.py "$work/lane_pass.json" "$work/does_not_exist.json"

# TREE
git clone -q . "$work/repo"
expect_pass "a fresh clone" scripts/release_tree.sh "$work/repo"
touch "$work/repo/stray.txt"
expect_fault "an untracked file" "?? stray.txt" scripts/release_tree.sh "$work/repo"
rm "$work/repo/stray.txt"
echo >> "$work/repo/README.rst"
expect_fault "an edited file" " M README.rst" scripts/release_tree.sh "$work/repo"
git -C "$work/repo" checkout -q README.rst
expect_pass "the clone put back" scripts/release_tree.sh "$work/repo"
# The build folder may lie inside the checkout, so the folder outside git is
# made under /tmp.
plain=$(mktemp -d)
expect_fault "a folder outside git" "is not a git checkout" scripts/release_tree.sh "$plain"
rmdir "$plain"

# STEPS
mkdir -p "$work/package/logs"
expect_pass "a step that passes" scripts/release_step.sh "$work/package" good true
expect_fault "a step that fails" "bad FAILED (exit 3" scripts/release_step.sh "$work/package" bad sh -c 'exit 3'
if ! grep -q '^good .* passed$' "$work/package/release.log" || ! grep -q '^bad .* FAILED (exit 3' "$work/package/release.log"; then
    cat "$work/package/release.log"
    echo "FAIL: release.log does not hold both steps with their results"
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    echo "test_release: $failures failures"
    exit 1
fi
echo "test_release: pass"
