#!/bin/sh
set -u
cd "$(dirname "$0")/.."
failures=0
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
fixture=tests/cases/flow_pins.def

fail() {
    echo "FAIL: $1"
    failures=$((failures + 1))
}

# A document with the pin section of the fixture.
write_doc() {
    {
        printf 'Pins\n====\n\nPin order\n---------\n\n'
        cat "$2"
        printf '\nNext section\n------------\n\nText.\n'
    } > "$1"
}

# Runs the check, which must fail and name every pin given.
expect_failure() {
    name=$1
    shift
    if scripts/check_pin_table.py "$work/$name.rst" --level pins "$work/pins.tsv" 0.048 > "$work/$name.out" 2>&1; then
        fail "$name passed"
        return
    fi
    for pin in "$@"; do
        grep -qF "$pin" "$work/$name.out" || fail "$name does not name $pin"
    done
}

# PIN ORDER
if ! scripts/pin_order.py "$fixture" -o "$work/pins.tsv"; then
    fail "pin order of the fixture"
fi
test "$(wc -l < "$work/pins.tsv")" -eq 29 || fail "28 signal pins and a header expected"
for line in 'north	M5	30.012	out[0]' 'south	M5	37.500	e[3]' 'east	M4	20.012	irq' 'west	M4	13.012	q[3]'; do
    grep -qxF "$line" "$work/pins.tsv" || fail "pin order lacks '$line'"
done
grep -q 'VDD' "$work/pins.tsv" && fail "supply pin listed"

sed 's/FIXED ( 59958 20012 )/FIXED ( 30000 20012 )/' "$fixture" > "$work/inside.def"
scripts/pin_order.py "$work/inside.def" > /dev/null 2>&1 && fail "pin off every edge passed"
sed '/^END PINS/,$d' "$fixture" > "$work/cut.def"
scripts/pin_order.py "$work/cut.def" > /dev/null 2>&1 && fail "DEF cut inside its pins passed"

# GOOD TABLE
scripts/pin_order.py "$fixture" --table pins --tolerance 0.048 > "$work/table.rst" || fail "table of the fixture"
write_doc "$work/good.rst" "$work/table.rst"
if ! scripts/check_pin_table.py "$work/good.rst" --level pins "$work/pins.tsv" 0.048 > "$work/good.out" 2>&1; then
    cat "$work/good.out"
    fail "table written from the fixture was refused"
fi

# WRONG COPIES
sed 's/``valid``, ``ready``/``ready``, ``valid``/' "$work/table.rst" > "$work/swapped.table"
write_doc "$work/swapped.rst" "$work/swapped.table"
expect_failure swapped valid ready

sed 's/     - 20.012$/     - 20.060/' "$work/table.rst" > "$work/moved.table"
write_doc "$work/moved.rst" "$work/moved.table"
expect_failure moved irq

sed 's/     - 5.012$/     - 5.060/' "$work/table.rst" > "$work/first_moved.table"
write_doc "$work/first_moved.rst" "$work/first_moved.table"
expect_failure first_moved "row 6: pitch"

sed 's/``q\[3\]`` to ``q\[0\]``/``q[0]`` to ``q[3]``/' "$work/table.rst" > "$work/reversed.table"
write_doc "$work/reversed.rst" "$work/reversed.table"
expect_failure reversed 'q[0]' 'q[3]'

awk '{ lines[NR] = $0 } END {
        for (n = 1; n <= NR; n++) {
            if (lines[n] ~ /``clk``, ``rst_n``, ``scan_en``$/) {
                lines[n] = "     - ``clk``, ``rst_n``"; lines[n - 1] = "     - 2"; lines[n - 3] = "     - 7.028"
            }
        }
        for (n = 1; n <= NR; n++) print lines[n]
    }' "$work/table.rst" > "$work/dropped.table"
write_doc "$work/dropped.rst" "$work/dropped.table"
expect_failure dropped scan_en

printf 'Pins\n====\n\nText only.\n' > "$work/no_section.rst"
expect_failure no_section "no section"
write_doc "$work/other_level.rst" "$work/table.rst"
scripts/check_pin_table.py "$work/other_level.rst" --level lane "$work/pins.tsv" 0.048 > /dev/null 2>&1 &&
    fail "table of another level passed"
scripts/check_pin_table.py "$work/good.rst" --level pins "$work/missing.tsv" 0.048 > /dev/null 2>&1 &&
    fail "missing pin order passed"

if [ "$failures" -ne 0 ]; then
    echo "test_pin_table: $failures failures"
    exit 1
fi
echo "test_pin_table: pass"
