#!/usr/bin/env python3
import argparse
import re
import sys

# Physical-only cells carry no logic and are left out of the count. Their
# threshold only follows the neighbouring cells' implant.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def components(path):
    """Yields the master of every component in a DEF file."""
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                return
            elif inside and words[0] == "-":
                yield words[2]
    if not inside:
        raise ValueError(f"{path} has no COMPONENTS section")
    raise ValueError(f"{path} ends inside its COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the logic cells in a DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="largest share in percent")
    options = parser.parse_args()

    counts = {"SL": 0, "L": 0, "R": 0}
    others = 0
    try:
        for master in components(options.def_file):
            if PHYSICAL.match(master):
                continue
            match = THRESHOLD.search(master)
            if match:
                counts[match.group(1)] += 1
            else:
                others += 1
    except (OSError, ValueError) as error:
        print(f"check_slvt: {error}", file=sys.stderr)
        return 2

    cells = sum(counts.values())
    if cells == 0:
        print(f"check_slvt: no standard cells in {options.def_file}", file=sys.stderr)
        return 2
    share = 100.0 * counts["SL"] / cells
    print(f"check_slvt: {options.def_file}: {cells} cells, SLVT {counts['SL']} ({share:.1f}%),"
          f" LVT {counts['L']}, RVT {counts['R']}, {others} macros")
    if share > options.limit:
        print(f"check_slvt: SLVT share {share:.1f}% is over {options.limit:.1f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
