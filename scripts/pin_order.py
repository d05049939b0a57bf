#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = ("north", "south", "east", "west")
SHAPE = re.compile(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACEMENT = re.compile(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    """Returns the units, the die and the signal pins of a DEF file.

    Every pin is a dict with its name and the shapes of its ports in
    absolute database units.
    """
    units = die = None
    pins = []
    inside = False
    record = ""
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise ValueError(f"{path}: the die is not a rectangle")
                    die = numbers
                elif words[0] == "PINS":
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                if record:
                    pins.append(record)
                break
            if words[0] == "-":
                if record:
                    pins.append(record)
                record = line
            else:
                record += line
    if not inside:
        raise ValueError(f"{path} has no PINS section")
    if units is None or die is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA before its pins")
    if words[:2] != ["END", "PINS"]:
        raise ValueError(f"{path} ends inside its PINS section")

    signals = []
    for text in pins:
        name = text.split()[1]
        # Supply pins are straps over the whole die, not edge pins.
        if re.search(r"\+ USE (POWER|GROUND)", text):
            continue
        shapes = []
        for port in text.split("+ PORT")[1:] or [text]:
            place = PLACEMENT.search(port)
            if not place:
                raise ValueError(f"{path}: pin {name} is not placed")
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            if place.group(3) not in ORIENTATIONS:
                raise ValueError(f"{path}: pin {name} has no orientation")
            turn = ORIENTATIONS[place.group(3)]
            for shape in SHAPE.finditer(port):
                corners = [turn(int(shape.group(2 + 2 * k)), int(shape.group(3 + 2 * k))) for k in range(2)]
                xs = sorted(origin_x + corner[0] for corner in corners)
                ys = sorted(origin_y + corner[1] for corner in corners)
                shapes.append((shape.group(1), xs[0], ys[0], xs[1], ys[1]))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        signals.append({"name": name, "shapes": shapes})
    return units, die, signals


def edge_of(shape, die):
    layer, x0, y0, x1, y1 = shape
    touches = []
    if y1 >= die[3]:
        touches.append(("north", (x0 + x1) / 2))
    if y0 <= die[1]:
        touches.append(("south", (x0 + x1) / 2))
    if x1 >= die[2]:
        touches.append(("east", (y0 + y1) / 2))
    if x0 <= die[0]:
        touches.append(("west", (y0 + y1) / 2))
    return touches


def pin_order(path):
    units, die, signals = read_pins(path)
    rows = []
    for pin in signals:
        if len(pin["shapes"]) != 1:
            raise ValueError(f"{path}: pin {pin['name']} has {len(pin['shapes'])} shapes, one is expected")
        shape = pin["shapes"][0]
        touches = edge_of(shape, die)
        if len(touches) != 1:
            where = "no die edge" if not touches else "a corner of the die"
            raise ValueError(f"{path}: pin {pin['name']} touches {where}")
        edge, centre = touches[0]
        rows.append((edge, shape[0], (centre - (die[0] if edge in ("north", "south") else die[1])) / units,
                     pin["name"]))
    rows.sort(key=lambda row: (EDGES.index(row[0]), row[2], row[3]))
    return rows


# GROUPED TABLE
def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def regular(run, tolerance):
    """True where every pin of the run lies within the tolerance of its
    place at the run's mean pitch."""
    count = len(run)
    if count < 3:
        return True
    first, last = run[0][2], run[-1][2]
    return all(abs((pin[2] - first) * (count - 1) - index * (last - first)) <= tolerance * (count - 1)
               for index, pin in enumerate(run))


def buses(pins):
    """Splits the pins of the edges into runs of one bus, with indices
    rising or falling by one."""
    runs = []
    for pin in pins:
        base, index = bus_of(pin[3])
        if runs and index is not None:
            run = runs[-1]
            before = run[-1]
            before_base, before_index = bus_of(before[3])
            step = None if len(run) < 2 else before_index - bus_of(run[-2][3])[1]
            if (before[:2] == pin[:2] and before_base == base and before_index is not None
                    and abs(index - before_index) == 1 and step in (None, index - before_index)):
                run.append(pin)
                continue
        runs.append([pin])
    return runs


def group(pins, tolerance, short=4):
    """Rows of the table: each bus split where its pins leave the regular
    pitch, then neighbouring short rows joined where they stay on it."""
    rows = []
    for run in buses(pins):
        start = 0
        while start < len(run):
            end = max(end for end in range(start, len(run)) if regular(run[start:end + 1], tolerance))
            rows.append(run[start:end + 1])
            start = end + 1
    joined = []
    for row in rows:
        if (joined and joined[-1][0][:2] == row[0][:2] and len(joined[-1]) <= short and len(row) <= short
                and regular(joined[-1] + row, tolerance)):
            joined[-1] = joined[-1] + row
        else:
            joined.append(row)
    return joined


def names_of(row):
    items = []
    for run in buses(row):
        if len(run) == 1:
            items.append(f"``{run[0][3]}``")
        else:
            items.append(f"``{run[0][3]}`` to ``{run[-1][3]}``")
    return ", ".join(items)


def table(rows, level, tolerance):
    lines = [f".. list-table:: Pins of {level}", "   :header-rows: 1", ""]
    header = ("Edge", "Layer", "First (um)", "Last (um)", "Pitch (um)", "Pins", "Names")
    lines.append(f"   * - {header[0]}")
    lines += [f"     - {word}" for word in header[1:]]
    # Positions in nm, the resolution of the pin order.
    pins = [(edge, layer, round(position * 1000), name) for edge, layer, position, name in rows]
    for row in group(pins, round(tolerance * 1000)):
        first, last = row[0][2] / 1000, row[-1][2] / 1000
        pitch = f"{(last - first) / (len(row) - 1):.3f}" if len(row) > 1 else ""
        cells = (row[0][0], row[0][1], f"{first:.3f}", f"{last:.3f}", pitch, str(len(row)), names_of(row))
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="pin order of a DEF, one line a signal pin")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("-o", "--output", help="file to write, else standard output")
    parser.add_argument("--table", metavar="LEVEL", help="write the grouped table of the document instead")
    parser.add_argument("--tolerance", type=float, default=0.048,
                        help="largest distance in um of a pin from its place at the row's pitch")
    options = parser.parse_args()

    try:
        rows = pin_order(options.def_file)
    except (OSError, ValueError) as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 1
    if not rows:
        print(f"pin_order: {options.def_file} has no signal pins", file=sys.stderr)
        return 1

    if options.table:
        text = table(rows, options.table, options.tolerance)
    else:
        lines = ["edge\tlayer\tposition_um\tname"]
        lines += [f"{edge}\t{layer}\t{position:.3f}\t{name}" for edge, layer, position, name in rows]
        text = "\n".join(lines) + "\n"
    if options.output:
        with open(options.output, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
