#!/bin/sh
set -u
cd "$(dirname "$0")/.."
failures=0
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# A DEF with the given counts of SLVT, RVT and fill cells.
write_def() {
    {
        echo "VERSION 5.8 ;"
        echo "DESIGN sample ;"
        echo "COMPONENTS $(($2 + $3 + $4)) ;"
        index=0
        while [ "$index" -lt "$2" ]; do
            echo "- slvt_$index NAND2x1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;"
            index=$((index + 1))
        done
        index=0
        while [ "$index" -lt "$3" ]; do
            echo "- rvt_$index NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;"
            index=$((index + 1))
        done
        index=0
        while [ "$index" -lt "$4" ]; do
            echo "- fill_$index FILLER_ASAP7_75t_SL + PLACED ( 0 0 ) N ;"
            index=$((index + 1))
        done
        echo "END COMPONENTS"
        echo "END DESIGN"
    } > "$1"
}

write_def "$work/under.def" 20 80 50
write_def "$work/over.def" 26 74 0
write_def "$work/fill_only.def" 0 0 10
printf 'VERSION 5.8 ;\nCOMPONENTS 1 ;\n- a NAND2x1_ASAP7_75t_SL ;\n' > "$work/cut.def"

if ! scripts/check_slvt.py "$work/under.def" > /dev/null; then
    echo "FAIL: 20% SLVT with SLVT fill was refused"
    failures=$((failures + 1))
fi

if scripts/check_slvt.py "$work/over.def" > /dev/null 2>&1; then
    echo "FAIL: 26% SLVT passed"
    failures=$((failures + 1))
fi

for name in fill_only cut does_not_exist; do
    if scripts/check_slvt.py "$work/$name.def" > /dev/null 2>&1; then
        echo "FAIL: $name.def passed"
        failures=$((failures + 1))
    fi
done

if [ "$failures" -ne 0 ]; then
    echo "test_slvt: $failures failures"
    exit 1
fi
echo "test_slvt: pass"
