#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*\()(.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
CELL = re.compile(r"^(?P<base>[A-Z0-9]+?)(?P<drive>x[0-9p]+)_ASAP7_75t_(?P<vt>SL|L|R)$")
OUTPUTS = {"Y", "QN", "GCLK"}


def complement(base):
    """The base name of the cell with the inverted output, or None."""
    if base == "INV":
        return "BUF"
    if base == "BUF":
        return "INV"
    match = re.fullmatch(r"(N?)(AND|OR)([2-5])", base)
    if match:
        return ("" if match.group(1) else "N") + match.group(2) + match.group(3)
    match = re.fullmatch(r"(AO|OA)(I?)([0-9]+)", base)
    if match:
        return match.group(1) + ("" if match.group(2) else "I") + match.group(3)
    return None


def library_cells(lib_list):
    cells = set()
    with open(lib_list) as paths:
        for path in paths.read().split():
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as lib:
                cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", lib.read(), re.M))
    return cells


def drive_value(drive):
    return float("0" + drive[1:].replace("p", "."))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="instance name of the register whose input is broken")
    parser.add_argument("--lib-list", required=True, help="file that lists the Liberty files")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = library_cells(args.lib_list)

    # NETS AND DRIVERS
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        name = match.group(4).lstrip("\\")
        pins = dict(CONNECTION.findall(match.group(6)))
        instances[name] = (match, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = name

    # The register is named as in the RTL, and its instance may carry a suffix.
    found = [name for name in instances if name == args.register
             or (name.startswith(args.register) and not re.match(r"[\w\[.]", name[len(args.register)]))]
    if len(found) != 1:
        sys.exit(f"break_netlist: {len(found)} instances for the register {args.register}")
    register = found[0]
    start = instances[register][1].get("D")
    if not start:
        sys.exit(f"break_netlist: {register} has no D connection")

    # WALK BACK TO THE FIRST GATE WITH A COMPLEMENT
    pending = [start]
    seen = set()
    while pending:
        net = pending.pop(0)
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name = drivers[net]
        match, pins = instances[name]
        master = match.group(2)
        parts = CELL.match(master)
        other = complement(parts.group("base")) if parts else None
        if other:
            choices = [cell for cell in cells if (found := CELL.match(cell)) and found.group("base") == other
                       and found.group("vt") == parts.group("vt")]
            if choices:
                wanted = drive_value(parts.group("drive"))
                new = min(choices, key=lambda cell: abs(drive_value(CELL.match(cell).group("drive")) - wanted))
                begin, end = match.span(2)
                with open(args.output, "w") as out:
                    out.write(text[:begin] + new + text[end:])
                print(f"break_netlist: {name} {master} -> {new}, in the input cone of {register}")
                return
        pending.extend(net for pin, net in pins.items() if pin not in OUTPUTS and net)
    sys.exit(f"break_netlist: no gate with a complement drives {register}")


if __name__ == "__main__":
    main()
