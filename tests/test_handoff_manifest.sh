#!/bin/sh
set -u
cd "$(dirname "$0")/.."
failures=0
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
    echo "FAIL: $1"
    failures=$((failures + 1))
}

mkdir -p "$work/handoff/block"
printf 'view\n' > "$work/handoff/block/block.lef"
cat > "$work/good.json" <<'JSON'
{"name": "block", "verdict": "OPEN", "not_run": [],
 "checks": {"bench": {"status": "pass", "items": [{"name": "runs", "status": "pass", "text": "12 runs"}]},
            "goals": {"status": "open", "items": [{"name": "rate", "status": "fail", "text": "6.4 (at least 7.9)",
                                                   "pending": "the executor bounds the rate"}]},
            "antenna": {"status": "n/a", "items": []}},
 "inputs": {}}
JSON
sed 's/"verdict": "OPEN", //' "$work/good.json" > "$work/no_verdict.json"
sed 's/"name": "block"/"name": "other"/' "$work/good.json" > "$work/other.json"

# GOOD REPORT
manifest=$work/handoff/MANIFEST.txt
if ! scripts/handoff_manifest.py "$work/handoff" --signoff block "$work/good.json" \
        --version-command "python3 --version" > "$work/good.out" 2>&1; then
    cat "$work/good.out"
    fail "manifest of a good report"
fi
grep -qxF '  verdict OPEN: 1 passed, 0 failed, 1 open (goals), 1 not applicable, 0 not run' "$manifest" ||
    fail "verdict line"
grep -qF '  pending block:goals:rate (fail, 6.4 (at least 7.9)): the executor bounds the rate' "$manifest" ||
    fail "pending row"
grep -qxF "5	$(sha256sum < "$work/handoff/block/block.lef" | cut -d' ' -f1)	block/block.lef" "$manifest" ||
    fail "size and digest of the file"
grep -q '^  Python 3' "$manifest" || fail "version line"

# BAD INPUTS
for case in no_verdict other missing; do
    rm -f "$manifest"
    scripts/handoff_manifest.py "$work/handoff" --signoff block "$work/$case.json" > /dev/null 2>&1 &&
        fail "$case report passed"
    test -f "$manifest" && fail "$case report left a manifest"
done
rm -f "$manifest"
scripts/handoff_manifest.py "$work/handoff" --signoff block "$work/good.json" --version-command false > /dev/null 2>&1 &&
    fail "failing version command passed"
test -f "$manifest" && fail "failing version command left a manifest"

if [ "$failures" -ne 0 ]; then
    echo "test_handoff_manifest: $failures failures"
    exit 1
fi
echo "test_handoff_manifest: pass"
