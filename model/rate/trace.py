import re
import sys
from pathlib import Path

EVENT = re.compile(r"^TRACE \S*u_lane_(\d)\.u_lane_trace (\d+) (\w+)(.*)$")
MERGE = re.compile(r"^MERGE (\d+) (\w+)(.*)$")


def read_trace(path):
    """Units in dispatch order, each a dict of event cycles, and the merge events."""
    open_units = {}
    units = []
    merge = []
    for line in Path(path).read_text().splitlines():
        match = EVENT.match(line)
        if match:
            lane, cycle, name, rest = int(match[1]), int(match[2]), match[3], match[4]
            if name == "receive_start":
                unit = {"lane": lane, name: cycle}
                open_units[lane] = unit
                units.append(unit)
                continue
            unit = open_units.get(lane)
            if unit is None:
                continue
            unit.setdefault(name, cycle)
            if name == "receive_done":
                fields = rest.split()
                unit["kind"] = int(fields[1])
                unit["first"] = fields[3] == "1"
                unit["last"] = fields[5] == "1"
            continue
        match = MERGE.match(line)
        if match:
            merge.append((int(match[1]), match[2], match[3].strip()))
    return units, merge


if __name__ == "__main__":
    units, merge = read_trace(sys.argv[1])
    names = ["receive_start", "receive_done", "literals_done", "sequences_start", "decoders_free",
             "handoff_in", "exec_start", "exec_done", "send_done", "output_done", "unit_finished"]
    base = None
    for number, unit in enumerate(units):
        row = [unit.get(name, -1) for name in names]
        print(number, unit["lane"], unit.get("kind"), int(unit.get("first", 0)), int(unit.get("last", 0)),
              *row)
    for event in merge[:5] + merge[-5:]:
        print(*event)
