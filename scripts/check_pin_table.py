#!/usr/bin/env python3
import argparse
import re
import sys

SECTION = "Pin order"
HEADER = ["Edge", "Layer", "First (um)", "Last (um)", "Pitch (um)", "Pins", "Names"]
SHOWN = 20  # differing pins printed for each level


class TableError(Exception):
    pass


def nanometres(text, where):
    try:
        return round(float(text) * 1000)
    except ValueError:
        raise TableError(f"{where}: '{text}' is not a position in um") from None


def section(path):
    """Lines of the document's pin section, up to the next title of the same
    or a higher level."""
    lines = open(path).read().split("\n")
    titles = [(number, lines[number + 1][0]) for number in range(len(lines) - 1)
              if lines[number].strip() and re.fullmatch(r"([=\-~^\"'`#*+])\1+", lines[number + 1])
              and len(lines[number + 1]) >= len(lines[number].rstrip())]
    levels = []
    for _, mark in titles:
        if mark not in levels:
            levels.append(mark)
    for place, (number, mark) in enumerate(titles):
        if lines[number].strip() == SECTION:
            break
    else:
        raise TableError(f"{path} has no section '{SECTION}'")
    end = next((later for later, later_mark in titles[place + 1:]
                if levels.index(later_mark) <= levels.index(mark)), len(lines))
    return lines[number + 2:end]


def table_rows(lines, level, path):
    """Cells of the list-table titled 'Pins of LEVEL', header first."""
    title = f".. list-table:: Pins of {level}"
    try:
        start = [line.rstrip() for line in lines].index(title)
    except ValueError:
        raise TableError(f"{path}: section '{SECTION}' has no table 'Pins of {level}'") from None
    rows = []
    for line in lines[start + 1:]:
        if not line.strip() or line.lstrip().startswith(":"):
            if rows and not line.strip():
                break
            continue
        if not line.startswith("   "):
            break
        match = re.fullmatch(r"   (\*| ) - ?(.*)", line.rstrip())
        if not match:
            raise TableError(f"{path}: table of {level} has an unreadable line: {line.strip()}")
        if match.group(1) == "*":
            rows.append([])
        elif not rows:
            raise TableError(f"{path}: table of {level} starts with a cell outside a row")
        rows[-1].append(match.group(2).strip())
    if not rows:
        raise TableError(f"{path}: table of {level} is empty")
    return rows


def expand(names, where):
    pins = []
    for item in names.split(","):
        item = item.strip().replace("``", "")
        run = re.fullmatch(r"(\S+)\[(\d+)\] to (\S+)\[(\d+)\]", item)
        if run:
            if run.group(1) != run.group(3):
                raise TableError(f"{where}: '{item}' names two buses")
            first, last = int(run.group(2)), int(run.group(4))
            step = 1 if last >= first else -1
            pins += [f"{run.group(1)}[{index}]" for index in range(first, last + step, step)]
        elif re.fullmatch(r"\S+", item):
            pins.append(item)
        else:
            raise TableError(f"{where}: '{item}' is neither a pin nor a run of a bus")
    return pins


def expected(rows, level, tolerance):
    """Pins of the table in order, each with its place and the distance it
    may lie from it. The first and last pin of a row are exact."""
    if rows[0] != HEADER:
        raise TableError(f"table of {level}: header is {rows[0]}, not {HEADER}")
    pins = []
    for number, row in enumerate(rows[1:], start=1):
        where = f"table of {level}, row {number}"
        if len(row) != len(HEADER):
            raise TableError(f"{where}: {len(row)} cells, not {len(HEADER)}")
        edge, layer, first, last, pitch, count, names = row
        first, last = nanometres(first, where), nanometres(last, where)
        members = expand(names, where)
        if not count.isdigit() or int(count) != len(members):
            raise TableError(f"{where}: {count} pins stated, {len(members)} named")
        if len(members) > 1:
            mean = (last - first) / (len(members) - 1)
            if abs(nanometres(pitch, where) - mean) > 0.5:
                raise TableError(f"{where}: pitch {pitch} is not the mean spacing {mean / 1000:.3f}")
        elif pitch:
            raise TableError(f"{where}: a single pin has no pitch")
        for index, name in enumerate(members):
            ends = index in (0, len(members) - 1)
            place = first + index * (last - first) / max(len(members) - 1, 1)
            pins.append((edge, layer, place, 0 if ends else tolerance, name))
    return pins


def read_order(path):
    lines = open(path).read().split("\n")
    if lines[0].split("\t") != ["edge", "layer", "position_um", "name"]:
        raise TableError(f"{path} has no pin-order header")
    pins = []
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        cells = line.split("\t")
        if len(cells) != 4:
            raise TableError(f"{path}:{number}: {len(cells)} columns, not 4")
        pins.append((cells[0], cells[1], nanometres(cells[2], f"{path}:{number}"), cells[3]))
    if not pins:
        raise TableError(f"{path} holds no pins")
    return pins


def compare(table, layout):
    """Differences between the expanded table and the pin order of the
    layout, one line a pin."""
    differences = []
    listed = {}
    for pin in table:
        if pin[4] in listed:
            differences.append(f"{pin[4]}: listed twice in the table")
        listed[pin[4]] = pin
    placed = {pin[3]: pin for pin in layout}
    for name in listed.keys() - placed.keys():
        differences.append(f"{name}: in the table, not in the layout")
    for name in placed.keys() - listed.keys():
        edge, layer, position, _ = placed[name]
        differences.append(f"{name}: in the layout ({edge} {layer} {position / 1000:.3f}), not in the table")

    for name in [pin[3] for pin in layout if pin[3] in listed]:
        edge, layer, place, tolerance, _ = listed[name]
        real_edge, real_layer, position, _ = placed[name]
        if (edge, layer) != (real_edge, real_layer) or abs(position - place) > tolerance + 0.5:
            differences.append(f"{name}: table {edge} {layer} {place / 1000:.3f}"
                               f"{f' +-{tolerance / 1000:.3f}' if tolerance else ''},"
                               f" layout {real_edge} {real_layer} {position / 1000:.3f}")

    # Order along each edge, which catches neighbours swapped within the
    # tolerance.
    for edge in sorted({pin[0] for pin in layout}):
        ours = [pin[4] for pin in table if pin[0] == edge and pin[4] in placed]
        theirs = [pin[3] for pin in layout if pin[0] == edge and pin[3] in listed]
        for rank, (name, real) in enumerate(zip(ours, theirs), start=1):
            if name != real:
                differences.append(f"{name}: pin {rank} of the {edge} edge in the table, where the layout has {real}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="compares the pin tables of a document with the layout's pin order")
    parser.add_argument("document")
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("LEVEL", "PINS_TSV", "TOLERANCE_UM"))
    options = parser.parse_args()

    failed = False
    for level, order_path, tolerance in options.level:
        try:
            rows = table_rows(section(options.document), level, options.document)
            table = expected(rows, level, round(float(tolerance) * 1000))
            differences = compare(table, read_order(order_path))
        except (OSError, TableError, ValueError) as error:
            print(f"check_pin_table: {level}: {error}", file=sys.stderr)
            failed = True
            continue
        if differences:
            failed = True
            print(f"check_pin_table: {level}: {len(differences)} pins differ from {order_path}")
            for line in differences[:SHOWN]:
                print(f"  {line}")
            if len(differences) > SHOWN:
                print(f"  and {len(differences) - SHOWN} more")
        else:
            print(f"check_pin_table: {level}: {len(table)} pins in {len(rows) - 1} rows agree with {order_path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
